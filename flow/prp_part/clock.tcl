# The tree runs on M5, which has about a third of the platform's default clock wire resistance.
set_wire_rc -clock -layer M5

# SCAN CHAINS
# Four chains on clk. Each output passes an AND with scan_mode, so that no functional path
# reaches a scan port, whose budget is a shift-mode one.
set scan_chains {{clk {0 1 2 3}}}
set scan_gated_outputs 1

# CLOCK TREE CELLS
# The root buffer also roots each gate's tree and is the builder's delay cell. At SS, BUFx24
# takes about 30 ps at any load under 50 fF, and BUFx12f, with the same input pin, 18 to 28 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# BUFx8 leaves with 22 loads drove their clock pins at up to 138 ps at TT, against a limit of
# 60 ps (so-part-1).
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
