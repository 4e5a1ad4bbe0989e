include = "signoff/dda_chip.limits.toml"
design = "design.json"

[files]
synth = "build/dda_chip/synth.v"
odb = "build/dda_chip/final.odb"
gds = "build/dda_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
