# Route the nets that a functional ECO changed

# Read the libraries and constraints as the flow's routing stage does
# The router weighs each net by its slack: without timing it laid the first wires of the changed nets over the
# released ones, left 48,000 to 58,000 violations after its first pass and gave up (20 random nets alone gave 240
# against 5 with timing).
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_OUT)/patched.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The flow's barred cells stay barred in the repair
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
source $::env(ECO_ROUTING_ADJUSTMENT)

# Route the changed nets again, leaving every other wire as it is, or every net where the changed ones alone
# do not close
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  puts "functional route: every net routed again"
} else {
global_route -start_incremental
set count 0
set handle [open $::env(ECO_OUT)/touched_nets.txt]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
close $handle
global_route -end_incremental
puts "functional route: $count nets routed again"
}
# Route until the violations are gone, since each call goes on from the wires of the one before
for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
  set count [exec sh -c "grep -c '^violation type' $::env(ECO_OUT)/route_drc.rpt || true"]
  puts "functional route: call $call leaves $count violations"
  if {$count == 0} {
    break
  }
}

# Repair the new logic on extracted wires, with every released cell and net held
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR) ne ""} {
  set new_names {}
  set handle [open $::env(ECO_OUT)/added.tsv]
  while {[gets $handle line] >= 0} {
    dict set new_names [lindex [split $line "\t"] 0] 1
  }
  close $handle
  set held {}
  set places {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
      $inst setPlacementStatus LOCKED
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    set fresh 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set fresh 1
      }
    }
    if {!$fresh && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  source $::env(ECO_ROUTED_REPAIR)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set moved 0
  set resized 0
  dict for {name item} $places {
    lassign $item location status master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "functional route: the repair moved released cell $name from $location to [$inst getLocation]"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "functional route: the repair changed released cell $name from $master to [[$inst getMaster] getName]"
    }
  }
  if {$moved > 0 || $resized > 0} {
    utl::error FLW 869 "functional route: the repair moved $moved released cells and changed $resized"
  }
  # Extraction drops the router's patches, so the route goes over the repaired wires once more
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
  set count [exec sh -c "grep -c '^violation type' $::env(ECO_OUT)/route_drc.rpt || true"]
  puts "functional route: repaired on extracted wires, routed again with $count violations left"
  if {$count > 0} {
    utl::error FLW 870 "functional route: $count violations left after the repair"
  }
}

# Fill the rows again
set handle [open $::env(ECO_OUT)/fillers.txt]
set masters [gets $handle]
close $handle
foreach master $masters {
  regsub {_R$} $master _SL twin
  if {[[ord::get_db] findMaster $twin] ne "NULL" && [lsearch -exact $masters $twin] < 0} {
    lappend masters $twin
  }
}
filler_placement $masters
global_connect
check_placement
write_db $::env(ECO_OUT)/routed.odb
write_def $::env(ECO_OUT)/routed.def
puts "functional route: done"
