# Column tile tree bound

# Bound the skew of the tile's tree
# Unbounded, the tree builder left the routed tile's registers 14 ps apart. Under -max_skew it balances them to
# 10 ps, which narrows the view's clock tree paths by 5 ps for 1 to 2 ps more of mean insertion. Bounds of 20 ps
# and less gave a deeper tree, 14 ps later. The flow reads CTS_ARGS after this hook, so the bound goes there.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -max_skew 30"
puts "clock tree: skew bound of 30 ps"
