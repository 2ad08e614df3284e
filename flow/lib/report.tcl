proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc area_summary {} {
  set block [ord::get_db_block]
  set macros 0.0
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
      incr count
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set lines {}
  lappend lines [format "die_um             %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  lappend lines [format "core_area_um2      %.1f" $core_area]
  lappend lines [format "macro_area_um2     %.1f" $macros]
  lappend lines [format "cells              %d" $count]
  lappend lines [format "cell_area_um2      %.1f" $cells]
  lappend lines [format "utilization_pct    %.1f" [expr {100.0 * ($cells + $macros) / $core_area}]]
  return $lines
}

proc write_summary {file lines} {
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
}

proc report_floorplan {file} {
  write_summary $file [area_summary]
}

proc timing_summary {} {
  set lines [area_summary]
  lappend lines [format "setup_wns_ps       %.1f" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
  lappend lines [format "setup_tns_ps       %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend lines [format "setup_slack_ps     %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  lappend lines [format "hold_slack_ps      %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  lappend lines [format "hold_tns_ps        %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  lappend lines [format "max_slew_viol      %d" [sta::max_slew_violation_count]]
  lappend lines [format "max_cap_viol       %d" [sta::max_capacitance_violation_count]]
  return $lines
}

proc report_paths {file} {
  sta::redirect_file_begin $file
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}

proc report_placement {folder} {
  set lines [timing_summary]
  report_paths $folder/place_paths.rpt

  # Overflow estimate
  file delete -force $folder/congestion.rpt
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $folder/congestion.rpt
  set markers 0
  if {[file exists $folder/congestion.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $folder/congestion.rpt]]
  }
  lappend lines [format "congested_edges    %d" $markers]
  write_summary $folder/place.rpt $lines
}

# Latency and skew are read at the clock pins of the flops, so macros and the tree's own cells
# stay out of the figures.
proc clock_arrivals {} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![string match {*DF*} [get_property $inst ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list $low $high [expr {$count ? $sum / $count : 0.0}]]
}

proc report_clock_tree {folder} {
  set lines [timing_summary]
  lassign [clock_arrivals] low high mean
  lappend lines [format "clock_latency_min_ps %.1f" $low]
  lappend lines [format "clock_latency_max_ps %.1f" $high]
  lappend lines [format "clock_latency_mean_ps %.1f" $mean]
  lappend lines [format "clock_skew_ps      %.1f" [expr {$high - $low}]]
  report_paths $folder/cts_paths.rpt
  sta::redirect_file_begin $folder/cts_skew.rpt
  report_clock_skew
  report_clock_latency
  sta::redirect_file_end
  write_summary $folder/cts.rpt $lines
}
