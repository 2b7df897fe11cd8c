# Netlist patch on the routed database

# The ECO stage sources this script in its first round, with the wires held aside, ahead of its
# repairs. ECO_PATCH names the patch of eco/netlist_patch.py.
set patch_block [ord::get_db_block]
set patch_db [ord::get_db]
set patch_prefix eco_wake_
set patch_file $::env(ECO_PATCH)
puts "ECO patch: reading $patch_file"

# Read the patch
set patch_cells {}
set patch_reused {}
set patch_sinks {}
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lappend patch_cells [lrange $line 1 end]
    }
    net {
      dict set patch_reused [lindex $line 1] [lrange $line 2 end]
    }
    sink {
      lappend patch_sinks [lrange $line 1 end]
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $stream
puts "ECO patch: [llength $patch_cells] cells to add, [dict size $patch_reused] nets of the release, [llength $patch_sinks] pins to connect"

# Escape the brackets of a netlist name as the database holds it
proc patch_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Centre of the changed registers
set patch_x 0
set patch_y 0
foreach entry $patch_sinks {
  lassign [[$patch_block findInst [patch_name [lindex $entry 0]]] getLocation] x y
  incr patch_x $x
  incr patch_y $y
}
set patch_x [expr {$patch_x / [llength $patch_sinks]}]
set patch_y [expr {$patch_y / [llength $patch_sinks]}]

# Take the layout net of a function whose driver lies nearest the changed registers
proc patch_nearest {candidates} {
  global patch_block patch_x patch_y
  set best NULL
  set best_distance 0
  foreach name $candidates {
    set net [$patch_block findNet [patch_name $name]]
    if {$net eq "NULL"} {
      error "net $name of the layout is not in the database"
    }
    set distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $patch_x) + abs($y - $patch_y)}]
      }
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Find the database's net for a net of the changed netlist
# Each constant pin gets a tie cell of its own, as the release's constant pins do.
set patch_nets {}
set patch_added {}
set patch_count 0
proc patch_net {name} {
  global patch_nets patch_reused patch_block patch_db patch_prefix patch_count patch_added tie_low tie_high
  if {[dict exists $patch_nets $name]} {
    return [dict get $patch_nets $name]
  }
  if {[dict exists $patch_reused $name]} {
    lassign [dict get $patch_reused $name] kind value
    if {$kind eq "CONST"} {
      lassign [expr {$value eq "1" ? $tie_high : $tie_low}] tie_cell tie_port
      set tie [odb::dbInst_create $patch_block [$patch_db findMaster $tie_cell] ${patch_prefix}tie_[incr patch_count]]
      lappend patch_added $tie
      set net [odb::dbNet_create $patch_block ${patch_prefix}net_$patch_count]
      [$tie findITerm $tie_port] connect $net
      return $net
    } else {
      set net [patch_nearest $value]
    }
  } else {
    set net [odb::dbNet_create $patch_block ${patch_prefix}net_[incr patch_count]]
  }
  dict set patch_nets $name $net
  return $net
}

# Add the cells
set patch_names {}
foreach entry $patch_cells {
  lassign $entry name master connections
  set cell [odb::dbInst_create $patch_block [$patch_db findMaster $master] ${patch_prefix}[incr patch_count]]
  if {$cell eq "NULL"} {
    error "cell $master of $name cannot be created"
  }
  lappend patch_added $cell
  dict set patch_names $name [$cell getName]
  foreach connection $connections {
    lassign $connection pin net_name
    [$cell findITerm $pin] connect [patch_net $net_name]
  }
}

# Move the changed register pins to the new logic
set patch_old_nets {}
foreach entry $patch_sinks {
  lassign $entry instance_name pin net_name
  set instance [$patch_block findInst [patch_name $instance_name]]
  if {$instance eq "NULL"} {
    error "register $instance_name of the patch is not in the layout"
  }
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  if {$old ne "NULL"} {
    lappend patch_old_nets $old
  }
}

# Remove the logic that no longer drives anything
# Only combinational cells go, found backward from the nets the register pins left. A net keeps
# its driver while any input pin or port still reads it.
proc patch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set patch_removed {}
set patch_removed_nets 0
set queue {}
foreach net $patch_old_nets {
  lappend queue [$net getName]
}
while {$queue ne ""} {
  set net [$patch_block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [patch_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [patch_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend patch_removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr patch_removed_nets
  }
}
puts "ECO patch: [llength $patch_added] cells added, [llength $patch_removed] cells removed, $patch_removed_nets nets removed"

set patch_new {}
foreach cell $patch_added {
  dict set patch_new [$cell getName] 1
}

# Place each new cell at the middle of the cells it connects to
# Cells that meet only new cells take their place in a later pass. Legalisation follows the
# repairs and moves only new and resized cells.
set unplaced $patch_added
for {set pass 0} {$unplaced ne "" && $pass < 20} {incr pass} {
  set waiting {}
  foreach cell $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $cell && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $cell
      continue
    }
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    $cell setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {$unplaced ne ""} {
  error "[llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Size the new cells for the paths through them
# The release's cells are held meanwhile, so that this repair only sizes the new ones. The stage's
# own repairs follow and find less to do, and a release cell sized up there may have to move.
set patch_held {}
foreach cell [$patch_block getInsts] {
  if {![dict exists $patch_new [$cell getName]] && ![$cell isDoNotTouch]} {
    $cell setDoNotTouch 1
    lappend patch_held $cell
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -max_utilization 75
foreach cell $patch_held {
  $cell setDoNotTouch 0
}
unset patch_held

# Record the change
set stream [open $build_dir/eco/patch_cells.txt w]
foreach cell $patch_added {
  puts $stream "added [$cell getName] [[$cell getMaster] getName]"
}
foreach name $patch_removed {
  puts $stream "removed $name"
}
close $stream
