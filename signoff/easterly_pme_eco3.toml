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
