set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set stage_input build/$::env(BLOCK)/$final_source.odb
source flow/lib/read.tcl
source $platform/setRC.tcl

# SRAM SUPPLY VIAS
# pdngen fills each SRAM supply pin with two rows of V4 cuts, and the M4 of that via is then the
# pin's 96 nm, an even multiple of the 24 nm minimum, which the deck's M4.W.3 forbids (3,332
# markers over the partitions' SRAMs in so-top-3d). The SRAMs have no layout of their own, so
# the via is the only M4 there. Each such via keeps one row of cuts inside 72 nm of M4.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
    + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $m4_width) != 0} {
    continue
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {(3 * $m4_width - [$params getYCutSize]) / 2}]
  $via setViaParams $params
  puts "final: [$via getName] rebuilt with one row of cuts in [expr {3 * $m4_width}] nm of M4"
}

# NET NAMES
# Hold repair can give a buffer and its output net the same name (scan_in_0__hold110874 in
# route-part-2), which a Verilog reader rejects. Such a net takes a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_[string tolower $corner].spef
read_spef $build/final_[string tolower $corner].spef
# The SDC follows the parasitics, as in the ECO stage, for its port reference.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/lib/report.tcl
set lines [timing_summary]
lassign [clock_arrivals] low high mean
lappend lines [format "clock_latency_min_ps %.1f" $low]
lappend lines [format "clock_latency_max_ps %.1f" $high]
lappend lines [format "clock_latency_mean_ps %.1f" $mean]

# The SDC drives the clock port with a BUFx4 too, which is about 28 ps of the partition's
# latency at SS. The parent counts its own driver into the pin's arrival, so it takes the
# partition's latency from the first load of the clock port's net.
set first_load 1e9
foreach pin [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![$pin isOutputSignal]} {
    set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
    set first_load [expr {min($first_load, $arrival)}]
  }
}
lappend lines [format "clock_port_load_ps %.1f" $first_load]
lappend lines [format "clock_skew_ps      %.1f" [expr {$high - $low}]]
report_paths $build/reports/final_paths_[string tolower $corner].rpt
write_summary $build/reports/final_[string tolower $corner].rpt $lines
