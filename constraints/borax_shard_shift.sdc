# Borax shard, scan shift mode

# Core clock, 200 MHz for shift and slow capture
create_clock -name clk_core -period 5000 [get_ports clk_core]

source constraints/borax_shard_common.sdc

# Port budgets
# Every port, scan_en included, has 2.0 ns outside the partition in shift.
set outside 2000
set core_clock [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input && name != clk_core" *]
set_input_delay {*}$core_clock -max $outside $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $outside [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# The reset is asynchronous at the port and only the reset synchronizer's
# first stage samples it. Bound its wire to one period and drop its hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
