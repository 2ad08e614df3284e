# The trunks run on M6 in the south channel, so clock wires are estimated on that layer.
set_wire_rc -clock -layer M6

# SCAN CHAINS
# The top's own flops make chains 16 to 18 on clk and 19 on ring_clk. Chains 0 to 15 run
# through the partitions and are already joined in the netlist.
set scan_chains {{clk {16 17 18}} {ring_clk {19}}}
set scan_gated_outputs 1

# CLOCK TREE CELLS
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# BUFx8 leaves with 22 loads drove their clock pins at up to 138 ps at TT, against a limit of
# 60 ps (so-part-1).
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
