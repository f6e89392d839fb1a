include = "signoff/borax_shard.limits.toml"
design = "designs/borax_shard.json"

[files]
synth = "build/borax_shard/synth/borax_shard.v"
def = "build/borax_shard/final/borax_shard.def"
gds = "build/borax_shard/final/borax_shard.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# Partition budget: 55% of the period outside, the top meets it by flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop reset synchronizer"

# Scan shift and slow capture keep the same reset synchronizer, with no bypass
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["shift"]
reason = "asynchronous core reset pin, taken through the two-flop reset synchronizer in every mode"

# Power and IR drop at the heaviest load
[power]
workload = "test=heavy"

[[mode]]
name = "func"
sdc = ["constraints/borax_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borax_shard_shift.sdc"]
