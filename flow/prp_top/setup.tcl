# DESIGN
# The partitions come in as hardened blocks, so only their ports are read.
set design_top prp_top
set blackboxes {prp_part}

# MAPPING
set clock_period 1000                 ;# ps, slow corner
set vt_order {LVT RVT SLVT}

