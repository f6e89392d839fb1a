# Release 1.1: the INSERT_PEAK ECO on the routed top of release 1.0.1, with
# the top's locked limits. The bump sources are those of the top's floorplan,
# which the ECO keeps.
include = ["signoff/borax_cluster.limits.toml", "flow/borax_cluster/bumps.toml"]
design = "designs/borax_cluster_eco.json"

# The heaviest load of the requirements: all four pipes at full rate, random
# keys, 1 lookup in 8 from a new flow
[power]
workload = "test=heavy"

[files]
synth = "build/borax_cluster_eco/synth/borax_cluster.v"
def = "build/borax_cluster_eco/final/borax_cluster.def"
gds = "build/borax_cluster_eco/final/borax_cluster.gds"

# The ECO starts from the routed top of release 1.0.1 and keeps its ports,
# pins, outline, placement and clock tree
[frozen]
start = "build/borax_cluster/final/borax_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_status.insert_peak_q*",
    "u_ahb_core._0461_",
    "u_ahb_core._0462_",
    "u_ahb_core._0470_",
    "u_ahb_core._0471_",
    "u_ahb_core._0472_",
    "u_ahb_core._0474_",
    "u_ahb_core._0475_",
    "u_ahb_core._0476_",
    "u_ahb_core._0478_",
    "u_ahb_core._0479_",
    "u_ahb_core._0482_",
    "u_ahb_core._0483_",
    "u_ahb_core._0485_",
    "u_ahb_core._0486_",
    "u_ahb_core._0487_",
    "u_ahb_core._0489_",
    "u_ahb_core._0490_",
]
reason = "the ECO adds the seven INSERT_PEAK registers to the clock tree's sinks, and removes the start cells whose only loads were pins that the gate-level patch rewired (the last gates of the read-data multiplexer of bits 6:0), as the patch's report lists them"

# Targets of the ECO, set from the change's estimated size before its first run
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[macro]]
name = "borax_shard"
lef = "build/borax_shard/views/borax_shard.lef"
gds = "build/borax_shard/final/borax_shard.gds"
lib = { slow = "build/borax_shard/views/borax_shard_SS.lib", typical = "build/borax_shard/views/borax_shard_TT.lib", fast = "build/borax_shard/views/borax_shard_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# The fabric reset is deasserted synchronously to the bus clock, with the AHB budget
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, the core reset and scan have no functional budget: the reset is
# bounded by a maximum delay and scan is timed in shift
[[timing.port]]
name = "clk_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite signals that this slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served as single transfers and protection is not checked; only htrans[1] tells an active transfer from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The partitions synchronize their own reset pin, as their own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_shard*.rst_core_n"]
modes = ["func"]
reason = "each partition takes rst_core_n through its own two-flop reset synchronizer, judged by the partition's sign-off"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_shard*.rst_core_n"]
modes = ["shift"]
reason = "each partition takes rst_core_n through its own two-flop reset synchronizer, judged by the partition's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken through the two-flop reset synchronizer"

# Scan shift and slow capture keep the same reset synchronizer, with no bypass
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["shift"]
reason = "asynchronous core reset pin, taken through the two-flop reset synchronizer in every mode"

# Partition scan inputs pass straight to the partitions' chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_shard*.scan_in"]
reason = "scan data is shifted only with scan_en high in shift mode; in function mode the scan flops take their functional input"

# AHB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["core_ready_q", "u_ahb.request_q", "u_ahb_core.acknowledge_q", "u_ahb_core.busy_q"]
reason = "four-phase request and acknowledge, with the core-ready and busy levels, each through a two-flop synchronizer"

# Access held stable while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb.address_q", "u_ahb.write_q", "u_ahb.write_data_q", "u_ahb.size_q"]
reason = "held by the fabric side from before the request rises until the acknowledge returns; the core side captures them on its synchronized request"

# Read data held stable while the acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.read_data_q"]
reason = "held by the core side from before the acknowledge rises until the request falls; the fabric side takes it on its synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/borax_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borax_cluster_shift.sdc"]
