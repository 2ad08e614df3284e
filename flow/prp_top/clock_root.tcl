# The gates of the partitions and of the top's datapath stay on the clock port's net, upsized
# and moved beside the register that drives their enable. That register is taken off the tree
# and hung on a chosen ungated net after it. Left at the balanced latency, with the gate where
# the placer put it, the enable missed by 393 ps (cts-top-1). With gate and register beside the
# clock pin, the logic in front of the register missed by 904 ps (cts-top-2).
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set inst {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "cts: [$gate getName] enable comes from $master"
    }
    lappend ::enable_path $inst
    set net [[$inst findITerm A] getNet]
  }
}

set root_gate_pattern u_gate_*.u_icg
set root_gate_master ICGx4_ASAP7_75t_L

set root_gates {}
set port_net [[$db_block findBTerm clk] getNet]
foreach pin [$port_net getITerms] {
  if {[string match $root_gate_pattern [[$pin getInst] getName]]} {
    lappend root_gates [$pin getInst]
  }
}
foreach gate $root_gates {
  set ::enable_path {}
  set register [enable_register $gate]
  replace_cell [$gate getName] $root_gate_master
  lassign [[$register findITerm CLK] getAvgXY] found x y
  foreach inst [list $gate {*}$::enable_path] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pin [$register findITerm CLK]
  lappend enable_clocks [list $pin $gate]
  $pin disconnect
  puts "cts: root gate [$gate getName], enable register [$register getName]"
}

detailed_placement
