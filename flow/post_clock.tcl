# Timing repair on the clock tree

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/clock.odb

set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the test-enable slews of the clock-gate clones
# The functional case analysis makes scan_en a constant, which repair_design skips. Run 5 showed
# 510 ps slews on clone SE pins, against the 320 ps limit, so it is lifted here for the repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold at both corners
# The setup margin keeps part of the placement repair's margin for routing.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 40
unset_dont_use $hold_cells
pad_hold_pins 10

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Rebuild the scan-enable and scan-mode trees
# The clock stage moved the clock-gate clones after placement buffered these nets, and repair
# added cells since, so the trees are built again by location over every SE and bypass pin.
source flow/scan_enable.tcl

estimate_parasitics -placement
report_stage post_clock
write_db $build_dir/post_clock.odb
