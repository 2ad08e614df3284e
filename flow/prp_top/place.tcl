# RESULT PORT REGISTERS
# The registers that drive res_* or take res_ready are put beside their pins in the east column
# below the atmosphere SRAMs and held there through global placement. Left free, global placement
# once put the merge's result entries over partition 3 in the north strip, 80 um from their pins,
# and the result outputs missed by 272.7 ps at placement (grt-top-7). A placement region for them
# made global placement diverge (GPL-0307).
set result_registers [get_cells -quiet [lsort -unique [concat \
  [get_fanin -to [get_ports -filter "direction == output" res_*] -startpoints_only -only_cells -flat] \
  [get_fanout -from [get_ports -filter "direction == input" res_*] -endpoints_only -only_cells -flat]]]]

# Each register goes to the mean height of the result pins that it drives or is driven from.
set block_db [ord::get_db_block]
set targets {}
foreach cell $result_registers {
  set ends [concat \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
  set heights {}
  foreach end $ends {
    if {![$end is_top_level_port]} continue
    set box [[$block_db findBTerm [get_full_name $end]] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $heights]} continue
  lappend targets [list [sta::sta_to_db_inst $cell] [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
}

# The column starts 4 um inside the east edge, which leaves room for the port buffers, and
# registers fill each row westward, one site apart, avoiding taps and macros.
set core [$block_db getCoreArea]
set start_x [expr {[$core xMax] - [ord::microns_to_dbu 4.0]}]
set obstacles {}
foreach inst [$block_db getInsts] {
  if {[$inst isFixed]} {
    lappend obstacles [$inst getBBox]
  }
}
proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}
array set next_x {}
set held_cells {}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target inst want_y
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach row [lsort -command {apply {{a b} {
      upvar want_y want_y
      expr {abs([[$a getBBox] yMin] - $want_y) - abs([[$b getBBox] yMin] - $want_y)}}}} [$block_db getRows]] {
    set box [$row getBBox]
    if {[$box xMax] < $start_x} continue
    set site [[$row getSite] getWidth]
    set key [$box yMin]
    set x [expr {[info exists next_x($key)] ? $next_x($key) : $start_x - $width}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {$x > $start_x - [ord::microns_to_dbu 30.0] && [overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax] $obstacles]} {
      incr x -$site
    }
    if {$x <= $start_x - [ord::microns_to_dbu 30.0]} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set next_x($key) [expr {$x - $width - $site}]
    lappend held_cells $inst
    set placed 1
    break
  }
  if {!$placed} {
    error "no site for result register [$inst getName]"
  }
}
puts "result registers held by their pins: [llength $held_cells] of [llength $result_registers]"
