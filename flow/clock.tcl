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
# Each macro clock pin gets a buffer of its own below, which joins the one core_clk tree.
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
# A group is split further while its width and height add up to more than span.
proc split_by_location {points limit span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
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
# The synthesised gates each drive 250 to 580 registers spread over a store. One clone drives each
# group of up to 12 nearby registers directly and stands at the tree's last level, in place of a
# leaf buffer. ICGx4 takes about 30 ps at SS into the group's 10 fF, level with the BUFx5 that
# drives a group of free registers, and its 2.2 fF clock pin keeps the tree's last nets light.
# A clone shares the enable and test enable nets.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set group_limit 12

# Keep each group within 20 um of width and height together
# Groups of 12 without this bound reached 44 x 32 um among the sparse egress registers, and their
# last nets added up to 23 ps at SS behind the leaf cell (run 10's clock stage).
set group_span [expr {20 * $dbu}]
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
  set groups [split_by_location $points $group_limit $group_span]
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

# Give each group of free core_clk registers a leaf buffer
# Every core_clk register then sits one cell below the tree that the builder makes, behind a clock
# gate or a leaf buffer of like delay, so that gated and free registers pass the same levels.
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_SL]
set core_net [$block findNet core_clk]
set points {}
foreach sink [$core_net getITerms] {
  if {[$sink isInputSignal] && [[$sink getInst] getMaster] ne $gate_master} {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $x $y $sink]
  }
}
set index 0
foreach group [split_by_location $points $group_limit $group_span] {
  lassign [group_centre $group] x y
  set buffer [odb::dbInst_create $block $leaf_master core_clk_leaf_buffer_$index]
  set net [odb::dbNet_create $block core_clk_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm Y] connect $net
  foreach point $group {
    set sink [lindex $point 2]
    $sink disconnect
    $sink connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Clock: [llength $points] free core_clk registers on $index leaf buffers"

# Give each macro clock pin a buffer beside it
# Each SRAM clock pin is 25 fF, and BUFx16f drives it in about 30 ps at SS, level with a clock gate.
# The buffer joins core_clk like the other leaf cells, and the schedule moves it up after the tree.
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_buffers {}
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro [$pin getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set x [expr {int($pin_x) + ([$macro getOrient] eq "MY" ? 500 : -1500)}]
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
}
puts "Clock: [llength $macro_buffers] macro clock buffers"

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
# Only the root nets are listed, so that the nets below the clock gates and leaf buffers keep their
# driver. The builder takes those cells' inputs as the sinks of one core_clk tree and clusters them
# by the register settings, in tens within 25 um, so that each last tree buffer drives about
# 25 fF. Clusters of 30 within 60 um gave 67 last buffers of about 60 fF and 370 ps of insertion at
# SS on placement estimates. SLVT buffers keep the insertion delay of the far corner under the limit.
# The branch points are placed where the tree's geometry puts them, over macros too, and then
# legalised. Kept off the macros, every branch point of core_clk landed in the channel at the
# middle of the core, and the last tree buffers there drove cluster buffers up to 120 um away,
# with up to 75 ps of wire delay at SS (run 9's clock stage).
clock_tree_synthesis -clk_nets $root_nets -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] -sink_clustering_enable -apply_ndr none -repair_clock_nets \
  -sink_clustering_size 10 -sink_clustering_max_diameter 25 -distance_between_buffers 80 \
  -no_obstruction_aware

# Level the leaf cells that the builder hung one buffer higher
# The builder leaves a cluster of one sink unbuffered, so a few leaf cells sit directly on a
# tree tap and clock their registers one level early, 35 ps at SS (run 10's clock stage). Each
# such leaf cell gets a tree buffer of its own in front, beside it.
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc tree_depth {inst} {
  set depth 0
  while {![string match *_pin_buffer* [$inst getName]]} {
    set inst [[[[clock_input $inst] getNet] getFirstOutput] getInst]
    incr depth
  }
  return $depth
}
set leaf_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] eq $gate_master || [string match core_clk_leaf_buffer_* $name] || $inst in $macro_buffers} {
    lappend leaf_cells $inst
  }
}
set depths {}
foreach inst $leaf_cells {
  dict set depths $inst [tree_depth $inst]
}
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
set leveled 0
dict for {inst depth} $depths {
  for {} {$depth < $deepest} {incr depth} {
    set input [clock_input $inst]
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] [$inst getName]_level_buffer_$depth]
    set net [odb::dbNet_create $block [$inst getName]_level_$depth]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr leveled
  }
}
puts "Clock: [llength $leaf_cells] leaf cells, $deepest tree levels above them, $leveled level buffers added"

# Schedule the macros one level ahead of the flops
# The SRAM inputs need 50 ps of hold at every corner from staging registers one or two cells away,
# and at level they took about 2,000 hold buffers on the write data pins. Each macro buffer is
# moved from the tree's last net to the net above it, and the read paths gain the offset.
foreach buffer $macro_buffers {
  set leaf_net [[$buffer findITerm A] getNet]
  set driver [[$leaf_net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  puts [format "Clock: %s from %s, one level above %s" [$buffer getName] [$parent getName] [$leaf_net getName]]

  # Remove a level buffer left without load
  if {[string match *_level_buffer_* [$driver getName]] && [llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
}

# Give the tree's upper nets double width and spacing
# The nets between buffers route on M4 to M7 with the rule. The last nets into the registers stay
# on the default rule, where the router keeps them on M2 and M3.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
set lowest [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
foreach tech_layer [$tech getLayers] {
  set level [$tech_layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set layer [$tech_layer getName]
    lappend widths $layer:[expr {2.0 * [$tech_layer getWidth] / $dbu}]
    lappend spacings $layer:[expr {2.0 * [$tech_layer getSpacing] / $dbu}]
  }
}
create_ndr -name clock_double -width $widths -spacing $spacings
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx12* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  assign_ndr -ndr clock_double -net [$net getName]
  incr ruled
}
puts "Clock: $ruled tree nets on double width and spacing"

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
