# Borax-FC shard partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 cells, a ceiling
cells = 44000

# static IR drop: 3% at 1.25 times the heaviest load is 2.4% at that load,
# shared as 0.5% for the partition and 1.9% for the cluster top
[limits]
ir_drop_pct = 0.5

# partition signals on M1 to M6
[routing]
top_layer = "M6"

# SRAM power estimates, since the macro models carry none
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_64x64 = 1.5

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
