# OUTLINE
# The die follows the partition's abstract. The margins hold the top's logic: a west column for
# the ring, resets and clock root, channels between the partitions, a south channel for the clock
# trunks and scan routes, a north strip for the bus pipelines, and an east column for the
# trajectory and atmosphere units and the merge.
set parts [macros_of prp_part]
expect_macros $parts 4 "partitions"
set part_master [[lindex $parts 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set west_column 12.096
set channel 4.32
set east_column 50.112
set south_channel 8.1
set north_strip 25.38
set width [expr {$west_column + 4 * $part_width + 3 * $channel + $east_column}]
set height [expr {$south_channel + $part_height + $north_strip}]
set inset 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
for {set index 0} {$index < 4} {incr index} {
  set part [macros_of prp_part u_part$index]
  expect_macros $part 1 "u_part$index"
  place_ram $part [expr {$west_column + $index * ($part_width + $channel)}] $south_channel R0
}

# EAST COLUMN SRAMS
# The trajectory SRAM stands at the east edge just below the north strip, so that the strip runs
# the full width above it. Flush with the northeast corner, its 515 west-facing pins, the vehicle
# inputs and their registers shared a 16 um pocket beside partition 3, where global routing
# overflowed by about 6,000 (grt-top-3). The atmosphere SRAMs stand side by side below it and
# leave the lower east edge to the result pins. The 14 um channel between them takes the outer
# one's pins. The 10.8 um gap under the trajectory SRAM gives full rows across the column, since
# a row squeezed between two halos there had no strap.
set traj [macros_of fakeram7_64x256]
set atmos [macros_of fakeram7_256x32]
expect_macros $traj 1 "trajectory SRAM"
expect_macros $atmos 2 "atmosphere SRAMs"
set east [expr {$width - $inset}]
set traj_y [expr {$height - $north_strip - 46.8}]
place_ram $traj [expr {$east - 33.25}] $traj_y R0
set atmos_y [expr {$traj_y - 10.8 - 42.0}]
place_ram [lindex $atmos 0] [expr {$east - 8.36}] $atmos_y R0
place_ram [lindex $atmos 1] [expr {$east - 2 * 8.36 - 14.0}] $atmos_y R0

# PINS
place_pin -pin_name clk -layer M4 -location [list 0 4.0] -pin_size {0.4 0.024} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {veh_* eph_*}] \
  -region top:[expr {$width - $east_column}]-$width
set_io_pin_constraint -pin_names [port_names res_*] -region right:0-[expr {$atmos_y - 4.0}]
set_io_pin_constraint -pin_names [port_names {ring_* scan_* rst_n}] -region left:*

# At two tracks apart the 196 stream pins took 19 um of the column's 50, and the global route
# overflowed beside them at the north edge. Four tracks spread them over 38 um.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
