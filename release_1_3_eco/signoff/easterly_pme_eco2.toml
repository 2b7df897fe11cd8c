# Easterly-PME sign-off configuration, release 1.2: spare cell groups as an ECO on release 1.1
include = [
  "signoff/easterly_pme.limits.toml",
  "signoff/coverage.toml",
  "signoff/easterly_pme_common.toml",
]
design = "build/eco/source/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/spares/final.odb"
gds = "build/spares/final.gds"

# release 1.1's layout with the spare groups in its free rows
# Fill and decap are taken out and put back around the new cells, and the check does not count them.
[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare_ cells are the spare groups, new gates, flops and ties whose outputs drive nothing, and each spare flop is a new sink of the core_clk leaf net nearest its group"

# targets of the ECO, derived in runs/19_spare_cells.rst from the spare plan and the stage's trial
[[goal]]
figure = "cells_added"
max = 1650

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
