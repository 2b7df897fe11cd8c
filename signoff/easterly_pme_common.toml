# Easterly-PME sign-off settings shared by every release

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

# scan ports, whose budget the SDC sets at 40% of the chain's clock period in each mode (core_clk at 889 ps in func)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# clock-domain crossings, all through the synchronizer wrapper

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.u_core_config.request", "u_register_file.u_core_config.acknowledge", "u_register_file.u_ref_config.request", "u_register_file.u_ref_config.acknowledge", "u_register_file.u_status.request", "u_register_file.u_status.acknowledge", "u_timers.g_timer[*].u_state.request", "u_timers.g_timer[*].u_state.acknowledge", "u_timers.u_status.request", "u_timers.u_status.acknowledge"]
reason = "toggle request and acknowledge of each four-phase handshake, each through a two- or three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_core_config.hold", "u_register_file.u_ref_config.hold", "u_register_file.u_status.hold", "u_timers.g_timer[*].u_state.hold", "u_timers.u_status.hold"]
to = ["u_register_file.u_core_config.destination_data", "u_register_file.u_ref_config.destination_data", "u_register_file.u_status.destination_data", "u_timers.g_timer[*].u_state.destination_data", "u_timers.u_status.destination_data"]
reason = "handshake data, held at the source from request to acknowledge and loaded at the destination only on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n", "ref_rst_n"]
to = ["u_core_reset.u_reset_sync.stage", "u_apb_reset.u_reset_sync.stage", "u_ref_reset.u_reset_sync.stage"]
reason = "each domain's reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage[1]", "u_apb_reset.stage[1]", "u_ref_reset.stage[1]"]
reason = "a domain's reset, released into the far side of each handshake through that side's own reset synchronizer"

# APB addresses are word addresses; the two byte-offset bits reach no register
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte-offset bits of apb_paddr select nothing (interface, APB register file)"
