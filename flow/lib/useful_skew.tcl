set skew_margin 10 ;# ps of slack kept on the other side
set skew_window 40 ;# ps around the port registers' mean
set skew_step 25 ;# ps for one BUFx4 at SS

# The database keeps instance names with their brackets escaped, as the netlist wrote them, and
# the timer reports them plain. An escaped name also serves as the timer's pattern.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc skew_register {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    return ""
  }
  if {![string match {*DF*} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Worst slack of the paths through the named pins of a register, or through its outputs.
proc skew_slack {inst names property} {
  set worst 1e6
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {!([$mterm getName] in $names || ($names eq "out" && [$term isOutputSignal]))} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[$mterm getName]"] $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold slack of the paths that a register launches, leaving out scan inputs, whose misses a hold
# buffer mends without touching a functional path.
proc launch_hold_slack {inst} {
  set worst 1e6
  foreach path [find_timing_paths -from [get_pins "[$inst getName]/CLK"] -path_delay min \
      -group_path_count 100 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Nets ahead of a register's leaf, each with the arrival at its driver: the leaf buffer's input
# and on through buffers that drive only the next one.
proc skew_upstream {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[llength $nets] > 0 && [load_count $net] != 1} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set source ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set source "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
    if {$source eq ""} {
      break
    }
    lappend nets [list $net [get_property [get_pins $source] arrival_max_rise]]
  }
  return $nets
}

proc failing_paths {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0] {
    lappend found [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output, found from their paths. A path
# list is read before the next search, which frees it.
proc path_registers {paths} {
  set names {}
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [lindex [split [get_full_name $pin] /] 0]
      set inst [skew_register $name]
      if {$inst ne ""} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

set port_registers {}
foreach name [concat \
    [path_registers [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 20000 -endpoint_path_count 1]] \
    [path_registers [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
      -endpoint_path_count 20 -unique_paths_to_endpoint]]] {
  dict set port_registers $name 1
}

# CLOCK ENVELOPE
# Capture delays stop at the latest arrival of the top's registers on clk before the step, and
# launch moves at the earliest, so that the flat insertion delay and skew stay where the tree left
# them. Without this bound the step took them from 618.1 to 678.4 ps and from 104.7 to 164.9 ps
# at SS (so-top-8). The registers on ring_clk are left out.
set envelope {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend envelope $arrival
    }
  }
}
set skew_earliest [tcl::mathfunc::min {*}$envelope]
set skew_latest [tcl::mathfunc::max {*}$envelope]
puts [format "skew: %d registers on clk from %.0f to %.0f ps before the step" \
  [llength $envelope] $skew_earliest $skew_latest]

set port_arrivals [lmap name [dict keys $port_registers] {skew_arrival [$db_block findInst $name]}]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / double([llength $port_arrivals])}]
puts [format "skew: %d port registers at %.0f ps on average" [llength $port_arrivals] $port_mean]

set moved 0
set delayed 0
set launched {}

# PORT REGISTER WINDOW
# A port register later than the window moves onto the first net ahead of its leaf that brings it
# inside, as far as its hold and setup slack allow. Two stream input registers in the sequencer,
# on a branch that the tree balanced later than the east column's, were 66 ps after the port
# registers' mean (so-top-10).
foreach name [dict keys $port_registers] {
  set inst [$db_block findInst $name]
  set arrival [skew_arrival $inst]
  set excess [expr {$arrival - $port_mean - $skew_window}]
  if {$excess <= 0} {
    continue
  }
  set room [expr {min([launch_hold_slack $inst], [skew_slack $inst D slack_max]) - $skew_margin}]
  set room [expr {min($room, $arrival - $skew_earliest)}]
  foreach candidate [skew_upstream $inst] {
    lassign $candidate net source_arrival
    set gain [expr {$arrival - $source_arrival - 5}]
    if {$gain > $room} {
      break
    }
    if {$gain >= $excess} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      dict set launched $name 1
      incr moved
      puts [format "skew: port register %s moves %.0f ps earlier onto %s (%.0f ps after the mean)" \
        $name $gain [$net getName] [expr {$arrival - $port_mean}]]
      break
    }
  }
}

# Three rounds, since a failing endpoint shows only its worst path, and the next one launches
# from another register once that one has moved. A register moves once.
for {set round 0} {$round < 3} {incr round} {
  # EARLIER LAUNCH
  set launches {}
  foreach path [failing_paths] {
    lassign $path start end slack
    set inst [skew_register [lindex [split $start /] 0]]
    if {$inst eq "" || [dict exists $launched [$inst getName]]} {
      continue
    }
    if {![dict exists $launches [$inst getName]] || [dict get $launches [$inst getName]] > $slack} {
      dict set launches [$inst getName] $slack
    }
  }
  dict for {name slack} $launches {
    set inst [$db_block findInst $name]
    set arrival [skew_arrival $inst]
    set room [expr {min([launch_hold_slack $inst], [skew_slack $inst D slack_max]) - $skew_margin}]
    set room [expr {min($room, $arrival - $skew_earliest)}]
    if {[dict exists $port_registers $name]} {
      set room [expr {min($room, $arrival - $port_mean + $skew_window)}]
    }
    set target ""
    foreach candidate [skew_upstream $inst] {
      lassign $candidate net source_arrival
      set gain [expr {$arrival - $source_arrival - 5}]
      if {$gain > $room} {
        break
      }
      set target $net
      set target_gain $gain
      if {$gain >= -$slack + $skew_margin} {
        break
      }
    }
    if {$target eq "" || $target_gain < 10} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $target
    dict set launched $name 1
    incr moved
    puts [format "skew: %s launches %.0f ps earlier from %s (slack %.0f ps, room %.0f ps)" \
      $name $target_gain [$target getName] $slack $room]
  }

  # LATER CAPTURE
  set capture_counts {}
  set capture_pins {}
  foreach path [failing_paths] {
    lassign $path start end slack
    set inst [skew_register [lindex [split $end /] 0]]
    if {$inst eq ""} {
      continue
    }
    set room [expr {min([skew_slack $inst D slack_min], [skew_slack $inst out slack_max]) - $skew_margin}]
    set room [expr {min($room, $skew_latest - [skew_arrival $inst])}]
    if {[dict exists $port_registers [$inst getName]]} {
      set room [expr {min($room, $port_mean + $skew_window - [skew_arrival $inst])}]
    }
    set count [expr {min(int(ceil(-$slack / double($skew_step))), int(floor($room / double($skew_step))))}]
    if {$count < 1} {
      continue
    }
    set net [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $capture_counts $net] || [dict get $capture_counts $net] > $count} {
      dict set capture_counts $net $count
    }
    dict lappend capture_pins $net "[$inst getName]/CLK"
  }
  dict for {net count} $capture_counts {
    set pins [lmap name [lsort -unique [dict get $capture_pins $net]] {get_pins $name}]
    for {set each 0} {$each < $count} {incr each} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name skew
    }
    incr delayed [llength $pins]
    puts [format "skew: %d registers on %s capture %d buffers later" [llength $pins] $net $count]
  }
}
puts "skew: $moved registers launch earlier, $delayed capture later"
