# Over a partition the top has only M7, and the global router takes a net from the south channel
# to the north strip straight across the partition on blocked layers, where its overflow never
# clears (369 gcells a net in route-top-1 and grt-top-3). Such a net is sent through two
# repeaters at the ends of the channel nearest to it. The one on the driver's side keeps the
# nearby loads, and the far one takes the loads across the row.
proc net_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y [$pin isOutputSignal] $pin]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $x $y [expr {[$port getIoType] eq "INPUT"}] $port]
  }
  return $points
}

proc route_through_channels {types} {
  set db_block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set offset [ord::microns_to_dbu 2.16]
  set margin [ord::microns_to_dbu 0.5]

  # Partition row and the channel centres beside each partition
  set gaps {}
  set spans {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "prp_part"} {
      continue
    }
    set box [$inst getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    lappend spans [list [$box xMin] [$box xMax]]
    lappend gaps [expr {[$box xMin] - $offset}] [expr {[$box xMax] + $offset}]
  }
  set south_y [expr {$bottom - [ord::microns_to_dbu 4.0]}]
  set north_y [expr {$top + [ord::microns_to_dbu 1.0]}]

  set count 0
  set index 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] ni $types} {
      continue
    }
    set points [net_points $net]
    set drivers [lsearch -all -inline -index 2 $points 1]
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [lindex $drivers 0] driver_x driver_y
    set driver_south [expr {$driver_y < $bottom + $margin}]
    set driver_north [expr {$driver_y > $top - $margin}]
    if {!$driver_south && !$driver_north} {
      continue
    }
    set far {}
    foreach point $points {
      set y [lindex $point 1]
      if {![lindex $point 2] && (($driver_south && $y > $top - $margin) || ($driver_north && $y < $bottom + $margin))} {
        lappend far $point
      }
    }
    if {[llength $far] == 0} {
      continue
    }

    # A net whose pins all stand clear of the partitions in x has a channel of its own.
    set blocked 0
    foreach point [list [lindex $drivers 0] {*}$far] {
      foreach span $spans {
        if {[lindex $point 0] > [lindex $span 0] && [lindex $point 0] < [lindex $span 1]} {
          set blocked 1
        }
      }
    }
    if {!$blocked} {
      continue
    }

    set xs [lmap point [list [lindex $drivers 0] {*}$far] {lindex $point 0}]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set channel_x [lindex $gaps 0]
    foreach gap $gaps {
      if {abs($gap - $mean_x) < abs($channel_x - $mean_x)} {
        set channel_x $gap
      }
    }
    set near_y [expr {$driver_south ? $south_y : $north_y}]
    set far_y [expr {$driver_south ? $north_y : $south_y}]

    while {[$db_block findInst channel_repeater_${index}_near] ne "NULL"} {
      incr index
    }
    set name channel_repeater_$index
    set near [odb::dbInst_create $db_block $master ${name}_near]
    set remote [odb::dbInst_create $db_block $master ${name}_far]
    set trunk [odb::dbNet_create $db_block ${name}_trunk]
    set tail [odb::dbNet_create $db_block ${name}_tail]
    $trunk setSigType [$net getSigType]
    $tail setSigType [$net getSigType]
    foreach point $far {
      set pin [lindex $point 3]
      $pin disconnect
      $pin connect $tail
    }
    [$near findITerm A] connect $net
    [$near findITerm Y] connect $trunk
    [$remote findITerm A] connect $trunk
    [$remote findITerm Y] connect $tail
    $near setLocation $channel_x $near_y
    $remote setLocation $channel_x $far_y
    $near setPlacementStatus PLACED
    $remote setPlacementStatus PLACED
    puts "channels: [$net getName] through x [ord::dbu_to_microns $channel_x] to [llength $far] loads"
    incr count
  }
  puts "channels: $count nets sent through the channels"
  return $count
}

# The tree builder puts branch points where the partitions are, and legalization drops them into
# the south channel or the north strip, whichever is nearer. A branch point of the top's own tree
# then sat in the south channel between a driver and loads that were all in the north strip,
# and its two crossings cost about 300 ps (cts-top-16). A clock buffer with more of its driver
# and loads on the other side of the partition row than on its own is moved there, until none is.
proc move_stranded_buffers {} {
  set db_block [ord::get_db_block]
  set margin [ord::microns_to_dbu 0.5]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "prp_part"} {
      set box [$inst getBBox]
      set bottom [$box yMin]
      set top [$box yMax]
    }
  }
  set south_y [expr {$bottom - [ord::microns_to_dbu 4.0]}]
  set north_y [expr {$top + [ord::microns_to_dbu 1.0]}]

  set moved 0
  foreach round {1 2 3 4 5} {
    foreach inst [$db_block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [[$inst findITerm A] getAvgXY] found x y
      if {$y < $bottom} {
        set side south
      } elseif {$y > $top} {
        set side north
      } else {
        continue
      }
      set others {}
      foreach point [net_points [[$inst findITerm A] getNet]] {
        if {[lindex $point 2]} {
          lappend others $point
        }
      }
      lappend others {*}[lsearch -all -inline -index 2 [net_points [[$inst findITerm Y] getNet]] 0]
      set across 0
      set beside 0
      foreach point $others {
        set point_y [lindex $point 1]
        if {($side eq "south" && $point_y > $top - $margin) || ($side eq "north" && $point_y < $bottom + $margin)} {
          incr across
        } elseif {($side eq "south" && $point_y < $bottom + $margin) || ($side eq "north" && $point_y > $top - $margin)} {
          incr beside
        }
      }
      if {$across <= $beside} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation $inst_x [expr {$side eq "south" ? $north_y : $south_y}]
      $inst setPlacementStatus PLACED
      puts "channels: [$inst getName] moved from the $side side, with $across of its pins across the row"
      incr moved
    }
  }
  puts "channels: $moved clock buffers moved across the partition row"
  return $moved
}

# Every clock tree of the top grows from the north strip or the east column, but the builder
# puts some branch points over a partition, and legalization then drops them into the south
# channel, two crossings away from their loads (a gated branch took 250 ps more in cts-top-21).
# Such a buffer moves to the nearer of the north strip and, beside the last partition, the east
# column.
proc lift_clock_buffers {} {
  set db_block [ord::get_db_block]
  set partitions {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "prp_part"} {
      lappend partitions [$inst getBBox]
    }
  }
  set column_x [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
  set lifted 0
  foreach inst [$db_block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $partitions {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set north_y [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
      if {[$box xMax] == $column_x && $column_x - $x < $north_y - $y} {
        $inst setLocation [expr {$column_x + [ord::microns_to_dbu 1.0]}] $y
      } else {
        $inst setLocation $x $north_y
      }
      incr lifted
    }
  }
  puts "channels: $lifted clock buffers lifted off the partitions"
  return $lifted
}
