set stage_input build/$::env(BLOCK)/floorplan.odb
source flow/lib/read.tcl
read_sdc constraints/$block.func.sdc
source $platform/setRC.tcl
source flow/$block/clock.tcl

# CELL CHOICE
# Synthesis maps to the first threshold only, so SLVT comes in here, where a path needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ROUTING LAYERS
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL PLACEMENT
# A level's own script can hold cells in place for global placement (held_cells). They are
# released for repair and legalization.
set held_cells {}
if {[file exists flow/$block/place.tcl]} {
  source flow/$block/place.tcl
}
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven -routability_driven
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# The chains are stitched by location once the cells have their global positions, so that the
# repair steps below buffer the chain ends and the scan enable tree.
source flow/lib/scan_stitch.tcl

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the top's three reset synchronizers, west,
# north and east, shared one TIEHIx1 over 280 um (0.607 ns of slew at SS in so-top-11). Each load
# gets a tie cell of its own beside it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2 $tie
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis makes the scan controls and chain inputs constant, and port buffering and repair
# skip constant nets. They are released for both, so that scan_en and scan_mode get an input
# buffer and a tree for their 10,000 SE and test pins and the chain ends get buffered, and held
# again for timing.
set scan_ports [get_ports {scan_en scan_mode scan_in*}]
estimate_parasitics -placement
unset_case_analysis $scan_ports
buffer_ports
repair_design
set_case_analysis 0 $scan_ports

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Pin swaps are skipped, since the carry-save trees give few swappable pins and they cost run
# time at this size.
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# Port, repair and timing buffers come without supply connections.
global_connect

write_db $build/place.odb
source flow/lib/report.tcl
report_placement $build/reports
