# Spare cell groups on the routed database

# The ECO stage sources this script in its first round, with the wires held aside, ahead of its
# repairs. ECO_SPARES names the group list of eco/spare_plan.py. The stage's legalisation then
# moves only the new cells into free sites next to their group's centre.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_file $::env(ECO_SPARES)
set spare_units [$spare_block getDbUnitsPerMicron]
puts "ECO spares: reading $spare_file"

# Read the groups and their cells
set spare_groups {}
set spare_kinds {}
set spare_ties {}
set stream [open $spare_file]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    group {
      lappend spare_groups [lrange $line 1 end]
    }
    cell {
      lassign [lrange $line 1 end] kind role master count
      dict lappend spare_kinds $kind [list $role $master $count]
    }
    tie {
      dict set spare_ties [lindex $line 1] [lindex $line 2]
    }
    default {
      error "spare line not understood: $line"
    }
  }
}
close $stream
puts "ECO spares: [llength $spare_groups] groups"

# Find the free core_clk leaf buffers
# A spare flop takes the nearest leaf buffer of free registers that drives at most 12 sinks, so
# that it is clocked like its neighbours and a later fix needs no change to the tree.
set spare_leaves {}
foreach inst [$spare_block getInsts] {
  if {[regexp {^core_clk_leaf_buffer_\d+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    lappend spare_leaves [list $inst $net $x $y]
  }
}
if {$spare_leaves eq ""} {
  error "no core_clk leaf buffer found"
}
puts "ECO spares: [llength $spare_leaves] core_clk leaf buffers"

proc spare_leaf_net {x y} {
  global spare_leaves
  set best NULL
  set best_distance 0
  foreach leaf $spare_leaves {
    lassign $leaf inst net leaf_x leaf_y
    if {[llength [$net getITerms]] > 12} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no core_clk leaf buffer with room near ($x, $y)"
  }
  return $best
}

# Make a cell of a group at its centre
proc spare_cell {name master x y} {
  global spare_block spare_db spare_added
  set cell [odb::dbInst_create $spare_block [$spare_db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spare $name of $master cannot be created"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend spare_added $cell
  return $cell
}

# Add each group
# The inputs of NAND, NOR, OAI and XNOR spares go to the high tie, those of inverters, buffers,
# delay cells, AOI, AO22 and flops to the low tie, 19 pins or fewer each. Every output is left open.
set spare_added {}
set spare_nets {}
set high_roles {nand2 nor2 oai21 xnor2}
foreach group $spare_groups {
  lassign $group group_name kind x_um y_um
  set x [expr {round($x_um * $spare_units)}]
  set y [expr {round($y_um * $spare_units)}]
  set tie_nets {}
  foreach role {tie_high tie_low} {
    set tie [spare_cell spare_${group_name}_$role [dict get $spare_ties $role] $x $y]
    set net [odb::dbNet_create $spare_block spare_${group_name}_${role}_net]
    lappend spare_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set tie_nets $role $net
  }
  if {![dict exists $spare_kinds $kind]} {
    error "group $group_name has kind $kind, which lists no cells"
  }
  foreach entry [dict get $spare_kinds $kind] {
    lassign $entry role master count
    for {set index 1} {$index <= $count} {incr index} {
      set cell [spare_cell spare_${group_name}_${role}_$index $master $x $y]
      set tie [dict get $tie_nets [expr {[lsearch -exact $high_roles $role] >= 0 ? "tie_high" : "tie_low"}]]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [spare_leaf_net $x $y]
        } else {
          $iterm connect $tie
        }
      }
    }
  }
}
puts "ECO spares: [llength $spare_added] cells added"

# Keep a free site on each side of every spare
# The site was meant to keep the register pins next to a spare accessible after run 19's DRT-1231. That
# stop came from a kept wire ending on a pin at a router box's edge, not from the pin's access, so the
# site does not prevent it (design review, Z2). It stays, so that release 1.2 rebuilds unchanged.
set_placement_padding -instances [get_cells spare_*] -left 1 -right 1

# Keep the repairs off the spares and their ties
# The flag is set once every pin is connected, supplies too, since the database refuses to connect
# a pin of a cell that already carries it and global_connect skips such a cell.
global_connect
foreach cell $spare_added {
  $cell setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Record the spares
set stream [open $build_dir/eco/spare_cells.txt w]
foreach cell $spare_added {
  puts $stream "added [$cell getName] [[$cell getMaster] getName]"
}
close $stream
