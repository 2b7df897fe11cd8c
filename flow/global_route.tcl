# Global routing

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/scan_hold.odb

set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Route globally
# The router stops with GRT-0116 on overflow, and the congestion report then shows where.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair setup and hold, then route the block again
# Hold read 40 to 70 ps worse at FF on global routes than on placement estimates. Hold repair on
# the global-route parasitics made no progress in 15 minutes on 3,000 endpoints, with or without
# incremental routing, so setup is repaired on the routes and hold on placement estimates with a
# larger margin, and the block is then routed afresh.
proc repair_round {round} {
  global report_dir
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 40 -max_utilization 70 -max_buffer_percent 10
  detailed_placement
  global_route -congestion_report_file $report_dir/congestion_repair$round.rpt -congestion_iterations 50
  estimate_parasitics -global_routing
}
repair_round 1
report_stage global_route
write_db $build_dir/global_route.odb

# Stop short of detailed routing unless timing is nearly met
# Detailed routing takes most of an hour at this size, and setup usually comes out 20 to 45 ps
# better afterwards, so up to 50 ps of setup and 5 ps of hold are let through.
# The timer returns seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -50 || $hold_slack < -5} {
  error "timing is too far from met for detailed routing"
}
