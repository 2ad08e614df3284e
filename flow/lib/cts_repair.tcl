set stage_input build/$::env(BLOCK)/clock_tree.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# PORT BUDGETS
# The SDC picks the register nearest the mean clock arrival as the ports' reference, so it is read
# only once the wires have parasitics. Read before them, it picked a register far ahead of the
# mean, and hold repair put 17 buffers on each vehicle input, which then missed setup by 415 ps
# against the right reference (cts-top-14). The second estimate gives the clock nets their layer.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$block.func.sdc
foreach reference [array names ::clock_arrival::chosen] {
  puts "cts_repair: port reference $reference"
}
estimate_parasitics -placement

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Hold is repaired against both corners, the chain links included. The 10 ps margin covers the
# difference between placement parasitics and extraction and the few picoseconds that hold
# loses in flat timing. A 15 ps margin put 6,962 hold buffers in (cts-part-3).
estimate_parasitics -placement
# The scan controls are released for this repair only, since under case analysis the slew on
# the scan-enable tree goes unseen (65 pins over the limit in route-part-1b).
set scan_ports [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $scan_ports
repair_design
set_case_analysis 0 $scan_ports
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_pin_swap -skip_buffer_removal

# SCAN INPUT HOLD
# The functional mode holds the scan inputs by case analysis, so hold repair never sees them,
# and sign-off found them 17 ps short in shift (so-part-1). Two buffers behind each input give
# about 30 ps at SS and 20 ps at FF, against a shift budget of several nanoseconds.
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  regsub -all {\W} $name _ name
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  foreach step {1 2} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -buffer_name ${name}_hold$step -net_name ${name}_hold${step}_net
  }
}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30

# SHIFT HOLD
# In shift a chain input meets its first register with no delay, while that register's clock
# comes through the whole tree, and the functional mode holds the inputs by case analysis. The
# top's scan_in[17] missed hold by 759.7 ps in shift (so-top-1), so hold is repaired once more
# with the shift constraints, and the functional ones are read back after. scan_mode is left
# free for this repair, because the timer passes no clock through a gate whose test pin is held
# at 1, and the registers behind the gates, the partitions' included, went untimed (cts-top-25
# found 1 endpoint in shift).
unset_case_analysis [get_ports scan_in*]
read_sdc constraints/$block.shift.sdc
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement

# CHANNEL DETOURS
# The repair buffers are legalized first, since until then some stand over a partition.
detailed_placement
if {[file exists flow/$block/channels.tcl]} {
  source flow/$block/channels.tcl
  if {[route_through_channels {SIGNAL CLOCK}] > 0} {
    detailed_placement
  }
}
check_placement -verbose

# SUPPLIES
global_connect

write_db $build/cts.odb
source flow/lib/report.tcl
report_clock_tree $build/reports
