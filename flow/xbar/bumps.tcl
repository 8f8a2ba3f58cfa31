# Bump feed points

source $::env(PROJECT_ROOT)/flow/xbar/bump_array.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set bump_dir $::env(XBAR_BUMP_DIR)
file mkdir $bump_dir
set pad 20.0
set step 4.0

# Collect the M9 straps of each supply net
set straps [dict create VDD [top_straps VDD] VSS [top_straps VSS]]

# Write one source square a bump for the grid analysis, and points along the straps under each pad
set voltage $::env(XBAR_SUPPLY_VOLTS)
set squares [dict create VDD {} VSS {}]
set points [dict create VDD {} VSS {}]
foreach site [bump_sites] {
  lassign $site x y net_name
  dict lappend squares $net_name [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad $voltage]
  set found 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap strap_x low high half_width
    if {abs($strap_x - $x) + $half_width > $pad / 2} {
      continue
    }
    for {set point [expr {$y - $pad / 2 + $step / 2}]} {$point < $y + $pad / 2} {set point [expr {$point + $step}]} {
      if {$point >= $low && $point <= $high} {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point]
        incr found
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 822 "No $net_name strap under the bump at $x $y"
  }
}

# Write the files
foreach net_name {VDD VSS} {
  set channel [open $bump_dir/$net_name.vsrc w]
  puts $channel [join [dict get $squares $net_name] "\n"]
  close $channel
}
set channel [open $bump_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $channel
puts "Wrote [llength [bump_sites]] bumps, [llength [dict get $points VDD]] VDD and\
  [llength [dict get $points VSS]] VSS feed points to $bump_dir"
