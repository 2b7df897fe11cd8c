# Hold repair in shift mode

# The functional case analysis holds scan_en at 0, so the chains' SI paths are untimed in every
# earlier stage. This session reads the shift constraints alone and repairs hold at both corners.
# The buffers land on SI pins, which no functional path uses.
source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/post_clock.odb

set ::clock_tree_built 1
read_constraints shift
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold at both corners
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 10
unset_dont_use $hold_cells
pad_hold_pins 10

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage scan_hold
write_db $build_dir/scan_hold.odb
