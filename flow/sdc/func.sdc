source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan_en only moves in shift mode; it is held low here so that scan muxes and clock gate test pins stay out of the timing
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# key ingress
set core_arrival [at_mean_arrival clk_core]
set key_inputs [get_ports {key_valid key_data[*] key_handle[*]}]
set_input_delay {*}$core_arrival -max 380 $key_inputs
set_input_delay {*}$core_arrival -min 0 $key_inputs
set_output_delay {*}$core_arrival -max 425 [get_ports key_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports key_ready]

# result
set_output_delay {*}$core_arrival -max 425 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_valid res_data[*]}]

# register port
set reg_arrival [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 2000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 2000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# resets
# rst_core_n is asynchronous and reaches only its two-flop synchronizer, so its wire is bounded to one core period without a hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 943
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n likewise reaches only its own synchronizer in the register domain
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] 4000
set_false_path -hold -from [get_ports rst_reg_n]

# clock domain crossings
# clk_reg and clk_core are asynchronous; every crossing ends on a two-flop synchronizer or on data held stable by the handshake, so it is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] 943
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the response and acknowledge crossings into the register domain have the same bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] 943
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
