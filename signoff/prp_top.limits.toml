kind = "block"
kit = "asap7"
cells = 30000                         # ceiling: twice the top's own 15,000-cell estimate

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
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["veh_*", "eph_*"]             # north edge, host interface adjacent
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]                      # east edge, NCO bank across the die
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ring_*"]                     # west edge
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["scan_*"]                     # west edge, tester side; held by case analysis in func
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.9                     # top share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_256x32 = 4.0

[[goal]]
figure = "pass_lane_cycles"           # a channel every 96/LANES cycles per partition, 512 cycles a pass at LANES = 3
value = "bench_pass_cycles * bench_lanes"
max = 1536

[[goal]]
figure = "die_area_um2"               # four partitions at 53% in a row, channels of at most 12 um, 638.496 x 238.680 um at RTL freeze
max = 152400
