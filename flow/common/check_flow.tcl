# Flow check of one level

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set routed [expr {$::env(CHECK_STAGE) eq "route"}]
set failures {}

# Read one corner and the saved database
# Sign-off times one corner a session, since several in one mix the latencies of generated clocks.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
puts "flow check: [llength [$block getInsts]] instances in $::env(CHECK_DATABASE)"

# Check macros against the die and the placement grid
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check that every supply pin has its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# Check that no net carries a port's name without that port
# Sign-off reads the layout back by name, and such a net then merges with the port: a loop, or two drivers on it.
# The bad run plants one on purpose.
if {[info exists ::env(CHECK_PLANT_PORT_NET)] && $::env(CHECK_PLANT_PORT_NET) ne ""} {
  set planted_port [lindex [$block getBTerms] 0]
  set planted [$planted_port getName]
  [$planted_port getNet] rename "[string map {[ _ ] {}} $planted]_planted"
  odb::dbNet_create $block $planted
  puts "flow check: planted a loose net named $planted"
}
set stray_nets {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    lappend stray_nets [$net getName]
  }
}
if {[llength $stray_nets] > 0} {
  lappend failures "[llength $stray_nets] nets carry a port's name without the port: [lrange $stray_nets 0 4]"
}

# Check the routing: every net joined and the router's report clean
if {$routed} {
  if {![design_is_routed -verbose]} {
    lappend failures "some nets are not routed"
  }
  set report $::env(CHECK_DRC_REPORT)
  if {![file exists $report]} {
    lappend failures "no router report $report"
  } else {
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "flow check: $markers router violations in $report"
    if {$markers > 0} {
      lappend failures "$markers router DRC violations"
    }
  }
  # Read the wires that OpenROAD extracted from the stage's DEF, as sign-off extracts them
  # The router's own extraction reads about 13% more capacitance, and put the row bus into tile 4 at -5.5 ps where
  # sign-off met it by 4.7 ps.
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    puts "flow check: FAIL no parasitics file $spef"
    exit 1
  }
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints and catch names that match nothing
# Behind a built tree the port budgets count from the mean clock arrival, as the flow and sign-off take them. The
# file is read after the wires, because a reference register chosen before them put the ports out by up to 27 ps.
set ::clock_tree_built $routed
tee -variable sdc_output -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]

  # Read the wires again, since a load that the constraints set is timed wrongly until then
  read_spef $spef
}

# Find unconstrained endpoints
tee -variable setup_output -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock]
foreach line [split $setup_output "\n"] {
  if {[regexp -nocase {warning} $line]} {
    lappend failures "constraints: $line"
  }
}

# Read the pending list of sign-off
set pending {}
if {[file exists $::env(CHECK_PENDING)]} {
  set channel [open $::env(CHECK_PENDING)]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $channel
}

# Compare setup and hold slack with the pending list
# Hold is judged only on a routed level, since placement has no clock tree.
set checks {setup max}
if {$routed} {
  lappend checks hold min
}
foreach {check delay} $checks {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "no $check paths"
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  puts [format "flow check: worst %s slack %.1f ps, at %s" $check $slack [get_full_name [get_property $worst endpoint]]]
  if {$slack >= 0} {
    continue
  }
  # Take either sign-off's item or the flow check's own
  # The flow check extracts the wires itself and can read a path worse than sign-off does, which then lists no
  # item, so a miss of the flow check's own stands under a key of its own, flow-LEVEL-CHECK-MODE-CORNER.
  set items [list "$level:slack:$check/$mode/$corner" "flow-$level-$check-$mode-$corner"]
  set listed {}
  foreach key $pending {
    foreach item $items {
      if {[string match $key $item]} {
        set listed $item
      }
    }
  }
  if {$listed ne {}} {
    puts "flow check: $listed is pending"
  } else {
    lappend failures [format "%s slack %.1f ps is negative and not pending" $check $slack]
  }
}

# Report the verdict
foreach failure $failures {
  puts "flow check: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "flow check: $level failed [llength $failures] checks in $mode at $corner"
  exit 1
}
puts "flow check: PASS $level in $mode at $corner"
