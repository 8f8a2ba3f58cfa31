# Repair price

# Spend more area for each picosecond on the paths that miss
# At the router's default price the row buses to the far tiles were repeated with the smallest buffers, about 60 ps
# a stage over 60 um, and missed setup by up to 32 ps.
set_opt_config -area_per_period 10
puts "repair price: 10% of area for each 1% of period"
