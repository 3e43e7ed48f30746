include = "signoff/mudgee_rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mudgee_rob.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
