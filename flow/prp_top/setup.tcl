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


# REGISTERS WITHOUT CLOCK GATES
# The atmosphere evaluator's head word loads on a pop, which the down bus decides from that word's
# partition and its credits, and its gate enables missed by 101.7 ps after top-15's tree. Those
# registers load through a mux instead.
set ungated_registers {atm_*}
