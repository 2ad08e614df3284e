set stage_input build/$::env(BLOCK)/place.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set db_block [ord::get_db_block]

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops
# around them and costs hold buffers on every SRAM input. Their clock pins are taken off before
# the tree and joined to the nearest leaf net of the same clock after it.
set macro_clocks {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ROOT CLOCK GATES
# A block may place its root gates before the tree, and list in enable_clocks the registers
# that are hung on a gate's clock net after it.
set enable_clocks {}
if {[file exists flow/$block/clock_root.tcl]} {
  source flow/$block/clock_root.tcl
}

# CLOCK TREE
# Dummy loads are left out, because the inverter that the builder takes for them has a Liberty
# view but no LEF cell in this kit.
read_sdc constraints/$block.func.sdc
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer $clock_leaf_buffer -repair_clock_nets -dont_use_dummy_load -balance_levels

proc clock_leaf_nets {net} {
  set leaves {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[string match BUF* [$master getName]] && [[$pin getMTerm] getName] eq "A"} {
      lappend leaves {*}[clock_leaf_nets [[[$pin getInst] findITerm Y] getNet]]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend leaves $net
  }
  return $leaves
}

foreach item $macro_clocks {
  lassign $item pin net
  lassign [$pin getAvgXY] found x y
  set best $net
  set best_distance -1
  foreach leaf [clock_leaf_nets $net] {
    foreach load [$leaf getITerms] {
      if {![$load isOutputSignal] && [string match {*DF*} [[[$load getInst] getMaster] getName]]} {
        lassign [$load getAvgXY] found lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $pin connect $best
  puts "cts: [[$pin getInst] getName]/clk on [$best getName]"
}

# GATES AT THE LEAVES
if {[file exists flow/$block/clock_leaves.tcl]} {
  source flow/$block/clock_leaves.tcl
}

# ENABLE REGISTERS
# Each enable register goes on the ungated tree net whose arrival is nearest 0.57 of a period
# after its gate's clock, with half a picosecond counted for each micron from the register.
# The enable then reaches the gate beside it in time, and the logic in front of the register,
# launched at the balanced latency, keeps most of a cycle.
if {[llength $enable_clocks] > 0} {
  set ::clock_tree_built 1
  read_sdc constraints/$block.func.sdc
  estimate_parasitics -placement
  set offset [expr {0.57 * [get_property [get_clocks clk] period]}]

  set ungated {}
  set pending [list [[$db_block findBTerm clk] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set arrival 0.0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set arrival [get_property [get_pins [$driver getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        lassign [$pin getAvgXY] found x y
        lappend ungated [list $net $arrival $x $y]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }

  foreach item $enable_clocks {
    lassign $item pin gate
    set target [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] + $offset}]
    lassign [$pin getAvgXY] found register_x register_y
    set best {}
    set best_cost -1
    foreach candidate $ungated {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / 2000.0}]
      set cost [expr {abs($arrival - $target) + $distance}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $pin connect $best
    puts "cts: [[$pin getInst] getName]/CLK on [$best getName], target [format %.0f $target] ps"
  }
}

# SCAN ORDER
source flow/lib/scan_reorder.tcl

# The tree and the new chain order are saved here, and timing repair runs in a session of its
# own. In one session, repair_design crashed on a pin that the tree and reorder edits had left
# in the timer's graph (cts-part-2).
write_db $build/clock_tree.odb
