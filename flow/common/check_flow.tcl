# Flow check of one level

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set failures {}

# Read the libraries and the saved database
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
puts "flow check: [llength [$block getInsts]] instances in $::env(CHECK_DATABASE)"

# Read the constraints and catch names that match nothing
tee -variable sdc_output -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Find unconstrained endpoints
tee -variable setup_output -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock]
foreach line [split $setup_output "\n"] {
  if {[regexp -nocase {warning} $line]} {
    lappend failures "constraints: $line"
  }
}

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

# Compare setup slack with the pending list
estimate_parasitics -placement
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "flow check: worst setup slack %.1f ps, total %.1f ps" $slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {$slack < 0} {
  set listed 0
  if {[file exists $::env(CHECK_PENDING)]} {
    set channel [open $::env(CHECK_PENDING)]
    foreach line [split [read $channel] "\n"] {
      if {[string match "$level:slack:setup/$mode/SS*" [string trim $line]]} {
        set listed 1
      }
    }
    close $channel
  }
  if {!$listed} {
    lappend failures [format "setup slack %.1f ps is negative and not pending" $slack]
  }
}

# Report the verdict
foreach failure $failures {
  puts "flow check: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "flow check: $level failed [llength $failures] checks in $mode"
  exit 1
}
puts "flow check: PASS $level in $mode"
