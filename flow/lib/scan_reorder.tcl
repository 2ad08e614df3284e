set reorder_block [ord::get_db_block]

# CHAIN ORDER BY CLOCK LEAF
# Each chain keeps its flops and ports from the stitch at placement (scan_chains.txt), and is reordered so that
# flops on one leaf net of the tree follow each other. Links inside a leaf then see almost no
# skew, and only the steps between leaves need hold buffers. Leaves are taken in a serpentine
# of their centres, and the flops of a leaf by location.
proc reorder_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {($row % 2) ? -$x : $x}]]
}

proc reorder_sorted {items} {
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $items]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# The load pin that leads from a chain's last flop to its scan_out port, through the output gate
# and any buffers that repair added for this link alone. A buffer that also drives functional
# loads stays with its flop, and the link is taken below it: moved with the chain end, such a
# buffer took the ring handshake's synchronizer from ring_req to a ring frame flop (ms-3).
proc reorder_tail_pin {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set load "NULL"
  # A chain that ends in the east column reaches its west edge port through about 15 wire
  # buffers (chain 17 in ms-5), so the walk allows many more.
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      error "scan_reorder: no driver on [$net getName] behind $port_name"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$load eq "NULL"} {
        error "scan_reorder: $port_name has no output gate"
      }
      return $load
    }
    if {$load ne "NULL" && [llength [$net getITerms]] > 2} {
      return $load
    }
    if {[string match AND* $master]} {
      set load [$inst findITerm B]
    } elseif {[string match BUF* $master]} {
      set load [$inst findITerm A]
    } else {
      error "scan_reorder: $master between a chain and $port_name"
    }
    set net [$load getNet]
  }
  error "scan_reorder: no chain flop found behind $port_name"
}

set band [ord::microns_to_dbu 5.4]
set chain_lines {}
set chain_file [open $build/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend chain_lines $line
  }
}
close $chain_file

set new_lines {}
foreach line $chain_lines {
  set fields $line
  lassign $fields index clock in_port out_port count
  set names [lrange $fields 5 end]
  if {[llength $names] != $count} {
    error "scan_reorder: chain $index lists [llength $names] flops, not $count"
  }

  # Old ends
  set first [$reorder_block findInst [lindex $names 0]]
  set head_net [[$first findITerm SI] getNet]
  set tail_pin [reorder_tail_pin $reorder_block $out_port]

  # Flops by leaf
  set leaves [dict create]
  foreach name $names {
    set inst [$reorder_block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: chain $index flop $name is gone"
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_items {}
  dict for {leaf insts} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set flop_items {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend flop_items [list {*}[reorder_key $x $y $band] $inst]
    }
    set centre [reorder_key [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $band]
    lappend leaf_items [list {*}$centre [reorder_sorted $flop_items]]
  }
  set order [concat {*}[reorder_sorted $leaf_items]]

  # Relink
  set previous $head_net
  set new_names {}
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend new_names [$inst getName]
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  lappend new_lines "$index $clock $in_port $out_port $count $new_names"
  puts "scan_reorder: chain $index on $clock, $count flops on [dict size $leaves] leaves"
}

# Buffers that repair put on the old links now drive nothing.
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$reorder_block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      # The timer's own edit commands keep its graph in step with the database.
      set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
      delete_instance [$inst getName]
      if {$output_name ne ""} {
        delete_net $output_name
      }
      incr removed
      incr dropped
    }
  }
}
puts "scan_reorder: $dropped buffers without loads removed"

set chain_file [open $build/scan_chains_cts.txt w]
puts $chain_file [join $new_lines "\n"]
close $chain_file
