source /opt/signoff/sdc.tcl

# clk_core and clk_reg both come from the tester in shift, in phase, so the lockup latches between domains are timed
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# scan_en is held high for the whole shift. The case sits on the scan registers' SE pins rather than on the port,
# because OpenSTA passes no clock through a clock gate whose test enable is held at 1, though the gate is open in
# shift. The gates' test enables stay free and are timed from the port with the scan budget. Spare flops are left
# out, since their SE is tied low.
set scan_registers [get_cells -filter {ref_name =~ SDFH* && name !~ spare_*}]
set_case_analysis 1 [get_pins -of_objects $scan_registers -filter {lib_pin_name == SE}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# key ingress and result
set key_inputs [get_ports {key_valid key_data[*] key_handle[*]}]
set_input_delay {*}$core_arrival -max 380 $key_inputs
set_input_delay {*}$core_arrival -min 0 $key_inputs
set core_outputs [get_ports {key_ready res_valid res_data[*]}]
set_output_delay {*}$core_arrival -max 425 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# register port
set reg_arrival [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 2000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 2000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# resets
# rst_core_n is asynchronous and reaches only its two-flop synchronizer, so its wire is bounded to one period without a hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 10000
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n likewise reaches only its own synchronizer in the register domain
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] 10000
set_false_path -hold -from [get_ports rst_reg_n]
