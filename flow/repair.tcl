# Placement timing repair

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/spares.odb

read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer wires longer than 50 um
# The header bits leave their port registers at the east edge and fan out to the header decode
# about 100 um inside. Each such net, driven by its register alone, read 139 to 145 ps into its
# first gate on global routes and once routed (run 27). With repeaters every 50 um at most, run
# 28's trial ended global route at -16.4 ps against -28.4 ps, for 5,493 buffers and 1.5% of area.
repair_design -max_wire_length 50 -max_utilization 70

# Repair setup with ideal clocks
# The margin is routing's cost on the header decode and credit paths, which lost 8 to 10 ps from
# placement to the routed database in run 26 and were the only class that the ECO did not hold.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage repair
write_db $build_dir/repair.odb
