set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_output [expr {$eco_source eq "route" ? "eco" : "eco2"}]
set stage_input build/$::env(BLOCK)/$eco_source.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set db_block [ord::get_db_block]

# EXTRACTED PARASITICS
# One set of RC rules serves both corners, so the one extraction is read into each. The SDC
# follows, because it takes the register nearest the mean clock arrival as the ports' reference,
# as sign-off does with its parasitics in.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_output.spef
foreach each $corners {
  read_spef -corner [string tolower $each] $build/$eco_output.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/lib/report.tcl
write_summary $build/reports/${eco_output}_before.rpt [timing_summary]

# NETS BEFORE THE ECO
# A net whose pins were added, removed, resized or moved is counted as changed.
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$db_block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set master_before {}
foreach inst [$db_block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# GATE CLOCK ACCESS
# The CLK pin of ICGx8DC carries V1 cuts of its own. Where the router joined such a pin by a V1
# whose corner came within 23 nm of one of them, the deck found a V1.S.2 marker, which the
# technology LEF does not carry: every marker of so-top-6d, 7d and 8d, and no other gate, is
# found so in the routed database. The router reaches the pin the same way after a new route,
# since its access points follow the cell's place on the M1 tracks, so these gates are found
# here, before the wires go, and moved later.
proc cell_to_die {inst x y} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
  }
  error "eco: orientation [$inst getOrient] of [$inst getName] is not handled"
}

proc pin_cuts {inst term} {
  set cuts {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "V1"} {
        continue
      }
      lassign [cell_to_die $inst [$shape xMin] [$shape yMin]] x0 y0
      lassign [cell_to_die $inst [$shape xMax] [$shape yMax]] x1 y1
      lappend cuts [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $cuts
}

proc router_cuts {net box} {
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_TECH_VIA} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach shape [[$decoder getTechVia] getBoxes] {
      if {[[$shape getTechLayer] getName] eq "V1"} {
        lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
  rename $decoder ""
  return $cuts
}

set corner_limit [expr {0.023 * [$db_block getDbUnitsPerMicron]}]
set access_moves {}
foreach gate [$db_block getInsts] {
  if {![string match ICGx8DC* [[$gate getMaster] getName]]} {
    continue
  }
  set term [$gate findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set own [pin_cuts $gate $term]
  foreach cut [router_cuts $net [$gate getBBox]] {
    lassign $cut ax0 ay0 ax1 ay1
    foreach other $own {
      lassign $other bx0 by0 bx1 by1
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $corner_limit && [$gate getName] ni $access_moves} {
        lappend access_moves [$gate getName]
      }
    }
  }
}
puts "eco: [llength $access_moves] gates with a V1 too near their CLK cuts: $access_moves"

remove_fillers
set top_layer [[[ord::get_db_tech] findRoutingLayer [$db_block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# GATES WITH A CONSTANT ENABLE
# Synthesis leaves a few clock gates whose enable it tied high. They gate nothing, and OpenSTA
# passes no edge through them, so the flow never timed their registers and sign-off found hold
# misses there (so-top-3). Their registers go onto the gate's own clock net.
foreach gate [$db_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set tied 0
  foreach pin [$enable getITerms] {
    if {[$pin isOutputSignal] && [string match TIEHI* [[[$pin getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  foreach pin [$gated getITerms] {
    if {[$pin getInst] ne $gate} {
      $pin disconnect
      $pin connect $clock
    }
  }
  puts "eco: gate [$gate getName] with its enable tied high taken out, registers on [$clock getName]"
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated

  # Tie cell left without a load
  set drivers {}
  set loads 0
  foreach pin [$enable getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $enable
  }
}

# PARTITION CLOCK PINS
# The tree stage put each partition pin at the latest leaf's estimate less the partition's mean
# internal latency from its view, 213 ps at SS. The view is written without a driver on the clock
# port, and in the flat run the partitions' registers came 607 to 727 ps after the clk pin,
# against 522 to 616 ps for the top's own (so-top-3). The partition's own final timing, with a
# BUFx4 on its clock port much like the top's drive, gives 302 to 387 ps and is taken instead.
# Each chain in front of a partition gate loses buffers while the partition's mean register
# arrival stays after the top's. A partition whose registers then come more than one step before
# the top's gets a BUFx4 on its clock pin for each whole step. Either way a partition ends at
# most one step before the top's mean and never after it, because its registers spread less
# than the top's and the top's latest register then sets the flat insertion delay. In ms-6c the
# partitions' registers sat 12 to 34 ps before the top's at SS, and u_part3's earliest set the
# flat skew (flat7-s12). Only the first round moves them, since the leaf balance below then
# brings the top's registers to the partitions.
proc sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set report [open build/prp_part/reports/final_[string tolower [lindex $corners 0]].rpt]
set text [read $report]
close $report
# The internal latency is the mean of the partition's registers less the arrival at the first
# load of its clock port, since its own SDC puts a driver there. Flat timing of ms-6c put the
# partitions' registers 266 ps after their pins at SS, where the midpoint of the range, taken
# before, gave 290 ps and this figure 268 ps.
if {![regexp {clock_latency_mean_ps\s+([0-9.]+)} $text -> part_mean]
    || ![regexp {clock_port_load_ps\s+([0-9.]+)} $text -> port_load]} {
  error "eco: no clock_latency_mean_ps or clock_port_load_ps in the partition's final report"
}
set internal [expr {$part_mean - $port_load}]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "eco: top registers at %.0f ps on average, partition internal latency %.0f ps" $top_mean $internal]

set part_step 20 ;# ps for one routed BUFx4 at SS
foreach part [$db_block getInsts] {
  if {[[$part getMaster] getName] ne "prp_part"} {
    continue
  }
  set pin [$part findITerm clk]
  set excess [expr {[get_property [sta_pin $pin] arrival_max_rise] + $internal - $top_mean}]
  set chain {}
  set net [$pin getNet]
  while {[load_count $net] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match balance* [$driver getName]]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set removed 0
  set count 0
  foreach buffer $chain {
    set delay [expr {[get_property [sta_pin [$buffer findITerm Y]] arrival_max_rise]
      - [get_property [sta_pin [$buffer findITerm A]] arrival_max_rise]}]
    if {$eco_source ne "route" || $excess - $removed <= 0} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set removed [expr {$removed + $delay}]
    incr count
  }
  puts [format "eco: %s registers %.0f ps after the top's, %d of %d chain buffers taken out (%.0f ps)" \
    [$part getName] $excess $count [llength $chain] $removed]

  set padding [expr {$eco_source eq "route" ? int(floor(($removed - $excess) / double($part_step))) : 0}]
  for {set step 0} {$step < $padding} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin $pin] -buffer_name part_delay
  }
  if {$padding > 0} {
    puts [format "eco: %s clock pin delayed by %d buffers" [$part getName] $padding]
  }
}

# LEAF BALANCE
# The tree stage balances the leaves on estimated wires. Routed, the top's leaves in ms-5 spread
# from 589 to 696 ps at SS against 633 to 681 ps at the tree stage. The east column's leaves came
# about 40 ps earlier, and two north strip leaves at the end of long wires 20 to 30 ps later,
# which set the flat skew, the port skew and a setup miss across regions (so-top-11). In the
# first round each leaf of the top's own registers on clk is measured on the extraction and
# brought into a window around the partitions' mean register arrival. A late leaf loses balance
# buffers above it, and an early one gets delay buffers ahead of its driver.
proc leaf_offsets {target} {
  set members {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict lappend members [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
    }
  }
  set offsets {}
  dict for {name arrivals} $members {
    dict set offsets $name [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $target}]
  }
  return $offsets
}

# Leaf nets below a clock net, with an empty entry for any other kind of load.
proc subtree_leaves {net offsets} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set term [[$pin getMTerm] getName]
    if {[string match BUF* $master] && $term eq "A"} {
      lappend found {*}[subtree_leaves [[$inst findITerm Y] getNet] $offsets]
    } elseif {[string match ICG* $master] && $term eq "CLK"} {
      lappend found {*}[subtree_leaves [[$inst findITerm GCLK] getNet] $offsets]
    } elseif {[string match *DF* $master] && [dict exists $offsets [$net getName]]} {
      lappend found [$net getName]
    } else {
      lappend found ""
    }
  }
  return [lsort -unique $found]
}

proc offset_range {offsets} {
  set values [dict values $offsets]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set balance_window 15 ;# ps around the partitions' mean
set balance_step 20 ;# ps for one routed BUFx4 at SS
set trim_floor 45 ;# ps, earliest a leaf may fall when a shared buffer goes
if {$eco_source eq "route"} {
  set part_arrivals {}
  foreach part [$db_block getInsts] {
    if {[[$part getMaster] getName] eq "prp_part"} {
      lappend part_arrivals [expr {[get_property [sta_pin [$part findITerm clk]] arrival_max_rise] + $internal}]
    }
  }
  set balance_target [expr {[tcl::mathop::+ {*}$part_arrivals] / double([llength $part_arrivals])}]
  set offsets [leaf_offsets $balance_target]
  lassign [offset_range $offsets] low high
  puts [format "balance: %d leaves from %.0f to %+.0f ps around the partitions' registers at %.0f ps" \
    [dict size $offsets] $low $high $balance_target]

  # Late leaves
  # A balance buffer goes where no leaf below it would come more than 45 ps early without it,
  # and those that then fall out of the window get delay buffers of their own below. The latest
  # leaves go first, so that a shared buffer is counted once, and every late leaf is looked at,
  # since a removal moves the others below it. The walk goes past a region's ungated branch
  # buffer to the balance chain in front of it, and stops at the landing. The first version
  # stopped at the first leaf that a removal had brought into the window, and at the ungated
  # branch buffer, so only 2 buffers came out and leaves up to 41 ps late stayed so (eco-s13a).
  # This one took out 111, and the latest leaf fell to +36 ps before routing (eco-s13e).
  set removed_buffers 0
  foreach item [lsort -real -decreasing -index 1 [lmap name [dict keys $offsets] {list $name [dict get $offsets $name]}]] {
    set name [lindex $item 0]
    if {[dict get $offsets $name] <= $balance_window} {
      continue
    }
    set net [$db_block findNet $name]
    while {[dict get $offsets $name] > $balance_window} {
      set driver [net_driver $net]
      if {$driver eq "" || ([string match clock_* [$driver getName]]
          && ![string match clock_free_* [$driver getName]])} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      if {![string match BUF* $master]} {
        break
      }
      if {![string match balance* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      set below [subtree_leaves $net $offsets]
      if {[lsearch -exact $below ""] >= 0} {
        break
      }
      set delay [expr {[get_property [sta_pin [$driver findITerm Y]] arrival_max_rise]
        - [get_property [sta_pin [$driver findITerm A]] arrival_max_rise]}]
      set lowest [tcl::mathfunc::min {*}[lmap leaf $below {dict get $offsets $leaf}]]
      if {$lowest - $delay < -$trim_floor} {
        break
      }
      set feed [[$driver findITerm A] getNet]
      foreach load [$net getITerms] {
        if {[$load getInst] ne $driver} {
          $load disconnect
          $load connect $feed
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      foreach leaf $below {
        dict set offsets $leaf [expr {[dict get $offsets $leaf] - $delay}]
      }
      incr removed_buffers
      set net $feed
    }
  }

  # Early leaves
  # A driver that also feeds other branches keeps them, and its registers get their own chain.
  set delayed_leaves 0
  set delay_buffers 0
  dict for {name offset} $offsets {
    if {$offset >= -$balance_window} {
      continue
    }
    set net [$db_block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    set registers {}
    foreach pin [$net getITerms] {
      if {[string match *DF* [[[$pin getInst] getMaster] getName]]} {
        lappend registers [sta_pin $pin]
      }
    }
    if {[llength $registers] != [load_count $net]} {
      set pins $registers
    } elseif {[string match ICG* $master]} {
      set pins [sta_pin [$driver findITerm CLK]]
    } else {
      set pins [sta_pin [$driver findITerm A]]
    }
    set count [expr {round(-$offset / double($balance_step))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name leaf_delay
      incr delay_buffers
    }
    incr delayed_leaves
  }
  lassign [offset_range [leaf_offsets $balance_target]] low high
  puts [format "balance: %d balance buffers taken out, %d early leaves got %d buffers, %+.0f to %+.0f ps on unrouted nets" \
    $removed_buffers $delayed_leaves $delay_buffers $low $high]
}

# USEFUL SKEW
# The tree met the partition pins with delay buffers in front of most of the top's leaves, and the
# setup misses left after routing run between leaves 100 ps or more apart (so-top-6). A register
# that launches a failing path is moved onto a net ahead of its leaf, and one that captures a
# failing path gets delay buffers of its own. Each move is held within the hold slack and the
# setup slack of the register's other paths, less a margin, and port registers stay within a
# window around their mean arrival. Gated registers never move past their gate.
source flow/lib/useful_skew.tcl

# CLOCK PIN SLEW
# Sign-off allows 60 ps on a register's clock pin at the typical corner, about 65 ps at the slow
# one. A leaf driver over 58 ps at the slow corner gets the kit's strongest buffer or gate, and
# where it has one already, the slow pins get a leaf buffer of their own. The margin covers the
# new routes (a pin at 68 ps at TT after eco-top-8, under 65 ps at the ECO's SS).
set slew_group_dbu [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 58} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend slow_pins [get_full_name [get_cells -of_objects $driver]] $pin
}
dict for {name pins} $slow_pins {
  set master [[[$db_block findInst $name] getMaster] getName]
  if {[string match BUF* $master] && $master ne "BUFx24_ASAP7_75t_L"} {
    replace_cell $name BUFx24_ASAP7_75t_L
  } elseif {[string match ICG* $master] && $master ne "ICGx8DC_ASAP7_75t_L"} {
    replace_cell $name ICGx8DC_ASAP7_75t_L
  } elseif {[string match BUF* $master]} {
    # The slow pins go to a copy of the leaf beside them, driven from the leaf's own input, so
    # that they stay at the leaf's level. A buffer behind the leaf put two stream port registers
    # 66 ps after the port registers' mean (so-top-10). Pins more than 20 um from a group's first
    # pin start a group and a copy of their own, because one copy for 13 pins across the east
    # column drove a 28 ps wire with 86 ps of slew at TT (so-top-16).
    set leaf [$db_block findInst $name]
    set groups {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $slew_group_dbu} {
          lset groups $group 1 end+1 [list $iterm $x $y]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list [list $iterm $x $y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 1]
      set index 1
      while {[$db_block findInst ${name}_copy$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $db_block [$leaf getMaster] ${name}_copy$index]
      set copy_net [odb::dbNet_create $db_block ${name}_copy${index}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
    }
    puts "eco: [llength $pins] clock pins of $name moved to [llength $groups] copies of it for their slew"

    # A leaf whose every pin moved is taken out.
    set leaf_net [[$leaf findITerm Y] getNet]
    if {[load_count $leaf_net] == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      puts "eco: $name left without a load and taken out"
    }
    continue
  } else {
    continue
  }
  puts "eco: $name upsized for its clock pins' slew"
}

# SLEW, SETUP AND HOLD
# The SDC is read again, so that the port reference follows the clock moves above.
# The scan controls are released for the slew repair, as in the routing stage. The margins cover
# what the new routes add: with 10 ps of slew and 5 ps of hold margin, 19 pins were over the slew
# limit and one enable missed hold by 3.4 ps at sign-off (so-top-6).
read_sdc constraints/$block.func.sdc
set scan_ports [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $scan_ports
repair_design -slew_margin 20
set_case_analysis 0 $scan_ports

# Flat timing takes the stream budgets from the register nearest the mean of every register on
# the die. At FF that one lies 17 ps before the top's own mean, where sign-off of the top takes
# it, and the stream inputs missed hold by 5.0 ps flat (flat8-s13). Their hold is therefore
# repaired here against 25 ps less input delay than the SDC gives, and sign-off keeps the SDC.
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {veh_valid veh_data* eph_valid eph_data* res_ready}]
# A second round runs on the first one's routed database, whose extraction shows the clock moves
# as they were routed. The first round's new routes took back about 35 ps of what it repaired
# (eco-top-9), so the second repairs to a margin of 15 ps.
set setup_margin [expr {$eco_source eq "route" ? 0 : 15}]
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5

# SHIFT HOLD
# As in the tree stage, with scan_mode free so that the registers behind the gates are timed.
unset_case_analysis [get_ports scan_in*]
read_sdc constraints/$block.shift.sdc
unset_case_analysis [get_ports scan_mode]
# Flat timing put a scan input of a partition 14.7 ps closer to hold than the partition's timing
# view (scan_in[13] into u_part3: +10.5 ps here, -4.2 ps flat at FF in top-11), so the checks at
# the partitions take 20 ps more in this repair. The SDC that sign-off reads is not changed.
set_clock_uncertainty -hold 30 [get_pins u_part*/clk]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 5
read_sdc constraints/$block.func.sdc

# LEGALIZATION
# Only the new and resized cells move.
set locked {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# GATE CLOCK ACCESS MOVES
# Each gate found above moves by an odd number of sites to free sites, which moves its pin by an
# odd number of half M1 pitches against the tracks. An even number would keep the pin's place on
# the tracks.
foreach name $access_moves {
  set gate [$db_block findInst $name]
  if {$gate eq "NULL"} {
    puts "eco: gate $name is gone before its access move"
    continue
  }
  set box [$gate getBBox]
  set x_start [$box xMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]

  # A full row gave no free site within 40 (top2), so the search runs on to 400 sites (22 um),
  # in the gate's row and in the rows two and four above and below, which have its orientation.
  # In so-top-16 a gate in the north strip found no site in its own row and left a V1.S.2
  # marker. The nearest place wins, and a gate with none stays, for the sign-off DRC to judge.
  set best {}
  foreach rows_away {0 2 -2 4 -4} {
    set y [expr {[$box yMin] + $rows_away * $height}]
    set row_box ""
    foreach row [$db_block getRows] {
      set candidate [$row getBBox]
      if {[$candidate yMin] == $y && [$candidate xMin] <= [$box xMin] && [$box xMax] <= [$candidate xMax]} {
        set row_box $candidate
        set site [[$row getSite] getWidth]
      }
    }
    if {$row_box eq ""} {
      continue
    }
    set taken {}
    foreach inst [$db_block getInsts] {
      set other [$inst getBBox]
      if {$inst ne $gate && [$other yMin] < $y + $height && $y < [$other yMax]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    for {set step 1} {$step <= 400} {incr step 2} {
      set found ""
      foreach x [list [expr {[$box xMin] + $step * $site}] [expr {[$box xMin] - $step * $site}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {abs($found - $x_start) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $found $y $rows_away $site]
        }
        break
      }
    }
  }
  set placed [expr {$best ne ""}]
  if {$placed} {
    lassign $best distance x y rows_away site
    $gate setLocation $x $y
    puts "eco: gate $name moved by [expr {($x - $x_start) / $site}] sites and $rows_away rows for its CLK access"
  }
  if {!$placed} {
    puts "eco: WARNING gate $name found no free site within 400 of its place in five rows and stays"
  }
}
check_placement -verbose

# ROUTING
# The detailed router takes the guides of every net, and with the old wires kept it routed each
# net again over its own wires (1.35 million violations at 90% of the first pass in eco-top-5a).
# Every signal wire is therefore taken out, and the whole block is routed again on the guides.
set changed 0
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets changed, every signal net routed again"

# The top's first rounds left 13 gcells one track over at the north edge beside the stream pins,
# where the edge leaves them few tracks (GRT-0232 in top-14 and top-16). The detailed router
# clears that much, so the global route goes on, and the router's violation count and sign-off's
# routing and DRC checks judge the result.
global_route -end_incremental -allow_congestion
if {[file exists flow/$block/trunk_guides.tcl]} {
  source flow/$block/trunk_guides.tcl
  raise_trunk_guides
}
global_connect
detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -drc_report_iter_step 5 -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/$eco_output.odb
