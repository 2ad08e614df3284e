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
# A gate needs its enable before the clock reaches the gate, ahead of its flops. The ephemeris
# input buffer loads on eph_valid, which arrives 400 ps into the cycle, and those enables missed
# by up to 106.7 ps on top-14's routed database. The atmosphere evaluator's head word loads on a
# pop, which the down bus decides from that word's partition and its credits, and its gate
# enables missed by 101.7 ps after top-15's tree.
set ungated_registers {u_eph.entry* atm_*}
