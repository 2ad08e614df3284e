# OUTLINE
# The core is sized from the netlist for 53% once routed. The flops still count as the scan flops
# that replace them, and placement, the clock tree, hold repair and routing add about 9% in
# port, repair, clock and hold buffers (6% gave 54.5% after routing in route-part-1b). Taps
# take about 0.3% of the core. The aspect ratio stays at 129 / 88, so that four partitions in a
# row make a die about three times as wide as tall.
set utilization 0.53
set growth 1.09
set tap_share 0.003
set aspect [expr {129.0 / 88.0}]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / ($utilization - $tap_share)}]
set inset 0.54
set core_width [expr {sqrt($core_area / $aspect)}]
set sized_width [expr {0.432 * ceil(($core_width + 2 * $inset) / 0.432)}]
set sized_height [expr {1.08 * ceil(($core_area / ($sized_width - 2 * $inset) + 2 * $inset) / 1.08)}]

# The outline that this rule gave for the netlist of synth-2 is kept, since the top's die and the
# specification's area goal follow it. A later netlist may fill it to 1.5 points over 53%, and
# ms-9's first partition, sized afresh, broke the goal by 240 um2.
set width 140.832
set height 205.200
set filled [expr {($cell_area * $growth + $macro_area) / (($width - 2 * $inset) * ($height - 2 * $inset)) \
  + $tap_share}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, sized %.3f x %.3f um, kept %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $sized_width $sized_height $width $height [expr {100.0 * $filled}]]
if {$filled > $utilization + 0.015} {
  error [format "floorplan: the netlist fills the kept outline to %.1f%%" [expr {100.0 * $filled}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
source $platform/openRoad/make_tracks.tcl

# ORBIT AND CLOCK SRAMS
# X and Y stand at the west edge, mirrored so that their pins face the lanes. Z and the clock
# SRAM stand at the east edge unmirrored, where the pins already face west.
# The axis comes from the generate index of the orbit SRAM's wrapper (0 X, 1 Y, 2 Z).
set orbit_rams [macros_of fakeram_256x64]
expect_macros $orbit_rams 3 "orbit SRAMs"
foreach ram $orbit_rams {
  if {![regexp {g_orbit\W*([0-2])\W} [$ram getName] -> axis]} {
    error "floorplan: no axis in the name of [$ram getName]"
  }
  set orbit($axis) $ram
}
if {[array size orbit] != 3} {
  error "floorplan: the orbit SRAMs do not cover the three axes"
}
set ram_clock [macros_of fakeram7_128x64]
expect_macros $ram_clock 1 "clock SRAM"

set gap 4.0
set middle [expr {$height / 2}]
set west $inset
set east [expr {$width - $inset - 16.72}]
place_ram $orbit(0) $west [expr {$middle - $gap / 2 - 42.0}] MY
place_ram $orbit(1) $west [expr {$middle + $gap / 2}] MY
set east_bottom [expr {$middle - (42.0 + $gap + 21.6) / 2}]
place_ram $ram_clock $east $east_bottom R0
place_ram $orbit(2) $east [expr {$east_bottom + 21.6 + $gap}] R0

# PINS
# The buses and reset come from the top's north strip, clock and scan from its south channel.
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] 0] -pin_size {0.024 0.4} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {down_* up_* bist_* rst_n}] -region top:*
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region bottom:[expr {$width / 2 - 12}]-[expr {$width / 2 + 12}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
