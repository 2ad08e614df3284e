set build build/$::env(BLOCK)
read_db $build/leaves.odb
set db_block [ord::get_db_block]

# FLAVOUR SWAPS
# They are made on the routed database itself, because a database written after extraction
# streams without the router's patches: so-top-22 lost six M2 patches from its GDS that way.
set list [open $build/reports/clockvt_swaps.txt]
set count 0
foreach line [split [string trim [read $list]] "\n"] {
  lassign [split $line " "] name master
  if {$name eq ""} {
    continue
  }
  set inst [$db_block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "clockvt: cannot swap $name to $master"
  }
  $inst swapMaster $cell
  incr count
}
close $list
puts "clockvt: $count instances swapped"
write_db $build/clockvt.odb
