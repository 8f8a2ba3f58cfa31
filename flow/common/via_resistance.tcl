# Via resistance for extraction

# Give the cut layers the platform's resistance
# The technology LEF leaves the cuts at zero, so extraction would count every via as a short, and the
# parasitics would differ from those that sign-off extracts with the platform's figures.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_count 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cut_count
  }
}
close $handle
if {$cut_count == 0} {
  utl::error FLW 844 "No via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
