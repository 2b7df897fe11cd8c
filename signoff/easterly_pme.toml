# Easterly-PME sign-off configuration
include = "signoff/easterly_pme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/easterly_pme.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/easterly_pme.sdc"]
vars = { MODE = "shift" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# wake buffer and descriptor queue macros of the kit
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"
