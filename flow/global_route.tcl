# Global routing

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/scan_hold.odb

set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells

# Route globally
# The router stops with GRT-0116 on overflow, and the congestion report then shows where.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair slew and capacitance on the global routes
# Placement estimates left port nets of 110 to 160 um on one BUFx2, whose extracted slew reached
# 552 ps at SS against the Liberty limit of 320 ps (run 11). Global routes read that pin at 438 ps,
# so the slew margin covers the step of about a quarter from global routes to extraction.
repair_design -slew_margin 25 -cap_margin 10 -max_utilization 70

# Repair setup on the global routes, then route the block again
# Hold is left to the ECO stage, which repairs it on extracted parasitics. Repaired here on
# placement estimates, hold found 28,362 endpoints, took 12,953 cells (6.6% more area) and undid
# the setup repair once the block was routed again (run 7).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
detailed_placement
global_route -congestion_report_file $report_dir/congestion_repair.rpt -congestion_iterations 50
estimate_parasitics -global_routing

# Repair setup once more on the new routes
# The routes after legalizing can undo the repair: in run 30 the repair ended at -13.6 ps and the
# new routes left -50.1 ps on the H2T header bits into the credit tracker.
report_stage global_route_first_repair
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
  detailed_placement
  global_route -congestion_report_file $report_dir/congestion_repair.rpt -congestion_iterations 50
  estimate_parasitics -global_routing
}
report_stage global_route
write_db $build_dir/global_route.odb

# Stop short of detailed routing unless timing is nearly met
# Detailed routing takes most of an hour at this size, and setup usually comes out 20 to 45 ps
# better afterwards, so up to 50 ps of setup is let through. Hold up to 80 ps is left to the ECO
# stage. The timer returns seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -50 || $hold_slack < -80} {
  error "timing is too far from met for detailed routing"
}
