# DESIGN
set design_top prp_part
set blackboxes {}

# MAPPING
set clock_period 1000                 ;# ps, slow corner
set vt_order {LVT RVT SLVT}

# Han-Carlson has one carry level more than Kogge-Stone and 7,036 fewer cells in this block,
# which brings it under its cell count (so-part-5). The tree stage came out 7 ps better with it
# (cts-part-6).
set prefix_adder han-carlson
