# Borax-FC cluster top: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 16,000 cells,
# since synthesis settings alone move the count by half (sign-off allows
# 1.5 times this)
cells = 32000

# static IR drop: 3% at 1.25 times the heaviest load is 2.4% at that load,
# shared as 1.9% for the cluster top and 0.5% for the partition
[limits]
ir_drop_pct = 1.9

# top signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"

# SRAM power. The specification estimates 4 mW for each 256x64 macro and
# 1.5 mW for the 64x64. The kit's macro Liberty already charges 1.345 pJ
# on each clock edge and 0.129 mW of leakage, which is 3.09 mW for a 256x64
# and 6.05 mW for the 64x64 (two clocks) at 1.1 GHz with every clock
# running each cycle. Only the remainder up to the estimate is added, so no
# macro counts less than its estimate. The 64x64 is not listed: its Liberty
# alone exceeds its estimate, and a listed macro needs a power above zero.
[power.macro_mw]
fakeram_256x64 = 0.91

# core clock, 1.1 GHz functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# fabric clock, 400 MHz functional, asynchronous to the core clock
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# both clocks in scan shift, 200 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# pipe requests on the west edge, beside the parser
[[timing.port]]
name = "pipe*_req_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# pipe responses on the east edge, toward the queue manager
[[timing.port]]
name = "pipe*_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# AHB-Lite on the south edge, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift and capture at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput with uniform hashes and 1 in 16 new flows
[[goal]]
figure = "bench_min_sustained_lookups_per_cycle"
min = 3.0

# hit latency without contention, west edge to east edge
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 12

# outline frozen with the RTL: two rows of 130.41 um partitions across the
# 12 um channel with the 6 um vertical channel and the 64 um regions, whole
# sites and rows, for the specification's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 90226
