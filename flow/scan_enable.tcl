# Scan enable and scan mode trees

# This file is sourced in a session that holds the libraries, the placed database and the
# constraints, after the clock stage has placed the clock-gate clones and again after hold repair.
# Each run takes every buffer off the two nets, whichever step put it there, and builds the trees
# anew from the sinks' locations.

# Tree settings
# A setting made before this file is sourced is kept, which is how a test gives a bad value. Loads
# are in fF of pins and estimated wire at M3's 0.154 fF/um, as the parasitic estimate takes it,
# and diameters and pulls in um of half perimeter. A BUFx12f leaf drives its load at about 1 ps per
# fF at SS, and a BUFx16f branch has the same 2.3 fF input. On run 7's placement the leaves gave
# the SE pins at most 63 ps at SS on placement estimates and 89 ps on global routes. The spans
# matter as much as the loads, since M3 is 36 ohm/um. With 80 um branches whose buffers were each
# drawn 50 um toward the root, the leaf inputs saw up to 194 ps.
foreach {name value} {
  scan_tree_leaf_cell BUFx12f_ASAP7_75t_SL
  scan_tree_leaf_load 70
  scan_tree_leaf_diameter 40
  scan_tree_branch_cell BUFx16f_ASAP7_75t_SL
  scan_tree_branch_load 50
  scan_tree_branch_diameter 60
  scan_tree_pull 50
  scan_tree_wire_cap 0.154
  scan_tree_slew_bound 150
  scan_tree_level_limit 20
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set scan_tree_ports {
  scan_en scan_enable SE
  scan_mode scan_mode {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Largest input capacitance of a cell's pin over the corners read
proc scan_tree_pin_cap {master pin} {
  global scan_tree_pin_caps
  set key $master/$pin
  if {![info exists scan_tree_pin_caps($key)]} {
    set cap 0.0
    foreach lib_pin [get_lib_pins */$key] {
      set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
    }
    if {$cap <= 0.0} {
      error "Scan tree: no Liberty capacitance for $key"
    }
    set scan_tree_pin_caps($key) $cap
  }
  return $scan_tree_pin_caps($key)
}

# Buffers and load pins of the tree behind a net
# A BUF or HB cell is a node of the tree, any other cell's input is a sink.
proc scan_tree_walk {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend sinks $pin
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $buffers $sinks]
}

# Remove the buffers of a tree by name
# remove_buffers strips every buffer of the design, the clock tree too, when its list matches
# nothing, so the names are checked against the design first and the count after.
proc scan_tree_remove {buffers} {
  set block [ord::get_db_block]
  set names {}
  foreach inst $buffers {
    set name [$inst getName]
    if {[regexp {[][*?\\]} $name]} {
      error "Scan tree: buffer $name has a name that get_cells would read as a pattern"
    }
    lappend names $name
  }
  if {[llength $names] == 0} {
    return
  }
  set matched [lmap cell [get_cells $names] {get_full_name $cell}]
  if {[lsort $matched] ne [lsort $names]} {
    error "Scan tree: get_cells matched [llength $matched] instances for [llength $names] buffers"
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "Scan tree: remove_buffers took $removed instances for a list of [llength $names]"
  }
}

# Pins and estimated wire of a group of {x y object cap} points
proc scan_tree_load {points} {
  global scan_tree_wire_cap
  lassign [scan_tree_box $points] width height
  set pins 0.0
  foreach point $points {
    set pins [expr {$pins + [lindex $point 3]}]
  }
  set length [expr {max($width + $height, 0.75 * sqrt([llength $points] * $width * $height))}]
  return [expr {$pins + $scan_tree_wire_cap * $length}]
}

# Width and height of a group's bounding box in um
proc scan_tree_box {points} {
  global dbu
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}] \
    [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}

# Halve a group along its longer side until each part is within the load and the diameter
proc scan_tree_split {points max_load max_diameter} {
  lassign [scan_tree_box $points] width height
  if {[llength $points] == 1 || ([scan_tree_load $points] <= $max_load && $width + $height <= $max_diameter)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max_load $max_diameter] \
    [scan_tree_split [lrange $sorted $half end] $max_load $max_diameter]]
}

# Place a buffer of a master at a point, inside the core
proc scan_tree_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive each group from a new buffer at its centre
# A group of one is a repeater, and its buffer goes up to pull um toward the root instead, so that
# the groups that found no neighbour close in on the root level by level. Returns the new buffers
# as points for the level above.
proc scan_tree_level {groups cell prefix level root pull} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "Scan tree: no cell $cell"
  }
  set input_cap [scan_tree_pin_cap $cell A]
  lassign $root root_x root_y
  set nodes {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {double($sum_x) / [llength $group]}]
    set y [expr {double($sum_y) / [llength $group]}]
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    set step [expr {[llength $group] == 1 && $distance > 0 ? min(1.0, $pull * $dbu / $distance) : 0.0}]
    set x [expr {int(round($x + $step * ($root_x - $x)))}]
    set y [expr {int(round($y + $step * ($root_y - $y)))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set load [lindex $point 2]
      if {[string match *dbITerm* $load]} {
        $load disconnect
        $load connect $net
      } else {
        [$load findITerm A] connect $net
      }
    }
    scan_tree_place $buffer $x $y
    lappend nodes [list $x $y $buffer $input_cap]
    incr index
  }
  return $nodes
}

# Rebuild the tree of a port
proc scan_tree_build {port prefix} {
  global dbu scan_tree_leaf_cell scan_tree_leaf_load scan_tree_leaf_diameter scan_tree_branch_cell
  global scan_tree_branch_load scan_tree_branch_diameter scan_tree_pull scan_tree_level_limit
  set block [ord::get_db_block]
  set port_term [$block findBTerm $port]
  if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
    error "Scan tree: no net on port $port"
  }
  set port_net [$port_term getNet]

  # Take the old buffers off
  lassign [scan_tree_walk $port_net] buffers sinks
  if {[llength $sinks] == 0} {
    error "Scan tree: $port has no sinks"
  }
  scan_tree_remove $buffers
  lassign [scan_tree_walk $port_net] left found
  if {[llength $left] > 0 || [llength $found] != [llength $sinks]} {
    error "Scan tree: after removal $port holds [llength $left] buffers and [llength $found] of [llength $sinks] sinks"
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_net_* [$net getName]]} {
      if {[llength [$net getITerms]] > 0} {
        error "Scan tree: net [$net getName] is still connected"
      }
      odb::dbNet_destroy $net
    }
  }
  puts "Scan tree: $port has [llength $sinks] sinks, [llength $buffers] buffers removed"

  # Collect the sinks by location
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] located x y
    if {!$located} {
      lassign [[$sink getInst] getLocation] x y
    }
    set cap [scan_tree_pin_cap [[[$sink getInst] getMaster] getName] [[$sink getMTerm] getName]]
    lappend points [list [expr {int($x)}] [expr {int($y)}] $sink $cap]
  }

  # Set the root beside the port's pin
  set core [$block getCoreArea]
  set pin_box [[lindex [$port_term getBPins] 0] getBBox]
  set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set root_y [expr {[$core yMin] + 1350}]
  set root [list $root_x $root_y]

  # Build the leaves, then the branches until one group reaches the root
  set level 1
  set groups [scan_tree_split $points $scan_tree_leaf_load $scan_tree_leaf_diameter]
  set nodes [scan_tree_level $groups $scan_tree_leaf_cell $prefix $level $root 0]
  puts "Scan tree: $port level $level, [llength $nodes] buffers"
  while {1} {
    set top [concat $nodes [list [list $root_x $root_y root 0.0]]]
    lassign [scan_tree_box $top] width height
    if {[scan_tree_load $top] <= $scan_tree_branch_load && $width + $height <= $scan_tree_branch_diameter} {
      break
    }
    incr level
    if {$level > $scan_tree_level_limit} {
      error "Scan tree: $port reached no root in $scan_tree_level_limit levels"
    }
    set groups [scan_tree_split $nodes $scan_tree_branch_load $scan_tree_branch_diameter]
    set nodes [scan_tree_level $groups $scan_tree_branch_cell $prefix $level $root $scan_tree_pull]
    puts "Scan tree: $port level $level, [llength $nodes] buffers"
  }

  # Drive the top group from the root
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tree_branch_cell] ${prefix}_buffer_root]
  set net [odb::dbNet_create $block ${prefix}_net_root]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach node $nodes {
    [[lindex $node 2] findITerm A] connect $net
  }
  scan_tree_place $buffer $root_x $root_y
  incr level
  puts "Scan tree: $port root [$buffer getName] drives [llength $nodes] buffers, [expr {$level}] levels"
  return $sinks
}

# Worst slew in ps over the pins at one corner
proc scan_tree_worst_slew {pins scene} {
  set keys(-scenes) $scene
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 2]
        if {![string is double -strict $slew]} {
          error "Scan tree: no slew at [get_full_name $pin] at $scene"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $worst_pin]
}

# Latest sink and its arrival in ps at one corner
# The pin property gives the latest arrival over the corners, and the path through that pin the
# arrival at the corner asked for.
proc scan_tree_latest_sink {pins scene} {
  set latest -1.0
  set latest_pin ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
        set latest_pin $pin
      }
    }
  }
  if {$latest_pin eq ""} {
    error "Scan tree: no arrival at any sink"
  }
  set name [get_full_name $latest_pin]
  foreach end [find_timing_paths -through $latest_pin -unconstrained -path_delay max -group_path_count 1 -scenes $scene] {
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        return [list $name [get_property $point arrival]]
      }
    }
  }
  error "Scan tree: no path through $name at $scene"
}

# Rebuild both trees
set scan_tree_sinks {}
foreach {port prefix enable} $scan_tree_ports {
  dict set scan_tree_sinks $port [scan_tree_build $port $prefix]
}

# Legalise the new buffers alone
# Every other cell is held FIRM for the legaliser, so that no register or gate of a func path moves
# to make room, and gets its own status back after.
set held {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]] || [string match scan_mode_buffer_* [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
set legalised [catch {detailed_placement} message]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {$legalised != 0} {
  error "Scan tree: detailed_placement failed: $message"
}
check_placement -verbose
estimate_parasitics -placement

# Time the trees with the case analysis lifted
# The trees' slews and delays depend on the port's driving cell, which both modes set alike, and
# not on the clocks. Reading the shift constraints here would not do: the SDC measures the port
# budgets against the clock arrival when it is read, so reading the func files back would give the
# rest of the session other budgets than it had, and a written copy read back keeps shift delays.
set held_cases {}
foreach port {scan_en scan_mode} {
  dict set held_cases $port [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
  unset_case_analysis [get_ports $port]
}

# Report and check each tree
set slow_scene [lindex [sta::scenes] 0]
set scan_tree_failures {}
foreach {port prefix enable} $scan_tree_ports {
  set port_net [[$block findBTerm $port] getNet]
  lassign [scan_tree_walk $port_net] buffers sinks

  # Count the sinks left off the tree
  array unset on_tree
  foreach sink $sinks {
    set on_tree($sink) 1
  }
  set missing 0
  foreach sink [dict get $scan_tree_sinks $port] {
    if {![info exists on_tree($sink)]} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend scan_tree_failures "$port has $missing sinks off its tree"
  }

  # Count the design's enable pins off the tree
  # The spare flops keep their scan enable on a tie of their group, off every chain.
  if {$enable ne ""} {
    set loose 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm $enable]
      if {$pin ne "NULL" && ![info exists on_tree($pin)]} {
        incr loose
      }
    }
    if {$loose > 0} {
      lappend scan_tree_failures "$loose $enable pins are off the tree of $port"
    }
  }

  # Sum the buffers and find the levels
  set area 0.0
  set levels {}
  set nets [list $port_net]
  array unset buffer_input
  foreach inst $buffers {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp [format {^%s_buffer_(\d+|root)(_\d+)?$} $prefix] [$inst getName] -> level]} {
      dict set levels $level 1
    } else {
      lappend scan_tree_failures "$port tree holds [$inst getName], which it did not build"
    }
    lappend nets [[$inst findITerm Y] getNet]
    set buffer_input([$inst findITerm A]) 1
  }

  # Find the timing pins of the sinks and of the buffer inputs
  set sink_pins {}
  set input_pins {}
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set term [sta::sta_to_db_pin $pin]
      if {[info exists on_tree($term)]} {
        lappend sink_pins $pin
      } elseif {[info exists buffer_input($term)]} {
        lappend input_pins $pin
      }
    }
  }
  if {[llength $sink_pins] != [llength $sinks]} {
    lappend scan_tree_failures "$port has [llength $sink_pins] timing pins for [llength $sinks] sinks"
  }
  puts [format "Scan tree: %s, %d sinks, %d levels, %d buffers, %.2f um2" $port [llength $sinks] \
    [dict size $levels] [llength $buffers] $area]

  # Check the sink slews at each corner
  foreach scene [sta::scenes] {
    lassign [scan_tree_worst_slew $sink_pins $scene] slew pin
    lassign [scan_tree_worst_slew $input_pins $scene] input_slew input_pin
    puts [format "Scan tree: %s at %s, worst sink slew %.1f ps on %s, worst buffer input slew %.1f ps on %s" \
      $port $scene $slew $pin $input_slew $input_pin]
    if {$slew > $scan_tree_slew_bound} {
      lappend scan_tree_failures "$port sink $pin at [format %.1f $slew] ps at $scene, over $scan_tree_slew_bound ps"
    }
  }

  # Report the latest sink
  lassign [scan_tree_latest_sink $sink_pins $slow_scene] pin arrival
  puts [format "Scan tree: %s at %s, latest sink %s at %.1f ps from the port" $port $slow_scene $pin $arrival]
}

# Put the case analysis back
dict for {port value} $held_cases {
  if {$value in {0 1}} {
    set_case_analysis $value [get_ports $port]
  }
  puts "Scan tree: case analysis on $port back to $value"
}
if {[llength $scan_tree_failures] > 0} {
  error "Scan tree: [join $scan_tree_failures {, }]"
}
puts "Scan tree: every sink is on its tree within $scan_tree_slew_bound ps"
