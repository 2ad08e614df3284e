# DESIGN
# The partitions come in as hardened blocks, so only their ports are read.
set design_top prp_top
set blackboxes {prp_part}

# Registers ahead of the small arrays' read ports stay where the RTL has them. Merged into the
# read ports, they lost their names, and the rtl check could not match 1,535 registers (so-top-8).
set synth_args {-nordff}

# MAPPING
set clock_period 1000                 ;# ps, slow corner
set vt_order {LVT RVT SLVT}

