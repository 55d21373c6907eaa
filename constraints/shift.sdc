# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift mode: scan enable is high
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode is on
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the tester's load on every output in shift
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# lookup request
set_input_delay {*}$core_side -max 500 [get_ports {lkp_valid lkp_key[*] lkp_tag[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {lkp_valid lkp_key[*] lkp_tag[*]}]
set_output_delay {*}$core_side -max 500 [get_ports lkp_ready]
set_output_delay {*}$core_side -min 0 [get_ports lkp_ready]

# fill return
set_input_delay {*}$core_side -max 680 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_output_delay {*}$core_side -max 680 [get_ports fill_ready]
set_output_delay {*}$core_side -min 0 [get_ports fill_ready]

# row response
set_input_delay {*}$core_side -max 560 [get_ports resp_ready]
set_input_delay {*}$core_side -min 0 [get_ports resp_ready]
set_output_delay {*}$core_side -max 560 [get_ports {resp_valid resp_hit resp_tag[*] resp_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {resp_valid resp_hit resp_tag[*] resp_data[*]}]

# miss request
set_input_delay {*}$core_side -max 625 [get_ports miss_ready]
set_input_delay {*}$core_side -min 0 [get_ports miss_ready]
set_output_delay {*}$core_side -max 625 [get_ports {miss_valid miss_key[*] miss_id[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {miss_valid miss_key[*] miss_id[*]}]

# apb
set_input_delay {*}$apb_side -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_side -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains, half the shift period to each side
set_input_delay {*}$core_side -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_side -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb_side -max 5000 [get_ports scan_in[8]]
set_input_delay {*}$apb_side -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb_side -max 5000 [get_ports scan_out[8]]
set_output_delay {*}$apb_side -min 0 [get_ports scan_out[8]]

# resets
# rst_n asserts asynchronously into its synchronizer and forces the ready outputs low, so one core period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so its hold check means nothing
set_false_path -hold -from [get_ports rst_n]
# presetn does the same on the pclk side, where it holds apb_pready and apb_pslverr low, so one pclk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so its hold check means nothing
set_false_path -hold -from [get_ports presetn]

# apb crossing
# clk and pclk are asynchronous, and every path between them goes through the bridge's synchronizers or the
# words they qualify, which must settle within one core period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between unrelated edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the acknowledge and read data return the same way
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between unrelated edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
