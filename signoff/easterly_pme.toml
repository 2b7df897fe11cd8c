# Easterly-PME sign-off configuration, release 2.0
include = ["signoff/easterly_pme.limits.toml", "signoff/coverage.toml", "signoff/easterly_pme_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
