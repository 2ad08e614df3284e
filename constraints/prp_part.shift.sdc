# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram views are typical only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DOWN BUS, UP BUS, RESET AND MBIST
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set bus_inputs [get_ports {rst_n down_valid down_op* down_addr* down_data* up_credit bist_start}]
set_input_delay {*}$outside -max 700 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

set bus_outputs [get_ports {down_wr_credit down_atm_credit up_valid up_data* up_chan* up_elem* up_rate_valid up_last up_busy up_bank_busy* bist_done bist_fail*}]
set_output_delay {*}$outside -max 800 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# SCAN CHAINS
# The top reaches the partition pins 5500 ps after the mean clock arrival at most, and needs
# scan_out 3870 ps after it.
set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
