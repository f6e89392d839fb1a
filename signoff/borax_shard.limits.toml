# Borax-FC shard partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 cells, since synthesis
# settings alone move the count by half (sign-off allows 1.5 times this)
cells = 44000

# static IR drop: 3% at 1.25 times the heaviest load is 2.4% at that load,
# shared as 0.5% for the partition and 1.9% for the cluster top
[limits]
ir_drop_pct = 0.5

# partition signals on M1 to M6
[routing]
top_layer = "M6"

# SRAM power. The specification estimates 4 mW for each 256x128 macro and
# 1.5 mW for each 64x64. The kit's macro Liberty already charges 1.345 pJ
# on each clock edge and 0.129 mW of leakage, which is 3.09 mW for a
# 256x128 and 6.05 mW for a 64x64 (two clocks) at 1.1 GHz with every clock
# running each cycle. Only the remainder up to the estimate is added, so no
# macro counts less than its estimate. The 64x64 is not listed: its Liberty
# alone exceeds its estimate, and a listed macro needs a power above zero.
[power.macro_mw]
fakeram_256x128 = 0.91

# core clock, 1.1 GHz functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# core clock in scan shift, 200 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# hit latency without contention, partition input to output
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# outline frozen with the RTL: a die of 130.41 um on a side gives the
# specification's 54% utilization over the placeable area
[[goal]]
figure = "die_area_um2"
max = 17007
