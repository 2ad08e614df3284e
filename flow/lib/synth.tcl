yosys -import

set block $::env(BLOCK)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$block"}]
set hierarchical [expr {[info exists ::env(HIER)] && $::env(HIER)}]
set synth_args {}
set prefix_adder kogge-stone
source flow/$block/setup.tcl

# LIBRARIES
# ABC reads no compressed Liberty, so each run keeps plain copies of the slow corner.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dir $out_dir/lib
file mkdir $lib_dir

set cell_libs {}
foreach vt $vt_order {
  foreach pattern [list AO_${vt}_SS_*.lib.gz INVBUF_${vt}_SS_*.lib.gz OA_${vt}_SS_*.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_*.lib] {
    set source [glob $kit_libs/asap7sc7p5t_$pattern]
    set target $lib_dir/[string map {.gz {}} [file tail $source]]
    if {[file extension $source] eq ".gz"} {
      exec gunzip -c $source > $target
    } else {
      file copy -force $source $target
    }
    lappend cell_libs $target
  }
}

set flop_lib [lsearch -inline $cell_libs *SEQ_[lindex $vt_order 0]_*]
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $vt_order 0]]

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the small xp cells crowd the rows.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib $cell_libs {
  read_liberty -lib $lib
}
# Slang elaborates every wrapper, so the top needs the partition's macros too.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty -lib $kit_libs/$macro.lib
}

set sources [list $rtl_dir/prp_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

set slang_args [list --top $design_top --ignore-assertions]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design_top

# Slang hands the genvars of a blackboxed module to its instances as parameters, which no
# view of the hardened block has, so they are removed.
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# Flops of the synchronizers stay plain flops through the scan swap. Slang flattens the
# design, so they are found by their source file.
setattr -set scan_exclude 1 t:*dff* a:src=*prp_sync2.sv* a:src=*prp_reset_sync.sv* %u %i

# The reset synchronizers share their clock and input, so opt_merge would fold the stream ports'
# copy into the core's and gate the ports from the west column again.
setattr -set keep 1 t:*dff* a:src=*prp_reset_sync.sv* %i

# COARSE
# Plain partial products go through maccmap into a carry-save tree of full adders. The
# Booth pass emits loose gates instead, which came out about 200 ps slower in a lane.
if {$hierarchical} {
  synth -top $design_top {*}$synth_args -run :fine
} else {
  synth -top $design_top -flatten {*}$synth_args -run :fine
}

# FINE
# Parallel-prefix carry logic for every final adder, of the block's choice.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/$prefix_adder.v
opt -fast
opt -purge

# CLOCK GATES
# The test pin is tied low here and moved to scan_mode by the scan swap. Registers that a block
# names load through a mux instead.
if {[info exists ungated_registers]} {
  set selection {}
  foreach name $ungated_registers {
    lappend selection w:$name
    if {[llength $selection] > 1} {
      lappend selection %u
    }
  }
  yosys dffunmap -ce-only {*}$selection %ci1
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# FLOPS
splitnets
yosys rename -wire t:*DFF*
set excluded [tee -q -s result.string select -list a:scan_exclude]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $channel "set_load 3.9"
close $channel

# ABC only maps here. Its restructuring passes (&dch, &syn2, &if -g) turn the prefix and
# carry-save trees back into long AO/OA chains at the slow corner, which cost a lane 600 ps.
# ABC sees the first threshold only, and the placement repair brings in SLVT where a path
# needs it, to keep the SLVT share low.
set abc_lib_args {}
foreach lib [lsearch -all -inline $cell_libs *_[lindex $vt_order 0]_*] {
  lappend abc_lib_args -liberty $lib
}
set abc_map "+&get -n;&st;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -D $clock_period -constr $constraints -script $abc_map {*}$abc_lib_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge

# REPORTS
if {$hierarchical} {
  tee -o $out_dir/synth_stat.txt stat -top $design_top {*}$lib_args
  exit
}
tee -o $out_dir/synth_check.txt check -mapped -assert
tee -o $out_dir/synth_area.txt stat {*}$lib_args

set channel [open $out_dir/sync_flops.txt w]
foreach name $excluded {
  puts $channel [regsub {^\\} [lindex [split $name /] end] {}]
}
close $channel

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
