# Pin placement

# Pin order along each edge, by port name
# West and east run from north to south, north and south from west to east. Bus bits run from the
# most significant down.
set west_north {
  host_in_valid host_in_sop host_in_eop host_in_byte_valid host_in_data host_in_ready
  host_fc_valid host_fc_p_hdr host_fc_np_hdr host_fc_cpl_hdr host_fc_p_data host_fc_np_data host_fc_cpl_data
}
set west_middle {
  core_clk core_rst_n ref_clk ref_rst_n
}
set west_south {
  pm_req pm_req_kind pm_link_state pm_ack pm_nak pm_exit_req
  host_out_ready host_out_valid host_out_sop host_out_eop host_out_byte_valid host_out_data
}
set east_edge {
  tun_out_ready tun_out_valid tun_out_sop tun_out_eop tun_out_byte_valid tun_out_data
  tun_fc_valid tun_fc_p_hdr tun_fc_np_hdr tun_fc_cpl_hdr tun_fc_p_data tun_fc_np_data tun_fc_cpl_data
  tun_in_valid tun_in_sop tun_in_eop tun_in_byte_valid tun_in_data tun_in_ready
}
set north_edge {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
  apb_clk apb_rst_n
  apb_prdata apb_pready apb_pslverr
}
set south_edge {
  scan_en scan_mode scan_in scan_out
}

set pin_length 0.5
set dbu [$block getDbUnitsPerMicron]

# Group the block's signal ports by name, bits from the most significant down
set port_bits {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict lappend port_bits $name [list $bit [$bterm getName]]
}

proc ordered_ports {names} {
  global port_bits
  set ordered {}
  foreach name $names {
    if {![dict exists $port_bits $name]} {
      error "pin order names $name, which is not a port of the block"
    }
    foreach bit [lsort -integer -decreasing -index 0 [dict get $port_bits $name]] {
      lappend ordered [lindex $bit 1]
    }
    dict unset port_bits $name
  }
  return $ordered
}

# Free track positions of a layer along an edge, in microns, clear of supply straps
proc edge_tracks {edge layer_name low high} {
  global block dbu pin_length die_width die_height core_margin
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set vertical [expr {$edge in {west east}}]
  set coordinates [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]

  # Straps that reach the edge
  set depth [expr {round(($core_margin + 2 * $pin_length) * $dbu)}]
  set far [expr {round(($vertical ? $die_width : $die_height) * $dbu)}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] near_low near_high along_low along_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] near_low near_high along_low along_high
        }
        set at_low_edge [expr {$near_low < $depth}]
        set at_high_edge [expr {$near_high > $far - $depth}]
        if {($edge in {west south} && $at_low_edge) || ($edge in {east north} && $at_high_edge)} {
          lappend straps [list [expr {$along_low - $pitch}] [expr {$along_high + $pitch}]]
        }
      }
    }
  }

  set free {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$coordinate > [lindex $strap 0] && $coordinate < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spread ports evenly over a stretch of an edge, alternating over the layers given
proc place_edge_pins {edge layers ports low high} {
  global pin_length die_width die_height
  set layer_count [llength $layers]
  for {set index 0} {$index < $layer_count} {incr index} {
    set layer [lindex $layers $index]
    set share {}
    for {set i $index} {$i < [llength $ports]} {incr i $layer_count} {
      lappend share [lindex $ports $i]
    }
    if {![llength $share]} {
      continue
    }
    set free [edge_tracks $edge $layer $low $high]
    if {[llength $free] < 2 * [llength $share]} {
      error "$edge edge: [llength $share] pins on $layer need two tracks each, and only [llength $free] are free"
    }
    if {$edge in {west east}} {
      set free [lreverse $free]
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set step [expr {double([llength $free]) / [llength $share]}]
    for {set i 0} {$i < [llength $share]} {incr i} {
      set along [lindex $free [expr {int(($i + 0.5) * $step)}]]
      switch $edge {
        west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
        east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
        north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
        south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      }
      place_pin -pin_name [lindex $share $i] -layer $layer -location $location -pin_size $size -placed_status
    }
  }
}

# Stretches of each edge
# West and east pins lie in the middle band between the macro rows, with the clocks and resets at
# the centre of the west edge. North and south pins come through the gap between the low and
# high pairs.
set band_low [expr {$core_bottom + $wake_height + $halo}]
set band_high [expr {$core_top - $wake_height - $halo}]
set centre [expr {$die_height / 2}]
set gap_low [expr {[dict get $row_x odd_low] + $wake_width + $halo}]
set gap_high [expr {[dict get $row_x even_high] - $halo}]

place_edge_pins west {M4 M6} [ordered_ports $west_north] [expr {$centre + 2}] $band_high
place_edge_pins west {M4} [ordered_ports $west_middle] [expr {$centre - 2}] [expr {$centre + 2}]
place_edge_pins west {M4 M6} [ordered_ports $west_south] $band_low [expr {$centre - 2}]
place_edge_pins east {M4 M6} [ordered_ports $east_edge] $band_low $band_high
place_edge_pins north {M5} [ordered_ports $north_edge] $gap_low $gap_high
place_edge_pins south {M5} [ordered_ports $south_edge] $gap_low $gap_high

if {[dict size $port_bits]} {
  error "ports without a place in the pin order: [dict keys $port_bits]"
}
puts "Pins: [llength [$block getBTerms]] ports placed"
