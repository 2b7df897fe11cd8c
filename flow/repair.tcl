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

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage repair
write_db $build_dir/repair.odb
