# Hand-off LEF abstract check against the routed database

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set lef_file $::env(CHECK_LEF)
puts "Checking $lef_file against $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

proc rect_text {rect} {
  return "([join [lmap value $rect {microns $value}] { }])"
}

proc area {rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Rectangles of a list that overlap, found by a sweep in x
proc overlapping_pairs {rects} {
  set sorted [lsort -integer -index 0 $rects]
  set pairs 0
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    set a [lindex $sorted $i]
    for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
      set b [lindex $sorted $j]
      if {[lindex $b 0] >= [lindex $a 2]} {
        break
      }
      if {[overlaps $a $b]} {
        incr pairs
      }
    }
  }
  return $pairs
}

# Write the database's pins and free regions for the GDS check
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set database_pins {}
set free_regions {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend database_pins [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# Only the reserved layer's obstructions are the chip's bands. The others are the spares' pin
# blockages, which the abstract must cover.
set pin_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer eq $reserved_layer} {
    dict lappend free_regions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict incr pin_blockages $layer
  }
}
set blockage_text {}
dict for {layer count} $pin_blockages {
  lappend blockage_text "$count on $layer"
}
set band_count [expr {[dict exists $free_regions $reserved_layer] ? [llength [dict get $free_regions $reserved_layer]] : 0}]
puts "Checking $band_count reserved $reserved_layer bands as free regions, and not the pin blockages ([join $blockage_text {, }])"
if {[info exists ::env(CHECK_DUMP)]} {
  set stream [open $::env(CHECK_DUMP) w]
  puts $stream "database\t$database"
  puts $stream "dbu\t[expr {int($dbu)}]"
  puts $stream "die\t[join $die_rect \t]"
  dict for {name shapes} $database_pins {
    set bterm [$block findBTerm $name]
    foreach shape $shapes {
      puts $stream "pin\t$name\t[$bterm getSigType]\t[join $shape \t]"
    }
  }
  dict for {layer rects} $free_regions {
    foreach rect $rects {
      puts $stream "free\t$layer\t[join $rect \t]"
    }
  }
  puts $stream "end"
  close $stream
  puts "Wrote the database's [dict size $database_pins] pins to $::env(CHECK_DUMP)"
}

# Read the abstract back
read_lef -library $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $lef_file has no macro $design"
  exit 1
}

# Outline
result [expr {[$master getType] eq "BLOCK"}] "macro $design is of class [$master getType]"
set origin [$master getOrigin]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [lindex $origin 0] == 0 && [lindex $origin 1] == 0}]
result $size_ok "outline [microns [$master getWidth]] by [microns [$master getHeight]] um at origin ([join $origin { }]), die [microns [$die dx]] by [microns [$die dy]] um"

# Pins, their layers and shapes
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $shapes]
}
set missing {}
foreach name [lsort [dict keys $database_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $database_pins $name]} {
    lappend extra $name
  }
}
result [expr {![llength $missing] && ![llength $extra]}] \
  "pin names: [dict size $lef_pins] in the LEF, [dict size $database_pins] in the database, [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"

set moved {}
set retyped {}
dict for {name shapes} $database_pins {
  if {![dict exists $lef_pins $name]} {
    continue
  }
  lassign [dict get $lef_pins $name] io_type sig_type lef_shapes
  set bterm [$block findBTerm $name]
  if {$io_type ne [$bterm getIoType] || $sig_type ne [$bterm getSigType]} {
    lappend retyped $name
  }
  if {[lsort $lef_shapes] ne [lsort $shapes]} {
    lappend moved $name
  }
}
set detail {}
foreach name [lrange $moved 0 2] {
  set lef_shapes [lindex [dict get $lef_pins $name] 2]
  set shapes [dict get $database_pins $name]
  lappend detail "$name LEF [lindex $lef_shapes 0 0] [rect_text [lrange [lindex $lef_shapes 0] 1 4]] database [lindex $shapes 0 0] [rect_text [lrange [lindex $shapes 0] 1 4]]"
}
result [expr {![llength $moved]}] "pin shapes and layers: [llength $moved] of [dict size $database_pins] pins differ from the database [join $detail {; }]"
result [expr {![llength $retyped]}] "pin directions and uses: [llength $retyped] differ ([lrange $retyped 0 4])"

# Supply pins only on the strap layers
set supply_layers {}
dict for {name entry} $lef_pins {
  lassign $entry io_type sig_type shapes
  if {$sig_type in {POWER GROUND}} {
    foreach shape $shapes {
      dict incr supply_layers [lindex $shape 0]
    }
  }
}
result [expr {[lsort [dict keys $supply_layers]] eq [lsort $supply_pin_layers]}] \
  "supply pin shapes by layer: $supply_layers (straps on [join $supply_pin_layers { and }])"

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_area [area $die_rect]
set top_signal_layer [lindex $signal_layers 1]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set signal_layer_names [lrange $routing_layers 0 [lsearch $routing_layers $top_signal_layer]]
foreach layer $routing_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {$layer ni $signal_layer_names} {
    result [expr {![llength $rects]}] "$layer: [llength $rects] obstructions above the top signal layer $top_signal_layer"
    continue
  }
  set covered 0.0
  foreach rect $rects {
    set covered [expr {$covered + [area $rect]}]
  }
  set pairs [overlapping_pairs $rects]

  # Signal pins on the layer stay open
  set blocked_pins 0
  set opening_area 0.0
  set spacing [[$tech findLayer $layer] getSpacing]
  dict for {name shapes} $database_pins {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $layer || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [lrange $shape 1 4] x1 y1 x2 y2
      foreach rect $rects {
        if {[overlaps $rect [list $x1 $y1 $x2 $y2]]} {
          incr blocked_pins
          break
        }
      }
      set opening_area [expr {$opening_area + double($x2 - $x1 + 2 * $spacing) * ($y2 - $y1 + 2 * $spacing)}]
    }
  }

  # Free regions stay open and the rest is covered
  set free [expr {[dict exists $free_regions $layer] ? [dict get $free_regions $layer] : {}}]
  set free_area 0.0
  set blocked_free 0
  foreach region $free {
    set free_area [expr {$free_area + [area $region]}]
    foreach rect $rects {
      if {[overlaps $rect $region]} {
        incr blocked_free
      }
    }
  }
  set open_area [expr {$die_area - $covered}]
  set open_ok [expr {$open_area >= $free_area - 0.5 && $open_area <= $free_area + $opening_area + 0.5}]
  result [expr {$pairs == 0 && $blocked_pins == 0 && $blocked_free == 0 && $open_ok}] \
    [format "%s: %d obstructions, %d overlapping pairs, %d signal pins covered, %d of %d free regions covered, %.2f um2 open (free regions %.2f, pin openings up to %.2f)" \
      $layer [llength $rects] $pairs $blocked_pins $blocked_free [llength $free] [expr {$open_area / $dbu / $dbu}] \
      [expr {$free_area / $dbu / $dbu}] [expr {$opening_area / $dbu / $dbu}]]
}

# Each free region of the database spans the die's height or width
foreach {layer regions} $free_regions {
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    set across [expr {($y1 <= [$die yMin] && $y2 >= [$die yMax]) || ($x1 <= [$die xMin] && $x2 >= [$die xMax])}]
    result $across "$layer free region [rect_text $region] crosses the block"
  }
}

if {$failures} {
  puts "LEF check: $failures failures"
  exit 1
}
puts "LEF check: every item passed"
