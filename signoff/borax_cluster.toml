include = "signoff/borax_cluster.limits.toml"
design = "designs/borax_cluster.json"

[files]
synth = "build/borax_cluster/synth/borax_cluster.v"
def = "build/borax_cluster/final/borax_cluster.def"
gds = "build/borax_cluster/final/borax_cluster.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/borax_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borax_cluster_shift.sdc"]
