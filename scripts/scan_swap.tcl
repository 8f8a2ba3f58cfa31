# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Read the registers that a level keeps out of its chains
set keep_out {}
if {[info exists ::scan_keep_out]} {
  set keep_out $::scan_keep_out
}
proc kept_out {inst keep_out} {
  expr {$keep_out ne {} && [regexp $keep_out [string map {\\ {}} [$inst getName]]]}
}

# Replace each DFFHQN by the SDFH of its size and flavour
# The two masters differ in pin count, so swapMaster refuses them and the instance is made anew under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
    continue
  }
  if {[kept_out $inst $keep_out]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Refuse registers that have no scan twin
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
      && ![kept_out $inst $keep_out]} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 904 "scan swap: $left registers left without scan"
}
if {$keep_out ne {} && $kept == 0} {
  utl::error FLW 905 "scan swap: no register matches the keep-out pattern $keep_out"
}
puts "scan swap: $swapped registers now scan flops, $kept kept out of the chains"
