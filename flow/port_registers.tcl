# Port registers at their pins

# Sourced by the placement stage ahead of global placement. Each register that an input pin
# feeds, each register that drives an output pin (the egress output registers and the credit
# limits), and each egress control register that its store's ready pin reaches is put on a legal
# site beside its pin and held FIRM, so that the placer builds the rest of the logic around it.
# Run 23 read 69 to 77 ps of wire on the input paths and 71 to 91 ps on the ready paths with these
# registers in the middle of the core. With only the control registers beside the ready pins, the
# ready paths still crossed the core to the output registers' clock-gate clones (run 26).
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_core [$port_block getCoreArea]

# Rows and what already stands on them
# The taps and end caps are placed by the floorplan, and every register found here is placed
# between them.
set port_rows {}
foreach row [$port_block getRows] {
  set box [$row getBBox]
  lappend port_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set port_rows [lsort -integer -index 0 $port_rows]
set port_row_height [expr {[[[lindex [$port_block getRows] 0] getSite] getHeight]}]
set port_site_width [expr {[[[lindex [$port_block getRows] 0] getSite] getWidth]}]
set port_taken {}
foreach inst [$port_block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend port_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Registers of a pin
proc port_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_input_registers {bterm} {
  set registers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [port_is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# An output register drives its pin directly or through a few inverters and buffers
proc port_output_register {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[port_is_register $inst]} {
      return [list $inst]
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Free x on a row from the edge inward, past what stands there
proc port_free_x {row_y low high width from_west} {
  global port_taken port_site_width
  set spans [expr {[dict exists $port_taken $row_y] ? [dict get $port_taken $row_y] : {}}]
  if {$from_west} {
    set x $low
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [lindex $span 1]
          set moved 1
        }
      }
    }
    set x [expr {$low + (($x - $low + $port_site_width - 1) / $port_site_width) * $port_site_width}]
  } else {
    set x [expr {$high - $width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {[lindex $span 0] - $width}]
          set moved 1
        }
      }
    }
    set x [expr {$low + (($x - $low) / $port_site_width) * $port_site_width}]
  }
  return $x
}

# Put registers on the rows nearest a point, no deeper than depth from the edge
# The row list is searched outward from the point, so that a column of registers along an edge
# keeps the order of its pins.
proc port_place {inst target_y from_west depth} {
  global port_rows port_taken port_dbu port_core
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  foreach entry $port_rows {
    lassign $entry row_y low high orient
    set x [port_free_x $row_y $low $high $width $from_west]
    if {$x < $low || $x + $width > $high} {
      continue
    }
    set inward [expr {$from_west ? $x + $width - [$port_core xMin] : [$port_core xMax] - $x}]
    if {$inward > $depth} {
      continue
    }
    set cost [expr {abs($row_y - $target_y) + $inward}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $x $row_y $orient]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free site within [expr {$depth / $port_dbu}] um of the edge for [$inst getName]"
  }
  lassign $best x row_y orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend port_taken $row_y [list $x [expr {$x + $width}]]
}

proc port_pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_from_west {bterm} {
  global port_core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {[$box xMin] < ([$port_core xMin] + [$port_core xMax]) / 2}]
}

# Collect the port registers by pin
set port_depth [expr {round(12 * $port_dbu)}]
set port_pairs {}
set port_seen {}
foreach bterm [$port_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(host_|pm_|tun_)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [port_input_registers $bterm]
  } else {
    set registers [port_output_register $bterm]
  }
  foreach inst $registers {
    if {![dict exists $port_seen $inst]} {
      dict set port_seen $inst 1
      lappend port_pairs [list [port_pin_y $bterm] [port_from_west $bterm] $inst]
    }
  }
}
set port_pairs [lsort -integer -index 0 $port_pairs]
foreach pair $port_pairs {
  lassign $pair y from_west inst
  port_place $inst $y $from_west $port_depth
}
puts "Port registers: [llength $port_pairs] registers placed beside their pins"

# Put the egress control beside its ready pin
# The ready pin reaches only the egress's slot pointers, count, output valid, slot release and
# output gate enable. Those registers stand beside the pin, and the enable logic follows them.
set egress_count 0
foreach {store ready} {u_t2h_store host_out_ready u_h2t_store tun_out_ready} {
  set bterm [$port_block findBTerm $ready]
  set y [port_pin_y $bterm]
  set from_west [port_from_west $bterm]
  foreach inst [$port_block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[port_is_register $inst] && [regexp "^$store\\.egress\\.(count|read_slot|write_slot|out_valid|release_slot)" [$inst getName]]} {
      port_place $inst $y $from_west $port_depth
      incr egress_count
    }
  }
}
puts "Port registers: $egress_count egress control registers placed beside their ready pins"
