# Easterly-PME sign-off configuration, release 1.1: the wake resend ECO on release 1.0
include = [
  "signoff/easterly_pme.limits.toml",
  "signoff/coverage.toml",
  "signoff/easterly_pme_common.toml",
  "signoff/easterly_pme_eco1_except.toml",
]
design = "build/eco/source/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# release 1.0's layout, changed only in the PM engine's queue logic and its repairs
# The removed cells are listed in signoff/easterly_pme_eco1_except.toml. The check does not count fill
# and decap cells, which the stage takes out and puts back around the new cells.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the removed cells are the PM engine's old queue logic, which the change leaves without a load, so the stage sweeps it"

# targets of the ECO, derived in runs/16_wake_resend_eco.rst from the netlist patch of 274 cells
[[goal]]
figure = "cells_added"
max = 330

[[goal]]
figure = "cells_removed"
max = 274

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
