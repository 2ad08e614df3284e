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
if {[file exists flow/$block/clock_root.tcl]} {
  source flow/$block/clock_root.tcl
}

# CLOCK TREE
# Dummy loads are left out, because the inverter that the builder takes for them has a Liberty
# view but no LEF cell in this kit.
read_sdc constraints/$block.func.sdc
set tree_nets {}
if {[info exists clock_tap_nets]} {
  set tree_nets [list -clk_nets $clock_tap_nets]
}
clock_tree_synthesis {*}$tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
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

  # A buffer of the leaf's own type drives the SRAM alone, from the leaf's input net. Joined to
  # the leaf net itself, the macro's long pin wire slowed the edges at that leaf's registers to
  # 70 ps at TT (so-part-5).
  set driver ""
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    $pin connect $best
    puts "cts: [[$pin getInst] getName]/clk on [$best getName]"
    continue
  }
  regsub -all {\W+} [[$pin getInst] getName] _ base
  set buffer [odb::dbInst_create $db_block [$driver getMaster] ${base}_clkbuf]
  set macro_net [odb::dbNet_create $db_block ${base}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk on [$buffer getName] beside [$driver getName]"
}

# GATES AT THE LEAVES
if {[file exists flow/$block/clock_leaves.tcl]} {
  source flow/$block/clock_leaves.tcl
}

# SCAN ORDER
source flow/lib/scan_reorder.tcl

# The tree and the new chain order are saved here, and timing repair runs in a session of its
# own. In one session, repair_design crashed on a pin that the tree and reorder edits had left
# in the timer's graph (cts-part-2).
write_db $build/clock_tree.odb
