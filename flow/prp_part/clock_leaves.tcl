# DELAY CHAINS AND PADS
# The builder balances its branches with delay chains that it sizes without wires. Its padded
# flops came out up to 33 ps after the latest unpadded one (302 to 362 ps against 302 to 330 ps).
# A chain buffer is taken out where the latest flops are behind it and its earliest flop stays
# above the partition's earliest. Early gates and leaves then get BUFx12f pads in front of them,
# about 20 ps each. Every step is measured with placement parasitics.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement

proc sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc arrival {pin} {
  return [get_property [sta_pin $pin] arrival_max_rise]
}

proc clock_flops {net} {
  set flops {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend flops {*}[clock_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend flops {*}[clock_flops [[$inst findITerm GCLK] getNet]]
    } elseif {[string match *DF* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend flops $pin
    }
  }
  return $flops
}

proc arrival_range {flops} {
  set arrivals [lmap pin $flops {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set all_flops [clock_flops [[$db_block findBTerm clk] getNet]]
lassign [arrival_range $all_flops] earliest latest
puts [format "cts: flops at %.1f to %.1f ps after the builder" $earliest $latest]

# CHAIN TRIM
# One buffer goes per step, and it is put back if the range grows.
proc trim_chains {} {
  global db_block all_flops earliest latest
  set removed 0
  array set kept {}
  while {1} {
    set best ""
    set best_late 0
    foreach buffer [$db_block getInsts] {
      set name [$buffer getName]
      if {![string match delaybuf_* $name] || [info exists kept($name)]} {
        continue
      }
      set flops [clock_flops [[$buffer findITerm Y] getNet]]
      if {[llength $flops] == 0} {
        continue
      }
      lassign [arrival_range $flops] low high
      set delay [expr {[arrival [$buffer findITerm Y]] - [arrival [$buffer findITerm A]]}]
      if {$high > $latest - 10.0 && $low - $delay >= $earliest && $high > $best_late} {
        set best $buffer
        set best_late $high
      }
    }
    if {$best eq ""} {
      break
    }

    set input [[$best findITerm A] getNet]
    set output [[$best findITerm Y] getNet]
    set moved {}
    foreach pin [$output getITerms] {
      if {[$pin getInst] ne $best} {
        $pin disconnect
        $pin connect $input
        lappend moved $pin
      }
    }
    estimate_parasitics -placement
    lassign [arrival_range $all_flops] low high
    if {$low < $earliest - 0.5 || $high > $latest + 0.5} {
      foreach pin $moved {
        $pin disconnect
        $pin connect $output
      }
      estimate_parasitics -placement
      set kept([$best getName]) 1
      continue
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output
    set earliest $low
    set latest $high
    incr removed
  }
  puts [format "cts: %d chain buffers out, flops at %.1f to %.1f ps" $removed $earliest $latest]
}

# PADS
proc leaf_driver {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[string match *DF* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc pad_buffer {pin} {
  global db_block
  set name clock_pad_[incr ::pad_index]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $db_block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# All counts are taken before the first pad goes in, because new nets have no parasitics until
# the next estimate. Counted between pads, the free tree's leaves read up to 50 ps early and got
# pads they did not need.
proc pad_branches {level} {
  global db_block all_flops earliest latest
  set pads {}
  foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$level eq "gates" && [string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {($level eq "leaves" || [string match clkbuf_leaf_*_clk_regs [$inst getName]]) \
        && [string match BUF* $master] && [leaf_driver $inst]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set flops [clock_flops [$output getNet]]
    if {[llength $flops] == 0} {
      continue
    }
    lassign [arrival_range $flops] low high
    set count [expr {int(($latest - $high) / 20.0)}]
    if {$count > 0} {
      lappend pads [list $input $count]
    }
  }

  set added 0
  foreach item $pads {
    lassign $item input count
    for {set step 0} {$step < $count} {incr step} {
      pad_buffer $input
      incr added
    }
  }
  estimate_parasitics -placement
  lassign [arrival_range $all_flops] earliest latest
  puts [format "cts: %d pads before %s, flops at %.1f to %.1f ps" $added $level $earliest $latest]
}

# Gates and the free tree's leaves come first, and the chains are trimmed again against the
# raised earliest flop before the leaves below the gates are evened out.
set pad_index 0
trim_chains
pad_branches gates
trim_chains
pad_branches leaves
