# GATE SIZE
# Synthesis left every clock gate at ICGx1_ASAP7_75t_R, which takes 36 to 47 ps at SS into the
# root buffer of its own tree and hands it a 40 ps edge. ICGx2_ASAP7_75t_L takes about 25 ps
# with the same clock pin load. Repair still may not choose gate cells, so they are swapped here.
foreach gate [$db_block getInsts] {
  if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$gate getName] ICGx2_ASAP7_75t_L
  }
}
