# The tree builder puts each gate of a register enable a tree level ahead of its flops, at 650 to
# 850 ps against flops at 880 to 1,030 ps. Enables from res_ready, veh_valid and the trajectory
# SRAM then missed by up to 528 ps (cts-top-3). Each such gate below the top's root gate is
# replaced by one gate on the same enable at every leaf net of its tree, and its own clock net
# is joined to the tree above it.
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
# with the partition's mean internal latency added, is brought up to the latest leaf by a chain
# of buffers in front of it, one for every 25 ps. The new cells are legalized and the leaves
# measured again before each pass, since the chains change the loads above them and
# legalization spreads the stacked buffers: measured before legalization, a leaf moved by 80 ps
# in the repair stage (cts-top-10). The SRAM clocks move first, for the same reason.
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

# Each leaf is the input of the cell that drives a net of flops, with their mean arrival.
proc clock_leaves {net} {
  set leaves {}
  set arrivals {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set term [[$pin getMTerm] getName]
    if {[string match BUF* $master] && $term eq "A"} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && $term eq "CLK"} {
      lappend leaves {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
    } elseif {[string match *DF* $master] && $term eq "CLK"} {
      set arrival [get_property [sta_pin $pin] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] > 0} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        lappend leaves [list [$driver findITerm $input] [mean $arrivals]]
      }
    }
  }
  return $leaves
}

# The partition's view gives its internal latency as the minimum and maximum clock tree path.
set view [open build/prp_part/prp_part_[string tolower [lindex $corners 0]].lib]
set paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view]]
close $view
set internal [mean [list [lindex $paths 1] [lindex $paths 3]]]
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

set leaves [all_leaves]
set target [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]

# SRAM CLOCKS
# An SRAM clocked with its flops needs hold buffers on every input, and the trajectory SRAM's
# read data then reached a gate's enable 200 ps late (cts-top-6). Each SRAM clock pin moves to
# the net of its own branch whose arrival is nearest 75 ps ahead of the balanced latency, with
# half a picosecond counted for each micron from the SRAM's pin.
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
        set cost [expr {abs($arrival - ($target - 75.0)) + (abs($x - $sram_x) + abs($y - $sram_y)) / 2000.0}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
  }
  $pin disconnect
  $pin connect $best
  puts "cts: [$inst getName]/clk on [$best getName]"
}

# BALANCE PASSES
set delay_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  foreach leaf [all_leaves] {
    lassign $leaf pin arrival
    set count [expr {round(($target - $arrival) / 25.0)}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin $pin] -buffer_name balance
      incr delay_buffers
    }
  }
}
detailed_placement
estimate_parasitics -placement
set arrivals [lmap leaf [all_leaves] {lindex $leaf 1}]
puts [format "cts: %d gates moved to %d leaf nets, %d leaves balanced to %.0f ps with %d buffers, now %.0f to %.0f ps" \
  $moved_gates $leaf_gates [llength $arrivals] $target $delay_buffers \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
