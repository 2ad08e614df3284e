proc abort {message} {
  puts "check_clock_gates: ERROR $message"
  exit 2
}

# INPUTS
if {![info exists ::env(CHECK_DB)]} {
  abort "CHECK_DB is not set"
}
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 90.0}]
if {![string is double -strict $limit]} {
  abort "CHECK_LIMIT '$limit' is not a number"
}

# A partition's clock port is fed by its root gate at the top, which its own database cannot
# show. Ports named in CHECK_GATED_PORTS are taken as gated. The top's run then names the
# block in CHECK_GATED_BLOCKS, and fails unless every clock pin of that block is behind an ICG.
set gated_ports {}
if {[info exists ::env(CHECK_GATED_PORTS)]} {
  set gated_ports $::env(CHECK_GATED_PORTS)
}
set gated_blocks {}
if {[info exists ::env(CHECK_GATED_BLOCKS)]} {
  set gated_blocks $::env(CHECK_GATED_BLOCKS)
}

if {![file isfile $::env(CHECK_DB)]} {
  abort "database $::env(CHECK_DB) does not exist"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$::env(CHECK_DB) holds no block"
}
foreach port $gated_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    abort "CHECK_GATED_PORTS names $port, which is not a port of [$block getName]"
  }
}

# CLOCK PATH TRACE
# A net's source is the ICG or port that it comes from through buffers and inverters. Any
# other driver, a missing or second driver, or a loop stops the check.
set sources [dict create]

proc buffer_like {master} {
  return [regexp {^(BUFx|INVx|CKINVDCx|HB[0-9]xp)[0-9a-z]*_ASAP7_75t_(R|L|SL)$} $master]
}

proc clock_source {net} {
  global sources
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      error "clock path [join $path { <- }] ends on an unconnected pin"
    }
    set name [$net getName]
    if {[dict exists $sources $name]} {
      set found [dict get $sources $name]
      break
    }
    if {$name in $path} {
      error "clock path loops at net $name"
    }
    lappend path $name

    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend ports $bterm
      }
    }
    if {[llength $drivers] + [llength $ports] != 1} {
      error "clock net $name has [llength $drivers] cell drivers and [llength $ports] port drivers"
    }

    if {[llength $ports]} {
      set found [list port [[lindex $ports 0] getName]]
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICGx*_ASAP7_75t_* $master]} {
      set found [list gate [$inst getName]]
      break
    }
    if {![buffer_like $master]} {
      error "clock net $name is driven by [$inst getName] ($master), which is neither an ICG, a buffer nor an inverter"
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "buffer [$inst getName] ($master) has [llength $inputs] signal inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }

  foreach name $path {
    dict set sources $name $found
  }
  return $found
}

# FLOPS
# Synchronizer flops are counted like any other. Hardened blocks and SRAMs are left out, since
# a block's flops are counted in its own database.
set flops 0
set behind_icg 0
set behind_port 0
set ungated [dict create]
set latches 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[string match ICGx*_ASAP7_75t_* $master_name]} {
    continue
  }
  if {[regexp {^(DHL|DLL)x[0-9]+_ASAP7_75t_} $master_name]} {
    incr latches
    continue
  }
  set clock_pins {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins $term
    }
  }
  set is_flop [regexp {^(DFF|SDF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $master_name]
  if {!$is_flop} {
    if {[llength $clock_pins]} {
      abort "[$inst getName] ($master_name) has a clock pin but is not a known flop, latch or ICG"
    }
    continue
  }
  if {[llength $clock_pins] != 1} {
    abort "flop [$inst getName] ($master_name) has [llength $clock_pins] clock pins"
  }

  incr flops
  if {[catch {clock_source [[lindex $clock_pins 0] getNet]} source]} {
    abort "flop [$inst getName]: $source"
  }
  lassign $source kind name
  if {$kind eq "gate"} {
    incr behind_icg
  } elseif {$name in $gated_ports} {
    incr behind_port
  } else {
    dict incr ungated $name
  }
}

if {$flops == 0} {
  abort "[$block getName] has no flops"
}

# MACRO CLOCK PINS
# The clock pins of hardened blocks and SRAMs are traced too, so that the top shows whether
# each partition sits behind its root gate.
set macro_pins [dict create]
foreach inst $blocks {
  set master_name [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$term getNet] eq "NULL" || !([$mterm getSigType] eq "CLOCK" || [string match -nocase *clk [$mterm getName]])} {
      continue
    }
    if {[catch {clock_source [$term getNet]} source]} {
      abort "macro pin [$inst getName]/[$mterm getName]: $source"
    }
    if {![dict exists $macro_pins $master_name]} {
      dict set macro_pins $master_name {0 0}
    }
    lassign [dict get $macro_pins $master_name] total gated_pins
    incr total
    if {[lindex $source 0] eq "gate"} {
      incr gated_pins
    }
    dict set macro_pins $master_name [list $total $gated_pins]
  }
}

set ungated_block_pins 0
foreach name $gated_blocks {
  if {![dict exists $macro_pins $name]} {
    abort "CHECK_GATED_BLOCKS names $name, which has no clocked instance in [$block getName]"
  }
  lassign [dict get $macro_pins $name] total gated_pins
  incr ungated_block_pins [expr {$total - $gated_pins}]
}

# HARDENED BLOCKS
# A block's own run writes its counts to CHECK_COUNTS_OUT. The top's run reads them from the
# files in CHECK_BLOCK_COUNTS and adds them once for every instance, so that its verdict covers
# the whole design.
set gated [expr {$behind_icg + $behind_port}]
set share [expr {100.0 * $gated / $flops}]
if {[info exists ::env(CHECK_COUNTS_OUT)]} {
  set channel [open $::env(CHECK_COUNTS_OUT) w]
  puts $channel "[$block getName] $flops $gated"
  close $channel
}
set all_flops $flops
set all_gated $gated
set block_lines {}
if {[info exists ::env(CHECK_BLOCK_COUNTS)]} {
  foreach file $::env(CHECK_BLOCK_COUNTS) {
    if {![file isfile $file]} {
      abort "block counts $file do not exist"
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp {^(\S+) ([0-9]+) ([0-9]+)$} $text -> name block_flops block_gated] || $block_gated > $block_flops} {
      abort "block counts $file do not read as 'name flops gated': '$text'"
    }
    set copies [llength [lsearch -all [lmap inst $blocks {[$inst getMaster] getName}] $name]]
    if {$copies == 0} {
      abort "block counts $file name $name, which has no instance in [$block getName]"
    }
    incr all_flops [expr {$copies * $block_flops}]
    incr all_gated [expr {$copies * $block_gated}]
    lappend block_lines [format "  %-22s %d x %d flops, %d gated" $name $copies $block_flops $block_gated]
  }
}
set all_share [expr {100.0 * $all_gated / $all_flops}]

# REPORT
puts "check_clock_gates: [$block getName] in $::env(CHECK_DB)"
puts [format "  flops                  %d" $flops]
puts [format "  behind an ICG          %d" $behind_icg]
puts [format "  behind a gated port    %d (%s)" $behind_port [expr {[llength $gated_ports] ? [join $gated_ports] : "none named"}]]
dict for {name count} $ungated {
  puts [format "  ungated, from %-8s %d" $name $count]
}
puts [format "  latches, not counted   %d" $latches]
puts [format "  macros                 %d, their own flops left to their own run" [llength $blocks]]
dict for {name counts} $macro_pins {
  puts [format "  macro clock pins       %s, %d of %d behind an ICG" $name [lindex $counts 1] [lindex $counts 0]]
}

if {$ungated_block_pins} {
  puts "check_clock_gates: FAIL $ungated_block_pins clock pins of [join $gated_blocks] are not behind an ICG"
  exit 1
}
foreach line $block_lines {
  puts $line
}
if {[llength $block_lines]} {
  puts [format "  own flops gated        %.1f%%" $share]
  puts [format "  whole design           %d flops, %d gated" $all_flops $all_gated]
}
if {$all_share >= $limit} {
  puts [format "check_clock_gates: PASS %.1f%% of flops gated, limit %.1f%%" $all_share $limit]
} else {
  puts [format "check_clock_gates: FAIL %.1f%% of flops gated, limit %.1f%%" $all_share $limit]
  exit 1
}
