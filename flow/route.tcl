# Detailed routing

source flow/setup.tcl
set_thread_count $route_thread_count
read_libraries {slow fast}
read_db $build_dir/global_route.odb

set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Fill every row ahead of routing
# Decap cells placed after routing can break spacing to the wires, so the router sees them.
set fill_cells {}
# A gap takes fill of its neighbours' threshold flavour.
foreach vt $vt_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on the global guides
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Repair antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  repair_antennas
  detailed_route   -output_drc $report_dir/route_drc.rpt -verbose 1
  if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
    error "antenna violations remain after repair"
  }
}

write_db $build_dir/route.odb
