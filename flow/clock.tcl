# Clock tree

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/repair.odb

read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the SRAM clock pins off core_clk
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops.
# Each macro clock pin is hung on the register tree instead once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "core_clk"} {
      error "[$inst getName] is not clocked by core_clk"
    }
    $pin disconnect
    lappend macro_clock_pins $pin
  }
}
puts "Clock: [llength $macro_clock_pins] macro clock pins taken off core_clk"

# Strengthen the clock gates
# Each gate drives a subtree of 250 to 580 flops, and its clock pin must lead those flops by
# the whole subtree. The four-fold gate in the first flavour shortens that lead.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$first_vt]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "Clock: $gate_count clock gates swapped to [$gate_master getName]"

# Drive each clock from a buffer at its pin
# The port's driver (BUFx2 in the SDC) would otherwise drive the wire to the tree's root in the
# middle of the sinks, which cost 83 ps and a 180 ps slew on core_clk.
set clock_buffer BUFx12_ASAP7_75t_$first_vt
set core_box [$block getCoreArea]
foreach clock {core_clk apb_clk ref_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] <= [$core_box xMin] ? [$core_box xMin] + 1350 : min([$pin_box xMin], [$core_box xMax] - 4000)}]
  set y [expr {[$pin_box yMax] >= [$core_box yMax] ? [$core_box yMax] - 2700 : max([$pin_box yMin], [$core_box yMin] + 1350)}]
  insert_buffer -buffer_cell $clock_buffer -net $clock -buffer_name ${clock}_pin_buffer \
    -net_name ${clock}_root -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# Let the tree builder look through the pin buffers
# It skips a net that already holds a buffer of timing repair's kind, which insert_buffer gives.
foreach inst [$block getInsts] {
  if {[string match *_pin_buffer* [$inst getName]]} {
    $inst setSourceType NETLIST
  }
}

# Build the trees
# Levels are balanced across the clock gates, so that gated and free flops get the same number
# of buffers. Long tree wires get repeaters every 40 um.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -balance_levels -apply_ndr none -distance_between_buffers 40 \
  -repair_clock_nets

# Nets of the core_clk tree that drive registers, ahead of any clock gate
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$sink getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest register leaf
set leaves [register_leaf_nets [$block findNet core_clk]]
puts "Clock: [llength $leaves] register leaf nets on core_clk"
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Time with the built tree
# The SDC sets propagated clocks and ties the port budgets to the mean arrival at the port
# registers, once the tree is marked as built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_clock_latency -scenes $scene
  report_clock_skew -setup -scenes $scene
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage clock
foreach scene [sta::scenes] {
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_latency -scenes $scene]
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_skew -setup -scenes $scene]
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_skew -hold -scenes $scene]
}

# Share of standard-cell area in hold buffers
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Clock: hold buffers %.1f um2 of %.1f um2 standard-cell area, %.2f%%" \
  $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

write_db $build_dir/clock.odb
