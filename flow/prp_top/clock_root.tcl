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
set channel_gates {}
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
    lappend channel_gates [list $gate [$partition_pin getInst] [list $register {*}$::enable_path]]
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

# ENABLES DOWN THE CHANNELS
# A partition gate's enable comes from the north strip, and over a partition only M7 is free.
# The global router took the straight line over the partition on a blocked layer and never
# cleared the overflow (369 gcells a net, route-top-1). The enable therefore goes through two
# repeaters, one at each end of the channel east of the partition, so that its long wire runs
# down the channel. The enable register and its inverter move beside the north repeater, because
# where the placer left them, part 0's enable took 800 ps to reach the west column and missed by
# 342 ps (cts-top-13). Repair may buffer that wire, and its buffers then fall in the channel too.
# The repeaters stay movable and free of dont_touch, since repair stops on a dont_touch load pin
# and a resized repeater that cannot move overlapped a tap cell (DPL-0033).
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set channel_offset [ord::microns_to_dbu 2.16]
foreach item $channel_gates {
  lassign $item gate partition enable_cells
  lassign [$partition getLocation] part_x part_y
  set part_top [expr {$part_y + [[$partition getMaster] getHeight]}]
  set x [expr {$part_x + [[$partition getMaster] getWidth] + $channel_offset}]
  set enable [[$gate findITerm ENA] getNet]
  set name [string map {. _} [$gate getName]]
  set north [odb::dbInst_create $db_block $repeater_master ${name}_enable_north]
  set south [odb::dbInst_create $db_block $repeater_master ${name}_enable_south]
  set trunk [odb::dbNet_create $db_block ${name}_enable_trunk]
  set tail [odb::dbNet_create $db_block ${name}_enable_tail]
  [$gate findITerm ENA] disconnect
  [$north findITerm A] connect $enable
  [$north findITerm Y] connect $trunk
  [$south findITerm A] connect $trunk
  [$south findITerm Y] connect $tail
  [$gate findITerm ENA] connect $tail
  $north setLocation $x [expr {$part_top + [ord::microns_to_dbu 1.0]}]
  $south setLocation $x [expr {$part_y - [ord::microns_to_dbu 4.0]}]
  foreach inst [list $north $south {*}$enable_cells] {
    $inst setPlacementStatus PLACED
  }
  foreach inst $enable_cells {
    $inst setLocation $x [expr {$part_top + [ord::microns_to_dbu 1.0]}]
  }
  puts "cts: [$gate getName] enable down the channel at x [ord::dbu_to_microns $x]"
}
global_connect

detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# CLOCK TRUNK
source flow/$block/clock_trunk.tcl
