# DELAY CHAINS
# The builder's own delay chains balance branches by their first arrivals, and the balance below
# evens out every leaf anyway, so they only add latency (up to 130 ps on the top's latest leaf
# in cts-top-6). Each is taken out and its loads joined to its input.
set delay_cells 0
foreach buffer [$db_block getInsts] {
  if {![string match delaybuf_* [$buffer getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $buffer} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr delay_cells
}
puts "cts: $delay_cells delay buffers taken out"

# GATES AT THE LEAVES
# The tree builder puts each gate of a register enable a tree level ahead of its flops, at 650 to
# 850 ps against flops at 880 to 1,030 ps. Enables from res_ready, veh_valid and the trajectory
# SRAM then missed by up to 528 ps (cts-top-3). Each such gate below the top's root gate is
# replaced by one gate on the same enable at every leaf net of its tree, and its own clock net
# is joined to the tree above it.
set leaf_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set moved_gates 0
set leaf_gates 0
foreach gate [$db_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_gate_* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set leaves [clock_leaf_nets $gated]
  if {[lsearch -exact $leaves $gated] >= 0} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  foreach leaf $leaves {
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set name [[$driver getInst] getName]_gate
    set feed [odb::dbNet_create $db_block ${name}_clk]
    $driver disconnect
    $driver connect $feed
    set leaf_gate [odb::dbInst_create $db_block $leaf_gate_master $name]
    lassign [$driver getAvgXY] found x y
    $leaf_gate setLocation $x $y
    $leaf_gate setPlacementStatus PLACED
    [$leaf_gate findITerm CLK] connect $feed
    [$leaf_gate findITerm GCLK] connect $leaf
    [$leaf_gate findITerm ENA] connect $enable
    [$leaf_gate findITerm SE] connect $test
    incr leaf_gates
  }

  set clock [[$gate findITerm CLK] getNet]
  foreach pin [$gated getITerms] {
    if {[$pin getInst] ne $gate} {
      $pin disconnect
      $pin connect $clock
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr moved_gates
}


# BALANCE
# The builder balances gated branches against free ones only coarsely, and the leaf gates add
# their own delay. In cts-top-5 the top's flops spread from 760 to 900 ps, and hold repair then
# needed 10,993 buffers that did not fit. Every leaf net of clk, and every partition clock pin
# with the midpoint of the partition's internal latency added, is brought up to the latest leaf
# by a chain of buffers in front of it, one for every 25 ps. The new cells are legalized and the
# leaves measured again before each pass, since the chains change the loads above them and
# legalization spreads the stacked buffers: measured before legalization, a leaf moved by 80 ps
# in the repair stage (cts-top-10).
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement

# Database names keep the netlist's escaped brackets, so they serve as patterns as they are.
proc sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each leaf is the input of the cell that drives a net of flops, with their mean arrival. Where
# that net also feeds other branches, the leaf carries its flops too, so that they can be split
# off before their delay is added. A chain in front of such a driver also delayed the branches
# below it, which were balanced again on their own and ended up to 146 ps past the target
# (cts-top-14).
proc clock_leaves {net} {
  set leaves {}
  set arrivals {}
  set flops {}
  set mixed 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set term [[$pin getMTerm] getName]
    if {[string match BUF* $master] && $term eq "A"} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
      set mixed 1
    } elseif {[string match ICG* $master] && $term eq "CLK"} {
      lappend leaves {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
      set mixed 1
    } elseif {[string match *DF* $master] && $term eq "CLK"} {
      set arrival [get_property [sta_pin $pin] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
        lappend flops $pin
      }
    } else {
      set mixed 1
    }
  }
  if {[llength $arrivals] > 0} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        lappend leaves [list [$driver findITerm $input] [mean $arrivals] [expr {$mixed ? $flops : {}}]]
      }
    }
  }
  return $leaves
}

# The partition's internal latency comes from its own final timing, with a BUFx4 on its clock
# port much like the top's drive, as in the ECO. Its view is written without that driver and
# gives 135 ps less (193 against 328 ps at SS in ms-3). The tree then put the partitions'
# registers 129 to 154 ps after the top's (eco-top-12), and repair on global routes ended at
# -212.0 ps (route-top-6), against -77.3 ps with this figure (grt-top-5). The midpoint includes
# the partition's own port driver and lies about 24 ps above what flat timing reads, so the
# partitions land early here. That keeps their latest registers under the top's latest, and the
# ECO brings them up to the top's mean on their routed arrival.
set report [open build/prp_part/reports/final_[string tolower [lindex $corners 0]].rpt]
set text [read $report]
close $report
regexp {clock_latency_min_ps\s+([0-9.]+)} $text -> part_low
regexp {clock_latency_max_ps\s+([0-9.]+)} $text -> part_high
set internal [mean [list $part_low $part_high]]
proc all_leaves {} {
  global db_block internal
  set leaves [clock_leaves [[$db_block findBTerm clk] getNet]]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "prp_part"} {
      set pin [$inst findITerm clk]
      lappend leaves [list $pin [expr {[get_property [sta_pin $pin] arrival_max_rise] + $internal}]]
    }
  }
  return $leaves
}

# CHANNEL DETOURS
# The builder's buffers over a partition are lifted off it before they are legalized.
source flow/$block/channels.tcl
lift_clock_buffers
detailed_placement
move_stranded_buffers
detailed_placement
route_through_channels CLOCK
detailed_placement
estimate_parasitics -placement

set leaves [all_leaves]
set target [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
foreach leaf [lrange [lsort -real -decreasing -index 1 $leaves] 0 4] {
  lassign $leaf pin arrival
  puts [format "cts: leaf %s/%s at %.0f ps before the balance" [[$pin getInst] getName] [[$pin getMTerm] getName] $arrival]
}

# BALANCE PASSES
# A delay that every leaf below a pin needs goes in once, in front of that pin, and only the rest
# in front of each leaf. Chains at each leaf took 2,098 buffers, up to 16 deep on the ungated
# branch (cts-top-15), and legalizing that many stacked cells spread the leaves again.
proc leaf_counts {} {
  global target
  set counts {}
  foreach leaf [all_leaves] {
    lassign $leaf pin arrival flops
    dict set counts $pin [list [expr {max(0, round(($target - $arrival) / 25.0))}] $flops]
  }
  return $counts
}

proc clock_loads {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set net [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master]} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    return {}
  }
  set loads {}
  foreach load [$net getITerms] {
    set name [[[$load getInst] getMaster] getName]
    set term [[$load getMTerm] getName]
    if {([string match BUF* $name] && $term eq "A") || ([string match ICG* $name] && $term eq "CLK") \
        || $name eq "prp_part"} {
      lappend loads $load
    }
  }
  return $loads
}

proc subtree_minimum {pin counts} {
  set values {}
  if {[dict exists $counts $pin]} {
    lappend values [lindex [dict get $counts $pin] 0]
  }
  foreach load [clock_loads $pin] {
    set value [subtree_minimum $load $counts]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc add_delay {pin count} {
  global delay_buffers
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin $pin] -buffer_name balance
    incr delay_buffers
  }
}

proc balance_pin {pin counts already} {
  global clock_leaf_buffer delay_buffers
  set minimum [subtree_minimum $pin $counts]
  if {$minimum eq ""} {
    return
  }
  set shared [expr {max(0, $minimum - $already)}]
  add_delay $pin $shared
  incr already $shared

  # Flops that share a net with other branches are split off for their own remainder.
  if {[dict exists $counts $pin]} {
    lassign [dict get $counts $pin] count flops
    set rest [expr {$count - $already}]
    if {$rest > 0 && [llength $flops] > 0} {
      insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap flop $flops {sta_pin $flop}] -buffer_name balance
      incr delay_buffers
      foreach other [[[lindex $flops 0] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          add_delay [[$other getInst] findITerm A] [expr {$rest - 1}]
        }
      }
    }
  }

  foreach load [clock_loads $pin] {
    balance_pin $load $counts $already
  }
}

set delay_buffers 0
set root_loads {}
foreach load [[[$db_block findBTerm clk] getNet] getITerms] {
  if {![$load isOutputSignal]} {
    lappend root_loads $load
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set counts [leaf_counts]
  foreach load $root_loads {
    balance_pin $load $counts 0
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS
# An SRAM clocked with its flops needs hold buffers on every input, and the trajectory SRAM's
# read data then reached a gate's enable 200 ps late (cts-top-6). Once the leaves are balanced,
# each SRAM clock pin moves to the net of its own branch whose arrival is nearest 75 ps ahead of
# the balanced latency, with half a picosecond counted for each micron from the SRAM's pin. It
# hangs there behind a buffer of its own, because two SRAM pins put straight on one branch net
# made every leaf below it 100 ps late (cts-top-15).
proc branch_nets {net} {
  set found [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[branch_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

foreach inst [$db_block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set root [$pin getNet]
  while {1} {
    set driver {}
    foreach other [$root getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  lassign [$pin getAvgXY] found sram_x sram_y
  set best {}
  set best_cost -1
  foreach net [branch_nets $root] {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set arrival [get_property [sta_pin $other] arrival_max_rise]
        lassign [$other getAvgXY] found x y
        set cost [expr {abs($arrival + 25.0 - ($target - 75.0)) + (abs($x - $sram_x) + abs($y - $sram_y)) / 2000.0}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
  }
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $clock_leaf_buffer] [$inst getName]_clock]
  set clock [odb::dbNet_create $db_block [$inst getName]_clock_net]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock
  $pin disconnect
  $pin connect $clock
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName]/clk on [$best getName]"
}

detailed_placement
estimate_parasitics -placement
set arrivals [lmap leaf [all_leaves] {lindex $leaf 1}]
puts [format "cts: %d gates moved to %d leaf nets, %d leaves balanced to %.0f ps with %d buffers, now %.0f to %.0f ps" \
  $moved_gates $leaf_gates [llength $arrivals] $target $delay_buffers \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
