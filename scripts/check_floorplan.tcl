# Floorplan and scan target check

source flow/setup.tcl
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set final_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
puts "Checking $database"
read_libraries slow
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {passed what} {
  global failures
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect - $target_aspect) <= 0.02}] \
  "core is [format %.2f $core_width] by [format %.2f $core_height] um, height to width [format %.3f $aspect] (target $target_aspect, west and east long)"

# Utilization with macros, taps and every placed cell but fill and decap
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# Judge the final design in the specification's window of 48 to 52%, and a placement by the same top
# with room below it for the tree, repair and hold buffers still to come
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set highest [expr {$target_utilization + 0.02}]
set lowest [expr {$final_stage ? $target_utilization - 0.02 : $target_utilization - 0.08}]
result [expr {$utilization >= $lowest && $utilization <= $highest}] \
  "utilization [format %.1f [expr {100 * $utilization}]]% with macros (window [format %.0f [expr {100 * $lowest}]] to [format %.0f [expr {100 * $highest}]]% at [expr {$final_stage ? "the final design" : "placement"}])"

# Side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

# Macros: orientation, place, keep-out and facing pins
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  result [expr {$orientation in {R0 MY}}] "$name is $orientation (N or MY)"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside "$name lies inside the core"

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "$name has a halo"
    continue
  }
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  set intruding 0
  foreach row $rows {
    if {[$row xMin] < [lindex $keep_out 2] && [$row xMax] > [lindex $keep_out 0] && \
        [$row yMin] < [lindex $keep_out 3] && [$row yMax] > [lindex $keep_out 1]} {
      incr intruding
    }
  }
  result [expr {$intruding == 0}] "$name has a halo of [microns [$halo xMin]] um with no row inside it"

  # The nearest macro on the pin side must face back across a channel
  set side [pin_side $inst]
  set facing ""
  set distance ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
      set facing $other
      set distance $gap
    }
  }
  set facing_back [expr {$facing ne "" && [pin_side $facing] eq ($side eq "west" ? "east" : "west")}]
  set channel [expr {$distance ne "" && $distance >= [$halo xMin] + [$halo xMax]}]
  result [expr {$facing_back && $channel}] \
    "$name faces [expr {$facing eq "" ? "no macro" : [$facing getName]}] across a [expr {$distance eq "" ? 0 : [microns $distance]}] um channel"
}

# Pin edges by port name
set planned_edges {
  host_*    west
  pm_*      west
  core_clk  west
  core_rst_n west
  ref_clk   west
  ref_rst_n west
  tun_*     east
  apb_*     north
  scan_*    south
}
set middle_ports {core_clk core_rst_n ref_clk ref_rst_n}
set first_layer [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last_layer [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set misplaced {}
set off_layer {}
set off_middle {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set edge ""
  set planned ""
  foreach {pattern side} $planned_edges {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $first_layer || $level > $last_layer} {
        lappend off_layer $name
      }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {$name in $middle_ports} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($y - ([$die yMin] + [$die yMax]) / 2.0) > [$die dy] / 10.0} {
          lappend off_middle $name
        }
      }
    }
  }
  if {$planned eq "" || $edge ne $planned} {
    lappend misplaced "$name ([expr {$edge eq "" ? "not placed" : $edge}])"
  }
}
result [expr {![llength $misplaced]}] "every port on its planned edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
result [expr {![llength $off_middle]}] "clocks and resets at the middle of the west edge[expr {[llength $off_middle] ? ": $off_middle" : ""}]"
result [expr {![llength $off_layer]}] "signal pins on [join $signal_layers { to }][expr {[llength $off_layer] ? ": [lrange $off_layer 0 9]" : ""}]"

# Routing layers
result [expr {$signal_layers eq {M2 M7}}] "flow routes signals on [join $signal_layers { to }] (M2 to M7)"
result [expr {[lsort [dict keys $supply_layers]] eq $supply_pin_layers && $supply_pin_layers eq {M8 M9}}] "supply pins on [lsort [dict keys $supply_layers]] (M8 and M9)"

# Reserved M7 bands
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set half_wire [expr {[$reserved getWidth] / 2}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set core_tracks 0
set covered 0
foreach track [[$block findTrackGrid $reserved] getGridX] {
  if {$track < [$core xMin] || $track > [$core xMax]} {
    continue
  }
  incr core_tracks
  foreach band $bands {
    if {$track - $half_wire >= [lindex $band 0] && $track + $half_wire <= [lindex $band 1]} {
      incr covered
      break
    }
  }
}
set fraction [expr {$core_tracks ? double($covered) / $core_tracks : 0}]
result [expr {abs($fraction - $reserved_fraction) <= 0.01}] \
  "$covered of $core_tracks $reserved_layer tracks in [llength $bands] blockage bands, [format %.1f [expr {100 * $fraction}]]% (a third)"

set full_height 1
set pitches {}
set previous ""
foreach band $bands {
  if {[lindex $band 2] > [$core yMin] || [lindex $band 3] < [$core yMax]} {
    set full_height 0
  }
  set centre [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
  if {$previous ne ""} {
    lappend pitches [expr {$centre - $previous}]
  }
  set previous $centre
}
set even [expr {[llength $bands] >= 2 && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= 2 * [$reserved getPitch]}]
result [expr {$full_height && $even}] "$reserved_layer bands span the core's height at an even pitch"

# Supply shapes and vias on M7 stay out of the bands
set intruding 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$reserved ni $layers} {
        continue
      }
      foreach band $bands {
        if {[$box xMin] < [lindex $band 1] && [$box xMax] > [lindex $band 0]} {
          incr intruding
        }
      }
    }
  }
}
result [expr {$intruding == 0}] "no supply strap or via on $reserved_layer inside a band"

# Scan flops
# A flop with an asynchronous set or reset has no ASAP7 scan twin. It may stay only where that pin
# comes straight from a raw reset port, in a reset synchronizer.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc reset_stage {inst} {
  foreach pin {SETN RESETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [string match *_rst_n [source_port $iterm]]} {
      return 1
    }
  }
  return 0
}

set flops 0
set scan 0
set plain {}
set loose_enable {}
set kept {}
set spares 0
set enabled_spares {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]

  # Hold the spare flops apart, with their scan enable tied
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {[source_port [$inst findITerm SE]] eq "scan_en"} {
      lappend enabled_spares [$inst getName]
    }
    continue
  }
  incr flops
  if {[string match SDFH* $master]} {
    incr scan
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      lappend loose_enable [$inst getName]
    }
  } elseif {[reset_stage $inst]} {
    lappend kept [$inst getName]
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
result [expr {$flops > 0 && ![llength $plain]}] \
  "$scan of $flops flops are scan flops, [llength $kept] reset synchronizer stages kept[expr {[llength $plain] ? ", plain: [lrange $plain 0 9]" : ""}]"
result [expr {$scan > 0 && ![llength $loose_enable]}] \
  "every scan enable comes from scan_en[expr {[llength $loose_enable] ? ": [llength $loose_enable] do not, [lrange $loose_enable 0 4]" : ""}]"
if {$spares > 0} {
  result [expr {![llength $enabled_spares]}] \
    "$spares spare flops with the scan enable off scan_en[expr {[llength $enabled_spares] ? ": [llength $enabled_spares] on it, [lrange $enabled_spares 0 4]" : ""}]"
}

if {$failures} {
  puts "Floorplan check: $failures targets missed"
  exit 1
}
puts "Floorplan check: every target met"
