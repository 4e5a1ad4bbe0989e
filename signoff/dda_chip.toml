include = ["signoff/dda_chip.limits.toml", "signoff/dda_chip.common.toml"]
design = "design.json"

# A full-size chip: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/dda_chip/synth.v"
odb = "build/dda_chip/final.odb"
gds = "build/dda_chip/final.gds"
