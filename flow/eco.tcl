# Timing ECO on the routed database

source flow/setup.tcl
set_thread_count $route_thread_count
read_libraries {slow fast}
read_db $build_dir/route.odb

set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_dont_use $repair_dont_use_cells
set block [ord::get_db_block]

# Rename the nets that share an instance's name
# insert_buffer gives the padding cell and its net one name. A SPEF node such as hold_pad28890:12
# then reads as a pin of that instance, so the reader drops it, and the Verilog netlist declares
# a wire and an instance of one name, which Yosys and Verilator refuse.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "ECO: $renamed nets renamed apart from instances"
}
rename_shared_nets

# Extract and time both corners
proc extract_and_time {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_and_time route
report_stage route
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Repair the last misses on the extracted parasitics
# Only new and resized cells may move. Incremental routing in a new session broke thousands of
# nets that were never touched (the router's guides no longer matched their wires), so every
# signal wire is removed and the block is routed again from fresh global routes.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers

  # Remove every signal wire and guide
  # The extracted parasitics stay loaded for the nets that repair leaves alone. With the routes
  # in place, the first resize in repair_timing crashed in the router's database callback
  # (signal 11 in GRouteDbCbk::instItermsDirty).
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      $net clearGuides
    }
  }
  puts "ECO: wires of $removed nets removed"

  # Repair setup on the extracted parasitics
  repair_timing -setup -setup_margin 5 -max_utilization 75

  # Pad the pins with setup to spare first, then repair the rest
  unset_dont_use $hold_cells
  pad_hold_pins 8 35 130
  set_dont_use $hold_cells
  repair_timing -hold -hold_margin 8 -max_utilization 75 -max_buffer_percent 5

  # Legalise only the new and resized cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Fill the rows again ahead of routing
  set fill_cells {}
  foreach vt $vt_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Route again
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -congestion_report_file $report_dir/congestion_eco.rpt -congestion_iterations 50
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}

# Write the final database before extraction, which drops the router's patches
rename_shared_nets
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_and_time final
report_stage final
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: final setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
