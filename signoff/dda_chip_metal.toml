include = ["signoff/dda_chip.limits.toml", "signoff/dda_chip.common.toml"]
design = "build/metal/design.json"

# A full-size chip: every tool gets four times its usual time-out
patience = 4

# The metal revision of the late-ECO chip: the twice-patched RTL's
# synthesis, and the late-ECO database with its ID change in metal
[files]
synth = "build/dda_chip/metal/synth.v"
odb = "build/dda_chip/metal/final.odb"
gds = "build/dda_chip/metal/final.gds"

# Against the late-ECO database of the same run. Only Metal1 to Metal5,
# their vias and the fill on them change: every cell keeps its master,
# place and orientation, the clock tree and every pin stay. The layers
# listed are held with their wires, vias and fill: the contact layer and
# those above Metal5.
[frozen]
start = "build/dda_chip/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: two ID bits move to the other tie cell of their pair, and only the changed nets are routed again"

# The change's size
# No cell is added, removed, resized or moved. The nets rerouted are
# exactly the four tie nets of the two flipped pairs that flow/metal_eco.py
# lists: each gains or loses its one load.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 4
max = 4
