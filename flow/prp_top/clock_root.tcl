# The gates of the partitions and of the top's datapath stay on the clock port's net, upsized
# and moved beside the register that drives their enable, together with the buffers between
# them. Where the placer put them, the wire from the register took 320 ps of the gating check
# (cts-top-1). Beside the clock pin, the logic in front of the register missed by 904 ps
# (cts-top-2).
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
  puts "cts: root gate [$gate getName] beside [$register getName]"
}

detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}
