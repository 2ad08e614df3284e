# The tree builder grew one tree from the clock pin, with its root in the north strip and up to
# six levels of small buffers, some driving 200 um of wire. The top's latest register was clocked
# 1,036 ps after the pin, and the partition branches waited for it behind nine balance buffers
# (route-top-4). The trunk is therefore built here from strong buffers along the shortest ways
# out of the corner: east along the south channel under the partition clock pins, up three
# channels to the north strip, and up the east column. The builder then grows only the local
# trees below the trunk's taps and the clock gates.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set channel_offset [ord::microns_to_dbu 2.16]

proc trunk_buffer {name x y input} {
  global db_block trunk_master
  set inst [odb::dbInst_create $db_block $trunk_master $name]
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# PARTITION ROW
set partitions {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "prp_part"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]
set south_y [expr {$row_bottom - [ord::microns_to_dbu 4.0]}]
set north_y [expr {$row_top + [ord::microns_to_dbu 2.1]}]
set channels {}
foreach inst $partitions {
  lappend channels [expr {[[$inst getBBox] xMax] + $channel_offset}]
}

# SOUTH TRUNK
# A buffer stands at the foot of each channel east of a partition. Partition gate p is a load of
# the segment that passes under its clock pin, and each channel foot also starts a riser.
set port_net [[$db_block findBTerm clk] getNet]
set port_loads {}
foreach pin [$port_net getITerms] {
  lappend port_loads $pin
  $pin disconnect
}
set segment [trunk_buffer clock_trunk_0 [ord::microns_to_dbu 1.0] $south_y $port_net]
set segments [list $segment]
foreach x [lrange $channels 0 end-1] index {1 2 3} {
  set segment [trunk_buffer clock_trunk_$index $x $south_y $segment]
  lappend segments $segment
}

# RISERS
# The channels beside partitions 0, 1 and 2 take the trunk up to the north strip on M7, and the
# east column gets its own riser to its middle. Each landing drives one region of the top, and a
# north region takes the registers nearest its channel.
set east_x [expr {[lindex $channels 3] + [ord::microns_to_dbu 1.0]}]
set middle_y [expr {($row_bottom + $row_top) / 2}]
set risers [list \
  [list northwest [lindex $channels 0] [lindex $segments 0] [lindex $channels 0] $north_y] \
  [list west [lindex $channels 1] [lindex $segments 1] [lindex $channels 1] $north_y] \
  [list east [lindex $channels 2] [lindex $segments 2] [lindex $channels 2] $north_y] \
  [list column [lindex $channels 3] [lindex $segments 3] $east_x $middle_y]]

# The region's gate hangs on the landing itself, and the free registers behind one more buffer
# beside it, so that both trees start at the same depth.
set landings {}
set taps {}
foreach riser $risers {
  lassign $riser region foot_x feed land_x land_y
  set rise [trunk_buffer clock_riser_$region $foot_x $south_y $feed]
  set landing [trunk_buffer clock_landing_$region $land_x $land_y $rise]
  dict set landings $region $landing
  dict set taps $region [trunk_buffer clock_free_$region $land_x $land_y $landing]
}
set regions [dict keys $taps]

set column_x [[[lindex $partitions 3] getBBox] xMax]
proc clock_region {x} {
  global column_x channels
  if {$x >= $column_x} {
    return column
  }
  set best {}
  foreach region {northwest west east} channel [lrange $channels 0 2] {
    if {$best eq "" || abs($x - $channel) < $distance} {
      set best $region
      set distance [expr {abs($x - $channel)}]
    }
  }
  return $best
}

# TOP GATE
# The top's gate and its enable register move to the east landing. Each other region gets a copy
# of the gate on the same enable, so that no gated clock crosses from one region to another.
set top_gate [$db_block findInst u_gate_top.u_icg]
set ::enable_path {}
set register [enable_register $top_gate]
foreach pin [[dict get $taps east] getITerms] {
  if {[$pin isOutputSignal]} {
    lassign [[$pin getInst] getLocation] tap_x tap_y
  }
}
foreach inst [list $top_gate $register {*}$::enable_path] {
  $inst setPlacementStatus PLACED
  $inst setLocation $tap_x $tap_y
}

set gated [[$top_gate findITerm GCLK] getNet]
set gated_nets [dict create east $gated]
set gate_master [$top_gate getMaster]
foreach region [lsearch -all -inline -not $regions east] {
  set copy [odb::dbInst_create $db_block $gate_master u_gate_top.u_icg_$region]
  set net [odb::dbNet_create $db_block u_gate_top.gclk_$region]
  $net setSigType CLOCK
  [$copy findITerm ENA] connect [[$top_gate findITerm ENA] getNet]
  [$copy findITerm SE] connect [[$top_gate findITerm SE] getNet]
  [$copy findITerm GCLK] connect $net
  foreach pin [[dict get $taps $region] getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [[$pin getInst] getLocation] x y
    }
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  dict set gated_nets $region $net
}
foreach pin [$gated getITerms] {
  if {[$pin getInst] eq $top_gate} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set region [clock_region $x]
  if {$region ne "east"} {
    $pin disconnect
    $pin connect [dict get $gated_nets $region]
  }
}
foreach region [lsearch -all -inline -not $regions east] {
  [[$db_block findInst u_gate_top.u_icg_$region] findITerm CLK] connect [dict get $landings $region]
}

# The SRAM clock pins, which are off until the local trees are built, return below the gate of
# their own region.
set macro_clocks [lmap item $macro_clocks {
  lassign $item pin net
  if {$net eq $gated} {
    lassign [$pin getAvgXY] found x y
    set net [dict get $gated_nets [clock_region $x]]
  }
  list $pin $net
}]

# PORT LOADS
# The partition gates go on the trunk segment under their pin, and every other load of the pin
# goes to the landing of its region.
foreach pin $port_loads {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set partition_gate [expr {[lsearch -exact $root_gates $inst] >= 0 && $inst ne $top_gate}]
  if {$inst eq $top_gate} {
    $pin connect [dict get $landings east]
  } elseif {$partition_gate} {
    set index 0
    foreach channel $channels {
      if {$x > $channel} {
        incr index
      }
    }
    $pin connect [lindex $segments $index]
  } else {
    $pin connect [dict get $taps [clock_region $x]]
  }
}

# GATES AMONG THEIR REGISTERS
# A register enable's gate got a tree of its own below the region's tree, and its registers came
# out up to 400 ps after the region gate (cts-top-20). Each such gate is copied once for every
# group of up to 16 of its registers, and each copy stands among its group and drives it as a
# leaf. The groups come from halving the registers across their longer side. The gates are the
# kit's strongest, because synthesis gave ICGx1, whose copies drove 20 registers at 415 ps of
# slew (cts-top-23), and the limit at the typical corner is 60 ps.
set enable_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
proc register_groups {pins} {
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 16 && $width + $height < [ord::microns_to_dbu 40]} {
    return [list $pins]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [$pin getAvgXY] $index]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [register_groups $first] [register_groups $second]]
}

set gate_copies 0
foreach gate [$db_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_gate_* [$gate getName]]} {
    continue
  }
  set registers {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$pin isOutputSignal] && [string match *DF* [[[$pin getInst] getMaster] getName]]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  $gate swapMaster $enable_gate_master
  set groups [register_groups $registers]
  foreach group $groups index [lsearch -all $groups *] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $db_block [$gate getMaster] [$gate getName]_copy$index]
      set net [odb::dbNet_create $db_block [$gate getName]_copy${index}_clk]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr gate_copies
    }
    set xs [lmap pin $group {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $group {lindex [$pin getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    $copy setLocation $x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED

    # A copy takes its clock from the branch of the same kind in the region where it now stands.
    set clock [[$copy findITerm CLK] getNet]
    foreach branches [list $taps $gated_nets] {
      if {$clock in [dict values $branches]} {
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [dict get $branches [clock_region $x]]
      }
    }
  }
}
puts "cts: $gate_copies copies of register enable gates"

# The east column's registers and gates stand mostly in its upper half, and from a landing at its
# middle the builder's tree went up past them and back down (cts-top-24). The landing, its free
# branch and its gate move to the mean height of their loads.
set heights {}
foreach net [list [dict get $taps column] [dict get $gated_nets column]] {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend heights [lindex [$pin getAvgXY] 2]
    }
  }
}
set column_y [expr {int([tcl::mathop::+ {*}$heights] / [llength $heights])}]
foreach name {clock_landing_column clock_free_column u_gate_top.u_icg_column} {
  [$db_block findInst $name] setLocation $east_x $column_y
}

# LOCAL TREES
# The builder gets the free branches and the region gates. The partition gates drive one pin
# each, and the enable gates one group, so neither needs a tree.
set clock_tap_nets {}
foreach region $regions {
  lappend clock_tap_nets [[dict get $taps $region] getName] [[dict get $gated_nets $region] getName]
}
lappend clock_tap_nets [[[$db_block findBTerm ring_clk] getNet] getName]
global_connect
detailed_placement
foreach inst [$db_block getInsts] {
  if {[regexp {^(clock_(trunk|riser|landing|free)_|u_gate_top\.u_icg)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "cts: trunk of [expr {[llength $segments] + 3 * [llength $risers]}] buffers, [llength $clock_tap_nets] nets for local trees"
