# Hold report of one level, mode and corner

set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set limit $::env(HOLD_LIMIT_PS)
set margin $::env(HOLD_PHASE_MARGIN_PS)
set untimed {}
set lines {}

proc say {text} {
  puts "hold: $text"
}

proc write_line {{text ""}} {
  lappend ::lines $text
}

# Stop on any input that is missing
set inputs [concat $::env(HOLD_LIBS) $::env(HOLD_DATABASE) $::env(HOLD_SPEF) $::env(HOLD_SDC)]
if {$::env(HOLD_EXTRA_SDC) ne ""} {
  lappend inputs $::env(HOLD_EXTRA_SDC)
}
foreach path $inputs {
  if {![file exists $path]} {
    say "missing $path"
    say "FAIL $level $mode $corner, input missing"
    exit 2
  }
}

# Read this corner alone, then the routed database and its parasitics
# With several corners in one session the latency of the divided test clocks mixes them.
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
read_spef $::env(HOLD_SPEF)
say "$level read from $::env(HOLD_DATABASE) with [llength [$block getInsts]] instances"

# Find cells that have no timing view at this corner
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals > 0} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend untimed "cell $name has no timing view"
  }
}

# Find loaded nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend untimed "parasitic annotation report not read"
}
set listing 0
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    set listing [regexp {unannotated drivers} $name]
    continue
  }
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      incr bare
      continue
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  lappend untimed "$bare loaded nets have no parasitics"
}

# Read the mode with the tree as built, and catch names that match nothing
set ::clock_tree_built 1
tee -variable sdc_output -quiet [list read_sdc $::env(HOLD_SDC)]
if {$::env(HOLD_EXTRA_SDC) ne ""} {
  tee -variable extra_output -quiet [list read_sdc $::env(HOLD_EXTRA_SDC)]
  append sdc_output "\n" $extra_output
  say "read $::env(HOLD_EXTRA_SDC) after the constraints"
}
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    lappend untimed "constraint matches nothing: [string trim $line]"
  }
}
set_propagated_clock [all_clocks]

# Find endpoints without a clock or a constraint
tee -variable setup_output -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock]
foreach line [split $setup_output "\n"] {
  if {[regexp -nocase {warning} $line]} {
    lappend untimed "constraints: [string trim $line]"
  }
}

# Collect the worst hold path of every endpoint
set cap 500000
set ends [find_timing_paths -path_delay min -group_path_count $cap -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] >= $cap} {
  lappend untimed "more than $cap hold endpoints, the count is cut"
}
if {[llength $ends] == 0} {
  lappend untimed "no hold path is timed"
}
set worst {}
foreach path $ends {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack $path]
  }
}
set ranked [lsort -real -index 0 [dict values $worst]]
set close 0
set missed 0
foreach item $ranked {
  set slack [lindex $item 0]
  if {$slack < $limit} {
    incr close
  }
  if {$slack < 0} {
    incr missed
  }
}
say [format "%d hold endpoints timed, %d under %s ps, %d below zero" [llength $ranked] $close $limit $missed]

# Describe one path in a line
proc clock_of {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

proc path_line {path} {
  format "%9.1f  %-14s %-14s %s -> %s" [get_property $path slack] [clock_of $path startpoint] \
    [clock_of $path endpoint] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Count the hold buffers and their area
# The hold repairs name every buffer they add hold followed by a number, so those names are the hold buffers.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0} {
  lappend untimed "no standard cells in $::env(HOLD_DATABASE)"
  set cell_area 1.0
}
say [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Write the report head
write_line "Hold report: $level, $mode, $corner"
write_line
write_line "Layout       $::env(HOLD_DATABASE), parasitics $::env(HOLD_SPEF)"
write_line "Constraints  $::env(HOLD_SDC)[expr {$::env(HOLD_EXTRA_SDC) ne "" ? " and $::env(HOLD_EXTRA_SDC)" : ""}]"
set kit [llength [lsearch -all [lmap lib $::env(HOLD_LIBS) {file tail $lib}] asap7sc7p5t_*]]
set views [lmap lib $::env(HOLD_LIBS) {
  if {[string match asap7sc7p5t_* [file tail $lib]]} continue
  file tail $lib
}]
write_line "Cell views   $kit kit cell libraries at $corner[join [lmap view $views {string cat ", " $view}] ""]"
write_line
write_line "Worst hold paths (ps)"
write_line [format "%9s  %-14s %-14s %s" slack launch capture "startpoint -> endpoint"]
foreach item [lrange $ranked 0 4] {
  write_line [path_line [lindex $item 1]]
}
write_line
write_line [format "Endpoints under %s ps of hold slack: %d of %d timed (%d below zero)" $limit $close [llength $ranked] $missed]
write_line [format "Hold buffers (instances named hold and a number): %d, %.1f um2, %.2f%% of the standard-cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# Time every path from a shift phase into a later one
# A phase clock and its forwarded copy on test_phase count as the same phase.
set phases {}
foreach clock [all_clocks] {
  if {[regexp {^shift_clk(\d+)(_out)?$} [get_name $clock] -> phase]} {
    dict lappend phases $phase $clock
  }
}
set failed_pairs {}
if {$mode eq "shift"} {
  write_line
  if {[dict size $phases] < 2} {
    write_line "Phase crossings: none at this level, whose shift constraints clock it by one phase on clk."
    write_line "Its boundary paths into other phases are timed in the top's report through this level's views."
    say "no phase crossings at this level, one shift clock"
  } else {
    write_line "Phase crossings (launch on shift_clkN, capture on shift_clkM, M after N; limit: hold slack above $margin ps)"
    write_line [format "%-28s %7s %12s  %s" pair paths "worst (ps)" verdict]
    set crossings [open $::env(HOLD_CROSSINGS) w]
    puts $crossings "launch\tcapture\tslack_ps\tstartpoint\tendpoint"
    set found 0
    set worst_crossings {}
    foreach launch [lsort -integer [dict keys $phases]] {
      foreach capture [lsort -integer [dict keys $phases]] {
        if {$capture <= $launch} {
          continue
        }
        set paths [find_timing_paths -path_delay min -from [dict get $phases $launch] -to [dict get $phases $capture] \
          -group_path_count $cap -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] >= $cap} {
          lappend untimed "more than $cap paths from shift_clk$launch into shift_clk$capture, the list is cut"
        }
        set pair "shift_clk$launch into shift_clk$capture"
        if {[llength $paths] == 0} {
          write_line [format "%-28s %7d %12s  %s" $pair 0 - "no path"]
          continue
        }
        set low [get_property [lindex $paths 0] slack]
        set short 0
        foreach path $paths {
          set slack [get_property $path slack]
          set low [expr {min($low, $slack)}]
          if {$slack <= $margin} {
            incr short
          }
          puts $crossings [format "%s\t%s\t%.1f\t%s\t%s" [clock_of $path startpoint] [clock_of $path endpoint] $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          lappend worst_crossings [list $slack $path]
        }
        incr found [llength $paths]
        set verdict [expr {$short ? "FAIL, $short at or under $margin ps" : "holds"}]
        write_line [format "%-28s %7d %12.1f  %s" $pair [llength $paths] $low $verdict]
        say [format "%s: %d paths, worst %.1f ps, %s" $pair [llength $paths] $low $verdict]
        if {$short} {
          lappend failed_pairs $pair
        }
      }
    }
    close $crossings
    if {$found == 0} {
      lappend untimed "no path from one shift phase into a later one is timed"
    } else {
      write_line
      write_line "Worst phase crossings (ps); every one is listed in [file tail $::env(HOLD_CROSSINGS)]"
      write_line [format "%9s  %-14s %-14s %s" slack launch capture "startpoint -> endpoint"]
      foreach item [lrange [lsort -real -index 0 $worst_crossings] 0 4] {
        write_line [path_line [lindex $item 1]]
      }
    }
  }
}

# Give the verdict
write_line
foreach item $untimed {
  write_line "Not timed: $item"
  say "not timed: $item"
}
foreach pair $failed_pairs {
  write_line "Fails: $pair holds by $margin ps or less"
}
set passed [expr {[llength $untimed] == 0 && [llength $failed_pairs] == 0}]
set verdict "[expr {$passed ? "PASS" : "FAIL"}] $level $mode $corner"
write_line "Verdict: $verdict"
set handle [open $::env(HOLD_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
foreach pair $failed_pairs {
  say "FAIL $level $mode $corner, $pair holds by $margin ps or less"
}
say "$verdict, report in $::env(HOLD_REPORT)"
exit [expr {$passed ? 0 : 1}]
