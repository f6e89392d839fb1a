# Borax-FC cluster, functional mode

# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The selection table and insert queue macros have a typical view only, so
# they carry twice the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Scan shift is a mode of its own, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Keep fan-out low, so that repair builds trees for the reset, the scan
# enable and the other nets that reach every region
set_max_fanout 32 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 3.0 [get_ports pipe*_req_ready]
set_load -pin_load 6.0 [get_ports {pipe*_rsp_valid pipe*_rsp_desc* pipe*_rsp_backend*}]
set_load -pin_load 4.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_load -pin_load 4.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# pipe requests, west edge
set pipe_request_inputs [get_ports {pipe*_req_valid pipe*_req_key* pipe*_req_desc*}]
set_input_delay {*}$core_outside -max 360 $pipe_request_inputs
set_input_delay {*}$core_outside -min 0 $pipe_request_inputs
set_output_delay {*}$core_outside -max 360 [get_ports pipe*_req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pipe*_req_ready]

# pipe responses, east edge
set pipe_response_outputs [get_ports {pipe*_rsp_valid pipe*_rsp_desc* pipe*_rsp_backend*}]
set_output_delay {*}$core_outside -max 410 $pipe_response_outputs
set_output_delay {*}$core_outside -min 0 $pipe_response_outputs
set_input_delay {*}$core_outside -max 410 [get_ports pipe*_rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pipe*_rsp_ready]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# The bus reset is deasserted on a bus clock edge, and the fabric flops take
# it directly as a synchronous reset, so it has the AHB budget.
set_input_delay {*}$fabric_outside -max 1250 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# core reset
set_input_delay -clock clk_core 0 [get_ports rst_core_n]

# The core reset is asynchronous at the pin and is sampled only by two-flop
# synchronizers, in the core domain and in the AHB slave. Its paths get one
# core period as a bound instead of a single-cycle check, and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The AHB handshake crosses by two-flop synchronizers on request and
# acknowledge, and its address, data and response flops are held stable
# for the whole handshake. One core period bounds every crossing path, so
# held data settles well before the synchronized request can sample it.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# scan chain ends
# The fabric chain follows the core chains (CORE_SCAN_CHAINS of borax_pkg).
set fabric_chain 40
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> way bit] && $bit != $fabric_chain} {
    lappend core_scan_$way $port
  }
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core_outside 0 $core_scan_in
set_output_delay {*}$core_outside 0 $core_scan_out
set_input_delay {*}$fabric_outside 0 $fabric_scan_in
set_output_delay {*}$fabric_outside 0 $fabric_scan_out

# Scan ports have no budget of their own in this mode, since scan data only
# moves in shift. Their paths are bounded by the 3,000 ps that the shift
# mode leaves them inside the cluster, instead of the core period.
set_max_delay 3000 -from [get_ports scan_in*]
set_max_delay 3000 -to [get_ports scan_out*]

# scan enable
# It is held low by case analysis above, so its delays serve only the layout
# flow, which frees it so that the shift paths get hold repair.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside 0 -add_delay [get_ports scan_en]
if {[info exists ::env(FLOW_LEVEL)]} {
  # The enable switches in shift alone, so in the layout flow its paths are
  # bounded by the 3,000 ps that shift leaves inside the cluster instead of
  # the core period, which its tree to every scan flop can't meet. Sign-off
  # holds it at 0 in this mode, where the bound would match no path.
  set_max_delay 3000 -from [get_ports scan_en]
}
