# Borax shard, functional mode

# Core clock, 1.1 GHz
create_clock -name clk_core -period 909 [get_ports clk_core]

# Scan is off in functional use. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

source constraints/borax_shard_common.sdc

# Port budgets
# The top's paths into and out of the partition may take 55% of the period
# outside it, so 45% is left inside.
set outside [expr {0.55 * 909}]
set core_clock [at_mean_arrival clk_core]

# Lookup requests from the request crossbar
set lookup_request [get_ports -filter "direction == input" lkup_req_*]
set_input_delay {*}$core_clock -max $outside $lookup_request
set_input_delay {*}$core_clock -min 0 $lookup_request
set_output_delay {*}$core_clock -max $outside [get_ports lkup_req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports lkup_req_ready]

# Responses to the response crossbar
set lookup_response [get_ports -filter "direction == output" lkup_rsp_*]
set_output_delay {*}$core_clock -max $outside $lookup_response
set_output_delay {*}$core_clock -min 0 $lookup_response
set_input_delay {*}$core_clock -max $outside [get_ports lkup_rsp_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports lkup_rsp_ready*]

# New flows to the insert engine
set new_flow [get_ports -filter "direction == output" newflow_*]
set_output_delay {*}$core_clock -max $outside $new_flow
set_output_delay {*}$core_clock -min 0 $new_flow
set_input_delay {*}$core_clock -max $outside [get_ports newflow_ready]
set_input_delay {*}$core_clock -min 0 [get_ports newflow_ready]

# Installs from the insert engine
set install [get_ports -filter "direction == input" install_*]
set_input_delay {*}$core_clock -max $outside $install
set_input_delay {*}$core_clock -min 0 $install
set_output_delay {*}$core_clock -max $outside [get_ports install_ready]
set_output_delay {*}$core_clock -min 0 [get_ports install_ready]

# Scan ports, held to the same budget as the others
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max $outside $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $outside [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Core reset
set_input_delay {*}$core_clock -max $outside [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]

# The reset is asynchronous at the port and only the reset synchronizer's
# first stage samples it. Bound its wire to one period and drop its hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
