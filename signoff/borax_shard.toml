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

[[mode]]
name = "func"
sdc = ["constraints/borax_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borax_shard_shift.sdc"]
