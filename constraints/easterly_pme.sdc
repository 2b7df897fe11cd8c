# Easterly-PME interfaces, both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%, since their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell $tunnel_driver -pin Y [get_ports tun_* -filter "direction == input"]
set_load 4 [all_outputs]
set_load $tunnel_load [get_ports tun_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set ref_outside [at_mean_arrival ref_clk]

# Host streams, host credits and PM interface, west edge
# host_out_ready is not registered and keeps the same budget into the clock-gate enables and the FIFO pop.
set host_inputs [get_ports {host_* pm_*} -filter "direction == input"]
set host_outputs [get_ports {host_* pm_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Tunnel streams and tunnel credits, east edge
# tun_out_ready is not registered, as host_out_ready.
set tunnel_inputs [get_ports tun_* -filter "direction == input"]
set tunnel_outputs [get_ports tun_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $tunnel_budget $tunnel_inputs
set_input_delay {*}$core_outside -min 0 $tunnel_inputs
set_output_delay {*}$core_outside -max $tunnel_budget $tunnel_outputs
set_output_delay {*}$core_outside -min 0 $tunnel_outputs

# APB, north edge
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains, south edge
# Chains 0 to 15 run on core_clk, 16 on apb_clk and 17 on ref_clk, each port with 40% of its clock's period.
foreach {bits outside clock} [list {0 15} $core_outside core_clk {16 16} $apb_outside apb_clk {17 17} $ref_outside ref_clk] {
  set scan_budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$bit]]
  }
}

# Clock-domain crossings
# Each path from one clock to another ends on a synchronizer's first stage or on a held bus that a
# synchronized request enables. Bound it to the capturing clock's period without the trees, and
# drop its hold check, which has no meaning between asynchronous clocks.
set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]
set ref_period [get_property [get_clocks ref_clk] period]

# Configuration and timer limits from the register file, APB to core
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Status snapshot and acknowledges, core to APB
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $apb_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Timer states, core to ref
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk] $ref_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]

# Timer expiries and acknowledges, ref to core
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Timer limits, APB to ref
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk] $ref_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# Timer configuration acknowledges, ref to APB
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk] $apb_period
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]

# Resets
# Each raw reset is asynchronous to every clock and reaches only its domain's reset synchronizer,
# through the scan bypass in shift mode. Bound it to its domain's period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
set_false_path -hold -from [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ref_rst_n] $ref_period
set_false_path -hold -from [get_ports ref_rst_n]
