kind = "block"
kit = "asap7"
cells = 52000                         # ceiling: twice the 26,000-cell estimate

[timing]
max_delay_ns = 1.0                    # one core period on any crossing or asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 0.5                     # partition share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_128x64 = 4.0

[[goal]]
figure = "die_area_um2"               # outline at 53% utilization, 140.832 x 205.200 um at RTL freeze
max = 28900
