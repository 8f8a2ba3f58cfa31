# Block views for the level above

set corner $::env(VIEW_CORNER)

# Write the abstract
if {$corner eq "abstract"} {
  read_db $::env(VIEW_DATABASE)
  set top [[ord::get_db_block] getName]
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
  puts "views: $top.lef from $::env(VIEW_DATABASE)"
  exit
}

# Read this corner alone
# With several corners in one session, every view would take the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set top [[ord::get_db_block] getName]

# Time the block against its built tree
# The constraints come without set_driving_cell, since a timing model would count the driver into every arc.
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib
puts "views: ${top}_$corner.lib from $::env(VIEW_DATABASE)"
