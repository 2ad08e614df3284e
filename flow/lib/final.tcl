set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set stage_input build/$::env(BLOCK)/$final_source.odb
source flow/lib/read.tcl
source $platform/setRC.tcl

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTED TIMING
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_[string tolower $corner].spef
read_spef $build/final_[string tolower $corner].spef
source flow/lib/report.tcl
set lines [timing_summary]
lassign [clock_arrivals] low high
lappend lines [format "clock_latency_min_ps %.1f" $low]
lappend lines [format "clock_latency_max_ps %.1f" $high]
lappend lines [format "clock_skew_ps      %.1f" [expr {$high - $low}]]
report_paths $build/reports/final_paths_[string tolower $corner].rpt
write_summary $build/reports/final_[string tolower $corner].rpt $lines
