include = ["signoff/dda_chip.limits.toml", "signoff/dda_chip.common.toml"]
design = "build/eco/design.json"

# A full-size chip: every tool gets four times its usual time-out
patience = 4

# The late ECO's build: the patched RTL's synthesis and the ECO's layout
[files]
synth = "build/dda_chip/eco/synth.v"
odb = "build/dda_chip/eco/final.odb"
gds = "build/dda_chip/eco/final.gds"

# Against the signed-off base layout. The ECO adds cells and reroutes
# nets, so the netlist, its logic and the base layers change, while the
# ports, pins, outline, every base cell's place and the clock tree stay.
# The one exception is the overflow registers, new sinks on clock leaves
# beside the lanes.
[frozen]
start = "build/dda_chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_detect_stack.g_lane*.u_lane.stored_top*", "u_core.u_detect_stack.g_lane*.u_lane.addend_top*"]
reason = "the overflow registers of the late ECO join existing clock leaves beside the stack lanes"

# The ECO's size
# The plan removes, resizes and moves no base cell. The patch places 178 cells
# (8 overflow registers, the overflow logic, 129 forcing gates and the
# overflow fan-out buffers), and each of the two repair rounds may add a
# few buffers, so 200 cells leave room for ten in each round. The nets
# rerouted are the 151 base nets that gain or lose a pin and the new
# cells' own nets, 412 in release 1.0.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
