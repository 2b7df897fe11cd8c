# Clock tree

source flow/setup.tcl
set_thread_count $thread_count
read_libraries {slow fast}
read_db $build_dir/repair.odb

read_constraints func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Split a list of {x y item} triples by location into groups of at most limit items
proc split_by_location {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Centre of a group of {x y item} triples
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Clone each clock gate into one gate per group of nearby registers
# The synthesised gates each drive 250 to 580 registers spread over a store. Built as subtrees,
# they took four or five buffer levels, the tree balanced every free register to that depth,
# and each gate's clock pin led its enable's launch register by about 310 ps. One gate for each
# group of up to 24 nearby registers drives its group directly, at the tree's leaf level. The
# load stays under 25 fF, where ICGx5 gives about 37 ps of slew at TT. A clone shares the enable
# and test enable nets.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set group_limit 12
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [$output_net getITerms] {
    if {[$sink isInputSignal] || [[$sink getMTerm] getSigType] eq "CLOCK"} {
      if {[$sink getInst] ne $gate} {
        lassign [[$sink getInst] getLocation] x y
        lappend points [list $x $y $sink]
      }
    }
  }
  set groups [split_by_location $points $group_limit]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$index == 0} {
      set target $gate
    } else {
      set name [$gate getName]_clone$index
      set target [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output_net getName]_clone$index]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach point $group {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $net
      }
      incr clone_count
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
}
puts "Clock: [llength $gates] clock gates in [$gate_master getName], $clone_count clones added"

# Drive each clock from a buffer at its pin
# The port's driver (BUFx2 in the SDC) would otherwise drive the wire to the tree's root in the
# middle of the sinks, which cost 83 ps and a 180 ps slew on core_clk.
set clock_buffer BUFx12_ASAP7_75t_SL
set core_box [$block getCoreArea]
foreach clock {core_clk apb_clk ref_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] <= [$core_box xMin] ? [$core_box xMin] + 1350 : min([$pin_box xMin], [$core_box xMax] - 4000)}]
  set y [expr {[$pin_box yMax] >= [$core_box yMax] ? [$core_box yMax] - 2700 : max([$pin_box yMin], [$core_box yMin] + 1350)}]
  insert_buffer -buffer_cell $clock_buffer -net $clock -buffer_name ${clock}_pin_buffer \
    -net_name ${clock}_root -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Collect the root nets behind the pin buffers
# insert_buffer appends a number to the names that it is given. The tree builder skips a net
# that already holds a buffer of timing repair's kind, which insert_buffer gives, so the pin
# buffers are marked as the netlist's own.
set root_nets {}
foreach inst [$block getInsts] {
  if {[string match *_pin_buffer* [$inst getName]]} {
    $inst setSourceType NETLIST
    lappend root_nets [[[$inst findITerm Y] getNet] getName]
  }
}
puts "Clock: root nets $root_nets"

# Legalise the clones and buffer their enables
# The functional case analysis makes scan_en a constant, which repair_design skips, so it is
# lifted here as in placement to buffer the clones' test enables too.
detailed_placement
estimate_parasitics -placement

# Hold the pin buffers at their pins
# Without this the tree builder moved the core_clk pin buffer next to the tree's root, and the
# port's driver then drove 20 fF of wire at a 166 ps slew.
foreach inst [$block getInsts] {
  if {[string match *_pin_buffer* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Build the trees
# Only the root nets are listed, so that the gated nets keep their gate as their only driver.
# SLVT buffers keep the insertion delay of the far corner under the limit.
clock_tree_synthesis -clk_nets $root_nets -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] -sink_clustering_enable -apply_ndr none -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 -distance_between_buffers 100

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
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each macro clock pin a buffer two levels above the nearest register leaf
# The SRAM inputs need 50 ps of hold at every corner, and the staging registers that drive them
# are one or two cells away, so with the macros level with the flops hold repair put about 2,000
# buffers on the write data pins alone. Each macro clock pin is 25 fF, too heavy to hang on a
# tree net, so it gets a buffer of its own beside the macro, fed from the net that drives the
# nearest leaf's parent. That gives the macros about one tree level of scheduled offset ahead of
# the flops, which the skew schedule lists. The read paths gain it, and the write paths have
# several hundred ps of setup to spare.
set leaves [register_leaf_nets [$block findNet core_clk]]
puts "Clock: [llength $leaves] register leaf nets on core_clk"
set macro_buffer [[ord::get_db] findMaster $clock_buffer]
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
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set source [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
  set macro [$pin getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set x [expr {int($pin_x) + ([$macro getOrient] eq "MY" ? 500 : -1500)}]
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s on %s, beside it from %s" [$macro getName] [$buffer getName] [$source getName]]
}

# Legalise the tree
detailed_placement
check_placement -verbose

# Time with the built tree
# The SDC sets propagated clocks and ties the port budgets to the mean arrival at the port
# registers, once the tree is marked as built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_stage clock
foreach scene [sta::scenes] {
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_latency -scenes $scene]
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_skew -setup -scenes $scene]
  tee -file $report_dir/clock.rpt -append -quiet [list report_clock_skew -hold -scenes $scene]
}
write_db $build_dir/clock.odb
