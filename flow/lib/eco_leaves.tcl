set stage_input build/$::env(BLOCK)/eco2.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set db_block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/leaves.spef
foreach each $corners {
  read_spef -corner [string tolower $each] $build/leaves.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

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

# LEAF COPIES ON LONG INPUT WIRES
# The ECO's slew step puts a copy of a leaf beside its pins and drives it from the leaf's own
# input net. A copy far from that net's driver gets a long input wire with a slow edge: in ms-10
# one copy 110 um east of its driver saw 159 ps of slew at SS and put two stream input registers
# 52 ps after the port registers' mean at SS and 55 ps at FF (so-top-21, at most 50). Such a
# copy moves halfway towards the driver, so that the long wire is split between its input and
# its output. The tree's own leaves on slow input wires are left alone, since the tree balanced
# their delay.
set slew_limit 100
set moved {}
foreach inst [$db_block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {_copy[0-9]+$} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/A] slew_max]
  if {![string is double -strict $slew] || $slew < $slew_limit} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend moved [list $inst [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
  puts [format "leaves: %s input slew %.0f ps, output at %.1f ps, %.1f um from %s" [$inst getName] \
    $slew $arrival [expr {hypot($x - $driver_x, $y - $driver_y) / 1000.0}] [$driver getName]]
}
if {[llength $moved] == 0} {
  puts "leaves: no leaf copy has an input edge slower than $slew_limit ps"
}

# The global router follows every change from here on.
remove_fillers
set top_layer [[[ord::get_db_tech] findRoutingLayer [$db_block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
array set master_before {}
foreach inst [$db_block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# SLEW AND HOLD
# Each new route moves slew and hold a little. A scan enable net read 313.3 ps of slew at SS in
# so-top-21 and 327.5 ps after this stage's first route (at most 320), and hold at FF was
# 0.06 ps in so-top-21. Slew is therefore repaired to a 10% margin here and hold to 10 ps, on
# the second round's routes and as that round repairs them.
set scan_ports [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $scan_ports
repair_design -slew_margin 10
set_case_analysis 0 $scan_ports
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {veh_valid veh_data* eph_valid eph_data* res_ready}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5
unset_case_analysis [get_ports scan_in*]
read_sdc constraints/$block.shift.sdc
unset_case_analysis [get_ports scan_mode]
# Flat timing put a scan input of a partition 14.7 ps closer to hold than the partition's timing
# view (scan_in[13] into u_part3: +10.5 ps here, -4.2 ps flat at FF in top-11), so the checks at
# the partitions take 20 ps more in this repair. The SDC that sign-off reads is not changed.
set_clock_uncertainty -hold 30 [get_pins u_part*/clk]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 5

# SURPLUS HOLD BUFFERS
# The ECO rounds repair hold after their slew repair has split long nets, and those new nets have
# no parasitics until they are routed, so their paths look too fast. In top-17 the second round
# put three hold buffers on veh_valid, whose routed paths then kept 193 ps of hold slack and
# missed setup by 114.8 ps. A hold buffer on a path that misses setup is taken out here while the
# hold slack at its output, in both modes as repaired above, stays 20 ps above its delay. The
# shift slack is read once, and every earlier removal is charged against it.
set hold_margin 20
set shift_slack {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict set shift_slack $name [get_property [get_pins $name/Y] slack_min]
  }
}
read_sdc constraints/$block.func.sdc
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {veh_valid veh_data* eph_valid eph_data* res_ready}]
set surplus {}
dict for {name slack} $shift_slack {
  if {[get_property [get_pins $name/Y] slack_max] < 0} {
    lappend surplus $name
  }
}

proc buffer_delay {name} {
  set delay 0
  foreach edge {rise fall} {
    set arrival_in [get_property [get_pins $name/A] arrival_min_$edge]
    set arrival_out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $arrival_out - $arrival_in)}]
  }
  return $delay
}

set removed_delay 0
set removed {}
foreach name [lsort -command {apply {{a b} {
  expr {[get_property [get_pins $a/Y] slack_max] < [get_property [get_pins $b/Y] slack_max] ? -1 : 1}
}}} $surplus] {
  set output [get_pins $name/Y]
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  set delay [buffer_delay $name]
  if {$setup >= 0 || $hold - $delay < $hold_margin \
      || [dict get $shift_slack $name] - $removed_delay - $delay < $hold_margin} {
    continue
  }
  set inst [$db_block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    continue
  }
  foreach pin [$output_net getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  set removed_delay [expr {$removed_delay + $delay}]
  lappend removed $name
  puts [format "leaves: %s taken out, setup %.1f ps, hold %.1f ps, delay %.1f ps" $name $setup $hold $delay]
}
puts "leaves: [llength $removed] of [llength $surplus] hold buffers on failing setup paths taken out"
read_sdc constraints/$block.func.sdc

# PLACEMENT
# Only the new, resized and moved cells move.
set locked {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach move $moved {
  lassign $move inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# With the other wires kept, the detailed router routed every net again over its own wires and
# reached 769,882 violations at 30% of its first pass (ms-10), as in the ECO rounds. Every signal
# wire is therefore taken out, and the block is routed again on the guides.
set changed {}
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend changed $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "leaves: [llength $changed] nets changed, every signal net routed again: $changed"
global_route -end_incremental
source flow/$block/trunk_guides.tcl
raise_trunk_guides
global_connect
detailed_route -output_drc $build/reports/leaves_drc.rpt -drc_report_iter_step 5 -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/leaves.odb
