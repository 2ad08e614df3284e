set stage_input build/$::env(BLOCK)/leaves.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set db_block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clockvt.spef
foreach each $corners {
  read_spef -corner [string tolower $each] $build/clockvt.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/lib/report.tcl
write_summary $build/reports/clockvt_before.rpt [timing_summary]

proc fast_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ""
  }
  return ${stem}SL
}

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}

proc latest_arrival {} {
  set latest 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6 && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Flavour swaps keep the footprint and pins, so every wire stays as it is. Each is made here for
# the timing and listed for the next stage, which makes it on the routed database.
set swap_list {}
proc swap_fast {cell} {
  global swap_list
  set master [get_property $cell ref_name]
  set fast [fast_flavour $master]
  if {$fast eq ""} {
    return 0
  }
  replace_cell $cell $fast
  lappend swap_list "[[sta::sta_to_db_inst $cell] getName] $fast"
  puts "clockvt: [get_full_name $cell] $master to $fast"
  return 1
}

# LATE LEAVES
# The partition's internal latency rose from 273.7 to 281.0 ps with the port-fault fixes, and the
# top's leaves are balanced around the partitions' registers, so in ms-10 the latest top leaves
# put 104 registers past the 600 ps insertion delay at SS (615.9 ps at most, flat timing of
# so-top-21). Each leaf driver, buffer or gate, of a register later than 637 ps takes the fast
# flavour. Flat timing takes the mean of the early and late arrivals, and 637 ps of late arrival
# is about 597 ps of that (657.5 ps late was 615.9). A driver is left as it is where a register
# of its own has less than 5 ps of hold slack on what it launches, since the earlier edge takes
# it. The setup that the earlier capture takes is left to the swap stage that follows, which
# repairs the data paths. Every slack is read before the first swap.
set late_limit 637
set slack_margin 5
set leaf_gain 5
set before [latest_arrival]
set far_drivers {}
set drivers {}
set driver_cells {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6 || $arrival < $late_limit} {
    continue
  }
  set driver [clock_driver $pin]
  dict set driver_cells [get_full_name $driver] $driver
  dict lappend drivers [get_full_name $driver] [get_cells -of_objects $pin]
  if {$arrival > $late_limit + $leaf_gain} {
    dict set far_drivers [get_full_name $driver] $driver
  }
}
set fast_cells {}
dict for {name registers} $drivers {
  set worst 1e6
  foreach register $registers {
    foreach output [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $output slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < $slack_margin} {
    puts [format "clockvt: %s kept, %d late registers with %.1f ps of hold slack" $name \
      [llength $registers] $worst]
    continue
  }
  lappend fast_cells [dict get $driver_cells $name]
}

# ONE LEVEL UP
# A leaf swap takes about 10 ps off, so a register more than 5 ps past the limit can stay past it,
# as can one whose driver is fast already. In top-11 three registers stayed at 642.9 ps late after
# the swaps (653.2 ps before), 603.0 ps flat. For such registers the driver above the leaf driver
# takes the fast flavour as well, under the same hold rule for every register below it. A driver
# with more than 200 registers below it is passed over, since it sits in the trunk and would move
# much of the tree.
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set upper {}
dict for {name cell} $driver_cells {
  if {[fast_flavour [get_property $cell ref_name]] ne "" && ![dict exists $far_drivers $name]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "name==CLK"]
  if {![llength $input]} {
    set input [get_pins -of_objects $cell -filter "name==A"]
  }
  if {![llength $input]} {
    continue
  }
  set above [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
  if {[llength $above] == 1} {
    set above_cell [get_cells -of_objects $above]
    dict set upper [get_full_name $above_cell] $above_cell
  }
}
dict for {name cell} $upper {
  if {[fast_flavour [get_property $cell ref_name]] eq ""} {
    continue
  }
  set registers {}
  set pending [list $cell]
  while {[llength $pending] && [llength $registers] <= 200} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects \
        [get_pins -of_objects $current -filter "direction==output"]] -filter "direction==input"] {
      set load_cell [get_cells -of_objects $load]
      if {[dict exists $register_pins [get_full_name $load]]} {
        lappend registers $load_cell
      } elseif {[regexp {^(BUF|INV|ICG|HB)} [get_property $load_cell ref_name]]} {
        lappend pending $load_cell
      }
    }
  }
  if {[llength $registers] > 200} {
    puts "clockvt: $name passed over, more than 200 registers below it"
    continue
  }
  set worst 1e6
  foreach register $registers {
    foreach output [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $output slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < $slack_margin} {
    puts [format "clockvt: %s kept, %d registers below with %.1f ps of hold slack" $name \
      [llength $registers] $worst]
    continue
  }
  puts "clockvt: $name one level up, [llength $registers] registers below"
  lappend fast_cells $cell
}

# LAUNCH REGISTERS
# The swap stage finds each cell of a near-failing path by its plain name, and the database keeps
# a register named with a bus index with its brackets escaped, so such a register is passed over.
# In ms-10 a gate enable launched by u_traj.request_epoch[61] kept -0.7 ps through it, with every
# other cell of its path fast already. The register that launches a path within 3 ps of failing
# setup takes the fast flavour here, where it has 10 ps of hold slack on what it launches.
set launch_margin 3
set hold_margin 10
set starts {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $launch_margin] {
  lappend starts [get_property $path_end startpoint]
}
set seen {}
foreach pin $starts {
  if {[string first / [get_full_name $pin]] < 0 || [dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set register [get_cells -of_objects $pin]
  set worst 1e6
  foreach output [get_pins -of_objects $register -filter "direction==output"] {
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $hold_margin} {
    puts [format "clockvt: %s kept, %.1f ps of hold slack" [get_full_name $register] $worst]
    continue
  }
  lappend fast_cells $register
}

# COMMON ROOT
# The buffers from the clk pin to the first branch delay every register of both levels alike,
# so their fast flavour moves the insertion delay and nothing else.
set net [get_nets clk]
while {1} {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] != 1} {
    break
  }
  set cell [get_cells -of_objects $loads]
  if {![string match BUF* [get_property $cell ref_name]]} {
    break
  }
  swap_fast $cell
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

set swapped 0
foreach name $fast_cells {
  incr swapped [swap_fast $name]
}
puts [format "clockvt: %d cells, %d swapped, latest register %.1f ps before, %.1f ps after" \
  [llength $fast_cells] $swapped $before [latest_arrival]]

# A session with both corners times the swapped cells with the other corner's tables, so the
# swap stage, which reads the database afresh, gives the slack after the swaps.
set list [open $build/reports/clockvt_swaps.txt w]
puts $list [join $swap_list "\n"]
close $list
