# Placement

source flow/setup.tcl
set_thread_count $thread_count
read_libraries slow
read_db $build_dir/floorplan.odb

read_constraints func
check_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Hold the port registers beside their pins
source flow/port_registers.tcl

# Place for timing and routability
# The macros take a third of the core, so the cells have room at a modest density.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1 -skip_io

# Free the port registers for legalisation and repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the scan chains by placement
source flow/scan_chains.tcl

# Buffer the ports and repair slew, capacitance and fanout
# The functional case analysis makes scan_en and scan_mode constants, which neither buffer_ports
# nor repair_design touches. Lift it for the repair, so that shift mode gets a real enable tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of every placed cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place
write_db $build_dir/place.odb
