# Easterly-PME sign-off configuration
include = "signoff/easterly_pme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/easterly_pme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/easterly_pme.sdc"]

# port budgets in shift, where the locked limits give none
[[timing.port]]
name = ["host_*", "pm_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tun_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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
