# Borax-FC cluster, scan shift and slow capture

# clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]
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

# Keep fan-out low, so that repair builds trees for the reset, the scan
# enable and the other nets that reach every region
set_max_fanout 32 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4.0 [get_ports pipe*_req_ready]
set_load -pin_load 6.0 [get_ports {pipe*_rsp_valid pipe*_rsp_desc* pipe*_rsp_backend*}]
set_load -pin_load 4.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_load -pin_load 4.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# pipe ports
set pipe_inputs [get_ports {pipe*_req_valid pipe*_req_key* pipe*_req_desc* pipe*_rsp_ready}]
set pipe_outputs [get_ports {pipe*_req_ready pipe*_rsp_valid pipe*_rsp_desc* pipe*_rsp_backend*}]
set_input_delay {*}$core_outside -max 2000 $pipe_inputs
set_input_delay {*}$core_outside -min 0 $pipe_inputs
set_output_delay {*}$core_outside -max 2000 $pipe_outputs
set_output_delay {*}$core_outside -min 0 $pipe_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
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
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2000 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# scan enable, read in both domains
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# Each scan output is an AND of its chain with scan_en, which holds it low in
# function mode. The tester raises scan_en a shift cycle before its first
# strobe of the scan outputs, so this path has two shift periods. Through the
# scan enable tree and the partitions it takes 1.5 ns, against the 1 ns that
# the port budgets leave in one period. The scan shift testbench asserts the
# tester's lead on every strobe (a_scan_enable_lead).
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]

# bus reset, synchronous to the bus clock
set_input_delay {*}$fabric_outside -max 2000 [get_ports rst_fabric_n]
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
# for the whole handshake. The functional bound of one core period is kept
# in slow capture too. It starts at the registers of each domain, because
# scan_en has a delay on each clock so that the flops of each domain are
# timed against their own clock. Bounded from the clocks, the other clock's
# launch of scan_en took the 909 ps crossing bound to every scan output.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock [get_clocks clk_fabric]] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock [get_clocks clk_core]] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
