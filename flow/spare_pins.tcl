# Spare pin blockages

# Keep other nets off the spares' pins
# The access track kept free for a tie net crosses the pins of some spares, so the detailed router
# may run another net along it over an open output or over a tied input beyond the tie's via
# (run 29 left spare_2_5_xnor2_1/A under net9478 on M2 that way). Sourced by the ECO stage on the
# routed block, this blocks each stretch of a spare's pin that no blockage covers and no wire of
# the pin's own nets holds, and lists in spare_pin_nets the nets already over a pin or beside a
# new blockage, which the stage then routes again.
set block [ord::get_db_block]
set tech [$block getTech]
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]
set spacing [$m2 getSpacing]
set bucket_size 2000

# Grid keys of the buckets that a rectangle touches
proc bucket_keys {box} {
  global bucket_size
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set column [expr {$x0 / $bucket_size}]} {$column <= $x1 / $bucket_size} {incr column} {
    for {set line [expr {$y0 / $bucket_size}]} {$line <= $y1 / $bucket_size} {incr line} {
      lappend keys $column,$line
    }
  }
  return $keys
}

# Cut a rectangle out of a list of rectangles
proc cut_box {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
      lappend pieces $box
      continue
    }
    if {$y0 < $cy0} {
      lappend pieces [list $x0 $y0 $x1 $cy0]
    }
    if {$y1 > $cy1} {
      lappend pieces [list $x0 $cy1 $x1 $y1]
    }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$x0 < $cx0} {
      lappend pieces [list $x0 $low $cx0 $high]
    }
    if {$x1 > $cx1} {
      lappend pieces [list $cx1 $low $x1 $high]
    }
  }
  return $pieces
}

# Fit a blockage of the end-of-line width over a stretch
# A blockage narrower than the M2 end-of-line width has line ends of its own, whose keep-out boxes
# the router cannot clear beside a tie's access via (Lef58EolKeepOut markers). A narrow stretch is
# widened about its middle, or else from one side away from the tie wires' keep-out, and is left
# open where neither fits.
set end_width [expr {[$m2 getWidth] + 8}]
proc fit_blockage {box keepouts} {
  global end_width
  lassign $box x0 y0 x1 y1
  set spans {}
  foreach {low high} [list $x0 $x1 $y0 $y1] {
    if {$high - $low >= $end_width} {
      lappend spans [list [list $low $high]]
      continue
    }
    set start [expr {($low + $high) / 2 - $end_width / 2}]
    lappend spans [list [list $start [expr {$start + $end_width}]] \
      [list $low [expr {$low + $end_width}]] [list [expr {$high - $end_width}] $high]]
  }
  foreach across [lindex $spans 0] {
    foreach upright [lindex $spans 1] {
      lassign $across left right
      lassign $upright bottom top
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$left < $kx1 && $right > $kx0 && $bottom < $ky1 && $top > $ky0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left $bottom $right $top]
      }
    }
  }
  return ""
}

# Shapes of a wire on M2 and V1 near the search grid
# A via gives the boxes of its definition on each layer. Shapes whose box misses every bucket of
# the grid are skipped, which keeps the pass over all nets short.
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set wire_shape [odb::new_dbWirePathShape]
proc wire_boxes {wire} {
  global wire_paths wire_path wire_shape search_grid via_boxes
  set boxes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set near 0
      foreach key [bucket_keys $box] {
        if {[info exists search_grid($key)]} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M2"} {
          lappend boxes [list M2 {*}$box]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set name [$via getName]
      if {![info exists via_boxes($name)]} {
        set via_boxes($name) {}
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in {M2 V1}} {
            lappend via_boxes($name) [list $layer [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      }
      lassign [$shape getViaXY] x y
      foreach via_box $via_boxes($name) {
        lassign $via_box layer x0 y0 x1 y1
        lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

# Collect the open outputs and the inputs of the logic spares
# The pin rectangles are placed by hand from the cell's box and orientation, as spares.tcl draws
# its blockages. A pin's own nets are its group's tie nets and the net on the pin.
set pins {}
set spare_count 0
set pin_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+_\d+|extra_\d+)_} $name -> group] || [regexp {_tie_(high|low)$} $name]} {
    continue
  }
  incr spare_count
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "$name has orientation $orient"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      continue
    }
    set own [list spare_${group}_tie_high_net spare_${group}_tie_low_net]
    if {$net ne "NULL" && [$net getName] ni $own} {
      lappend own [$net getName]
    }
    incr pin_count
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        set left [$box xMin]
        set right [$box xMax]
        set bottom [$box yMin]
        set top [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
        }
        lappend pins [list $name/[[$iterm getMTerm] getName] $own \
          [list [expr {[$bbox xMin] + $left}] [expr {[$bbox yMin] + $bottom}] \
            [expr {[$bbox xMin] + $right}] [expr {[$bbox yMin] + $top}]]]
      }
    }
  }
}
puts "Spare pins: $pin_count open outputs and inputs on $spare_count logic spares, [llength $pins] M1 rectangles"
if {$pins eq ""} {
  error "no pin of a logic spare found"
}

# Grid the pin rectangles for the wire search
array unset search_grid
foreach pin $pins {
  foreach key [bucket_keys [lindex $pin 2]] {
    lappend search_grid($key) [concat {M2 V1} [lrange $pin 1 2]]
  }
}

# Grid the M2 blockages already drawn
array unset blockage_grid
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
    continue
  }
  set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach key [bucket_keys $rectangle] {
    lappend blockage_grid($key) $rectangle
  }
}

# Find the stretches of each pin that no blockage covers
set open_stretches {}
foreach entry $pins {
  lassign $entry pin own box
  set pieces [list $box]
  foreach key [bucket_keys $box] {
    if {[info exists blockage_grid($key)]} {
      foreach blockage $blockage_grid($key) {
        set pieces [cut_box $pieces $blockage]
      }
    }
  }
  foreach piece $pieces {
    lappend open_stretches [list $pin $own $piece]
  }
}
puts "Spare pins: [llength $open_stretches] stretches of pin M1 not under an M2 blockage"

# Keep clear of the wires of the pins' own nets
# A tied input's free stretch begins at the line end of its tie wire, so along the M2 tracks the
# keep-out is the rule's end-to-end spacing of 0.031 um, and one M2 spacing across them.
set end_spacing 32
array unset own_keepouts
foreach stretch $open_stretches {
  set own [lindex $stretch 1]
  if {[info exists own_keepouts($own)]} {
    continue
  }
  set own_keepouts($own) {}
  foreach name $own {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_boxes [$net getWire]] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M2"} {
        lappend own_keepouts($own) [list [expr {$x0 - $end_spacing}] [expr {$y0 - $spacing}] \
          [expr {$x1 + $end_spacing}] [expr {$y1 + $spacing}]]
      }
    }
  }
}

# Block the stretches that the own wires leave free
set closed 0
set held 0
set narrow 0
set new_blockages {}
foreach stretch $open_stretches {
  lassign $stretch pin own box
  set pieces [list $box]
  foreach keepout $own_keepouts($own) {
    set pieces [cut_box $pieces $keepout]
  }
  if {$pieces eq ""} {
    incr held
    continue
  }
  foreach piece $pieces {
    set blockage [fit_blockage $piece $own_keepouts($own)]
    if {$blockage eq ""} {
      incr narrow
      continue
    }
    odb::dbObstruction_create $block $m2 {*}$blockage
    odb::dbObstruction_create $block $v1 {*}$piece
    lappend new_blockages [list $pin $own $blockage]
    incr closed
  }
}
puts "Spare pins: $closed stretches blocked on M2 and V1, $held held by their own wires, $narrow left open beside them"

# Search one spacing around each new blockage too
foreach blockage $new_blockages {
  lassign $blockage pin own box
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  foreach key [bucket_keys $grown] {
    lappend search_grid($key) [list M2 {} $own $grown]
  }
}

# Find the other nets over the spares' pins
set found {}
set wired_before 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr wired_before
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set meets 0
  foreach shape [wire_boxes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    foreach key [bucket_keys [lrange $shape 1 4]] {
      if {![info exists search_grid($key)]} {
        continue
      }
      foreach entry $search_grid($key) {
        lassign $entry first_layer second_layer own box
        if {$layer ne $first_layer && $layer ne $second_layer} {
          continue
        }
        if {$name in $own} {
          continue
        }
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set meets 1
          break
        }
      }
      if {$meets} {
        break
      }
    }
    if {$meets} {
      break
    }
  }
  if {$meets} {
    lappend found $net
  }
}
puts "Spare pins: [llength $found] other nets on M2 or V1 over a spare's pin or beside its new blockage"
set spare_pin_nets {}
foreach net $found {
  if {[llength [$net getGuides]] == 0} {
    error "[$net getName] lies over a spare's pin but has no route guides to route it again"
  }
  lappend spare_pin_nets [$net getName]
}
