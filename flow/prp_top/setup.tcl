# DESIGN
# The partitions come in as hardened blocks, so only their ports are read.
set design_top prp_top
set blackboxes {prp_part}

# MAPPING
set clock_period 1000                 ;# ps, slow corner
set vt_order {LVT RVT SLVT}

# REGISTERS WITHOUT CLOCK GATES
# The result port and its spare load on res_ready, which arrives 550 ps into the cycle. A gate
# needs its enable before the clock reaches the gate, ahead of its flops, and those enables
# missed by up to 528 ps (cts-top-3).
set ungated_registers {res_* u_merge.spare_*}
