set swap_source [expr {[info exists ::env(SWAP_SOURCE)] ? $::env(SWAP_SOURCE) : "route"}]
set swap_output [expr {$swap_source eq "route" ? "eco" : "swap"}]
set stage_input build/$::env(BLOCK)/$swap_source.odb
source flow/lib/read.tcl
source $platform/setRC.tcl
source flow/$block/clock.tcl
set db_block [ord::get_db_block]

# The partition's detailed route grew past 30 GB when its changed nets were routed again
# (eco-part-4), so its ECO changes threshold flavours only. The three flavours of a cell share
# its footprint and pins, and every wire stays as it is. The top takes the same step after its
# second ECO round, whose new routes move single paths by up to 25 ps.

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$swap_output.spef
foreach each $corners {
  read_spef -corner [string tolower $each] $build/$swap_output.spef
}

# The SDC takes the register nearest the mean clock arrival as the ports' reference, so it is read
# once the parasitics are in, as sign-off reads it. Read before them, the choice followed the
# database without wires, and ms-2's final timing took another register than its ECO had and
# read an output path at -12.1 ps that the ECO never saw.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/lib/report.tcl
write_summary $build/reports/${swap_output}_before.rpt [timing_summary]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# Cells of the clock tree are left out, so that the latency stays as it was balanced.
proc in_clock_tree {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Instances are found through the database pins of the timer's pins. A name taken from a pin's
# full name lacks the escapes that the database keeps for a bus index, so registers such as
# bist_fail[3] were never found and kept their flavour (a -4.3 ps output path of part-12).
proc path_cells {path_end {registers 0}} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[in_clock_tree $inst] || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    if {![is_register $inst] || ($registers && [[$inst getMaster] isSequential])} {
      lappend cells $inst
    }
  }
  return $cells
}

# SETUP, HOLD AND SLEW
# Every change is chosen on the timing of the routed database and made at the end. A slack
# query frees the paths that find_timing_paths returned, and reading them afterwards stopped
# OpenSTA, so each list of paths is read out before any query.
set changes {}

# Cells of the paths within 5 ps of failing setup take the fastest flavour, their registers too.
set corner_setup [lindex [string tolower $corners] 0]
foreach path_end [find_timing_paths -path_delay max -corner $corner_setup -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 5] {
  foreach inst [path_cells $path_end 1] {
    dict set changes [$inst getName] SL
  }
}

# At the fast corner, the last cell ahead of a failing hold endpoint with 50 ps of setup slack
# at the slow corner takes the slowest flavour. Cells that have it already are passed over,
# since the hold buffers at the end of most such paths are RVT (so-part-6 kept a 0.8 ps miss).
set corner_hold [lindex [string tolower $corners] end]
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -corner $corner_hold -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 5] {
  lappend hold_paths [path_cells $path_end]
}
foreach cells $hold_paths {
  foreach inst [lreverse $cells] {
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      }
    }
    if {[string match *_R [[$inst getMaster] getName]]} {
      continue
    }
    if {$output ne "" && [get_property $output slack_max] > 50} {
      dict set changes [$inst getName] R
      break
    }
  }
}

# A driver whose pins come within 10% of the 320 ps limit at the slow corner takes the fastest
# flavour. A clock pin over 65 ps at the slow corner, about 60 ps at the typical one that
# sign-off allows, gets the same for its leaf buffer.
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  set limit [expr {[string match */CLK [get_full_name $pin]] ? 65 : 288}]
  if {$slew < $limit} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL" && $iterm ne "" && ![is_register [$iterm getInst]]} {
      dict set changes [[$iterm getInst] getName] SL
    }
  }
}

# The swaps are written out and made by eco_apply.tcl on the routed database itself, because a
# database written after extraction streamed without the router's patches (eco-part-5).
set list [open $build/reports/${swap_output}_swaps.txt w]
dict for {name suffix} $changes {
  set master [[[$db_block findInst $name] getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base current] && $current ne $suffix} {
    puts $list "$name $base$suffix"
  }
}
close $list
