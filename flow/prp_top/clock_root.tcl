# The root gates stay on the clock port's net and are upsized. A partition's gate stands just
# below its partition's clock pin, so that its trunk runs along the south channel. Beside the
# enable register in the north strip, the trunk had to go round the partition, and partition 0
# became the latest leaf at 954 ps (cts-top-8). The gate then starts a few hundred picoseconds
# before its register, which leaves the enable most of a cycle for the wire across. The top's
# own gate goes beside its register, with the buffers between them. Where the placer put the
# gates, that wire took 320 ps of the gating check (cts-top-1), and beside the clock pin the
# logic in front of the register missed by 904 ps (cts-top-2).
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
  set partition_pin {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "prp_part"} {
      set partition_pin $pin
    }
  }
  if {$partition_pin ne ""} {
    lassign [$partition_pin getAvgXY] found x y
    set y [expr {$y - [ord::microns_to_dbu 2.0]}]
    set moved [list $gate]
  } else {
    lassign [[$register findITerm CLK] getAvgXY] found x y
    set moved [list $gate {*}$::enable_path]
  }
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "cts: root gate [$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}
