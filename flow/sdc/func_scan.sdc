# Scan ports in the functional mode, read after func.sdc. Each scan_in reaches only the scan input of its chain's
# first register, which keeps its setup and hold checks with scan_en held low, and each scan_out follows its
# chain's last register. Each port takes the budgets of the functional ports of its chain's domain: chains 0 to 14
# end in the core domain and chain 15 in the register domain.
set scan_core [at_mean_arrival clk_core]
set scan_reg [at_mean_arrival clk_reg]
set_input_delay {*}$scan_core -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_core -min 0 [get_ports {scan_in[*]}]
set core_scan_names {}
for {set chain 0} {$chain < 15} {incr chain} { lappend core_scan_names "scan_out\[$chain\]" }
set core_scan_outputs [get_ports $core_scan_names]
set_output_delay {*}$scan_core -max 425 $core_scan_outputs
set_output_delay {*}$scan_core -min 0 $core_scan_outputs
set_output_delay {*}$scan_reg -max 425 [get_ports {scan_out[15]}]
set_output_delay {*}$scan_reg -min 0 [get_ports {scan_out[15]}]
