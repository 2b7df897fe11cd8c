# Detailed routing

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/global_route.odb

set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route on the global guides
lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Repair antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  repair_antennas
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1
  if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
    error "antenna violations remain after repair"
  }
}

# Fill every row
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${size}_ASAP7_75t_$first_vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Time on extracted parasitics, one SPEF for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
