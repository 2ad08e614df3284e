# SCAN-ENABLE FAN-OUT
# Once routed, one BUFx24 with 72 SE pins gave 20 ps at its output and 0.330 ns at its far pins
# at FF, while global-route parasitics showed no miss (so-part-8). The slew builds up in the
# resistance of a long net with many pins, and halving a net's pins quarters its delay, so every
# net with more than 36 SE pins is split into groups of nearby pins behind buffers of their own.
set scan_enable_group 36
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Halves a list of {x y pin} along its wider side until each part fits in one group.
proc scan_enable_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_enable_groups [lrange $sorted $half end] $size]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr count
    }
  }
  if {$count <= $scan_enable_group} {
    continue
  }

  # Pins are taken from the timer, since database names carry escaped brackets.
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  if {[llength $pins] <= $scan_enable_group} {
    continue
  }

  incr split_nets
  foreach group [scan_enable_groups $pins $scan_enable_group] {
    set xs [lmap pin $group {lindex $pin 0}]
    set ys [lmap pin $group {lindex $pin 1}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set loads [lmap pin $group {lindex $pin 2}]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name scan_enable_split -net_name scan_enable_split
    incr split_buffers
  }
}
puts "scan_enable_split: $split_nets nets split behind $split_buffers buffers"
