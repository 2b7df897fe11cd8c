# Easterly-PME sign-off configuration, release 1.3: the own-message change as a metal-only ECO on release 1.2
include = [
  "signoff/easterly_pme.limits.toml",
  "signoff/coverage.toml",
  "signoff/easterly_pme_common.toml",
]
design = "build/metal/source/design.json"
patience = 4

[files]
synth = "build/metal/synth.v"
odb = "build/metal/final.odb"
gds = "build/metal/final.gds"

# release 1.2's layout, changed only in the wires of the fix's nets
# The fix wires placed spares and cuts or moves existing pins, so every cell, fill and decap stays in
# its place and the base layers are release 1.2's. The fix's nets are routed on the block's signal
# layers, M2 to M7, and in run 21 they used all six with V1 to V6, so the layers above M7 stay as
# they are.
[frozen]
start = "build/spares/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]

# targets of the ECO, derived in runs/21_metal_fix.rst from the patch: no cell changes, and the 78 nets
# that the fix changes, 39 new, 27 of the layout and 12 ties
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78
