include = "signoff/ssa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ssa/synth/1_2_yosys.v"
odb = "build/ssa/6_final.odb"
gds = "build/ssa/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
