# Spare cells

source flow/setup.tcl
set_thread_count $thread_count
read_libraries slow
read_db $build_dir/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Write the placed netlist and DEF for the plan
set spare_dir $build_dir/spares
file mkdir $spare_dir $report_dir
write_def $spare_dir/place.def
write_verilog $spare_dir/place.v

# Plan the groups
exec python3 scripts/spare_plan.py plan --netlist $spare_dir/place.v --def $spare_dir/place.def \
  --lef {*}$cell_lefs {*}$macro_lefs --groups $spare_dir/groups.txt --report $report_dir/spare_plan.rpt \
  >@ stdout 2>@ stderr

# Read the groups and their cells
set groups {}
set kinds {}
set ties {}
set stream [open $spare_dir/groups.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    group {
      lappend groups [lrange $line 1 end]
    }
    cell {
      lassign [lrange $line 1 end] kind role master count
      dict lappend kinds $kind [list $role $master $count]
    }
    tie {
      dict set ties [lindex $line 1] [lindex $line 2]
    }
    default {
      error "spare group line not understood: $line"
    }
  }
}
close $stream
puts "Spares: [llength $groups] groups"

# Lock the placed cells, so that legalisation moves only the spares
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Make a cell of a group at its centre
proc spare_cell {name master x y} {
  global block spares
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spare $name of $master cannot be created"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend spares $cell
  return $cell
}

# Add each group
# The inputs of NAND, NOR, OAI and XNOR spares go to the high tie, those of inverters, buffers,
# delay cells, AOI, AO22 and flops to the low tie, 19 pins or fewer each. Every output is left open.
# A spare flop's clock is core_clk itself, so that the tree stage hangs it on a leaf buffer like
# the free registers around it.
set spares {}
set tie_nets {}
set high_roles {nand2 nor2 oai21 xnor2}
set clock_net [$block findNet core_clk]
foreach group $groups {
  lassign $group group_name kind x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set group_ties {}
  foreach role {tie_high tie_low} {
    set tie [spare_cell spare_${group_name}_$role [dict get $ties $role] $x $y]
    set net [odb::dbNet_create $block spare_${group_name}_${role}_net]
    lappend tie_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set group_ties $role $net
  }
  foreach entry [dict get $kinds $kind] {
    lassign $entry role master count
    set tie [dict get $group_ties [expr {$role in $high_roles ? "tie_high" : "tie_low"}]]
    for {set index 1} {$index <= $count} {incr index} {
      set cell [spare_cell spare_${group_name}_${role}_$index $master $x $y]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie
        }
      }
    }
  }
}
puts "Spares: [llength $spares] cells added"

# Legalise the spares with a free site on each side
# The site keeps the blocked pins of the next spare away from each pin's free access track.
set_placement_padding -instances [get_cells spare_*] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalisation moved each group
set worst 0
set worst_cell ""
foreach cell $spares {
  regexp {^spare_(\d+_\d+|extra_\d+)_} [$cell getName] -> group_name
  foreach group $groups {
    if {[lindex $group 0] eq $group_name} {
      set box [$cell getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {hypot($x - [lindex $group 2], $y - [lindex $group 3])}]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell [$cell getName]
      }
      break
    }
  }
}
puts [format "Spares: legalisation moved no spare more than %.2f um from its group's centre (%s)" $worst $worst_cell]

# Hold the spares where they are
# The pin blockages below are drawn at the spares' placed pins, so no later legalisation may move
# or mirror a spare.
foreach cell $spares {
  $cell setPlacementStatus LOCKED
}

# Connect the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Keep the repairs off the spares and their ties
# The flag is set once every pin is connected, supplies too, since global_connect skips a cell
# that carries it. A spare flop stays free of it, since the tree stage moves its clock pin onto a
# leaf net and the database refuses to disconnect a pin of a flagged cell (ODB-0370).
foreach cell $spares {
  if {![string match SDF* [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Placed rectangles of a cell's pin or obstruction shapes on one layer, in database units
proc placed_boxes {inst shapes layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] has orientation $orient"
  }
  set boxes {}
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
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
    lappend boxes [list [expr {[$bbox xMin] + $left}] [expr {[$bbox yMin] + $bottom}] \
      [expr {[$bbox xMin] + $right}] [expr {[$bbox yMin] + $top}]]
  }
  return $boxes
}

proc pin_boxes {iterm layer} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  return [placed_boxes [$iterm getInst] $shapes $layer]
}

# Cut a band of y out of a list of rectangles
proc cut_band {boxes low high} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $low || $y0 >= $high} {
      lappend pieces $box
      continue
    }
    if {$y0 < $low} {
      lappend pieces [list $x0 $y0 $x1 $low]
    }
    if {$y1 > $high} {
      lappend pieces [list $x0 $high $x1 $y1]
    }
  }
  return $pieces
}

# Block other nets' wires over the spares' pins
# Each pin's M1 rectangles get a routing blockage on M2 and on V1, so that no other net runs over a
# spare's pin and a later metal-only fix that holds every other wire can still reach it. A flop's D,
# SE and SI are reached on M2 shapes of their own, so their M1 rectangles are blocked less a band
# of one spacing around those shapes.
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]
set spacing [$m2 getSpacing]
set band [expr {[$m2 getWidth] / 2 + $spacing}]
set enclosure [expr {[$m2 getWidth] / 2 + 2}]

# Find the M2 tracks of each row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set track_rows {}
foreach y [[$block findTrackGrid $m2] getGridY] {
  dict lappend track_rows [expr {$y / $row_height}] $y
}

# Widen a rectangle to the end-of-line width
# A blockage narrower than the M2 end-of-line width has line ends of its own, whose keep-out boxes
# the detailed router could not clear beside a tie's access via (Lef58EolKeepOut markers).
set end_width [expr {[$m2 getWidth] + 8}]
proc widen {box} {
  global end_width
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 < $end_width} {
    set middle [expr {($x0 + $x1) / 2}]
    set x0 [expr {$middle - $end_width / 2}]
    set x1 [expr {$x0 + $end_width}]
  }
  if {$y1 - $y0 < $end_width} {
    set middle [expr {($y0 + $y1) / 2}]
    set y0 [expr {$middle - $end_width / 2}]
    set y1 [expr {$y0 + $end_width}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Collect each pin's rectangles
# The tie cells' pins stay open. A fix takes a spare's input off its tie and never moves a tie's
# output, and run 27's route left 67 markers inside tie cells, where the tie net reached its own
# driver through the blockage over the driver's pin.
set cell_size 2000
set pin_index {}
set cell_nets {}
set nearby {}
foreach cell $spares {
  if {[regexp {_tie_(high|low)$} [$cell getName]]} {
    continue
  }
  set own_m2 [placed_boxes $cell [[$cell getMaster] getObstructions] M2]
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_m2 [pin_boxes $iterm M2]
    lappend own_m2 {*}$pin_m2
    set boxes [pin_boxes $iterm M1]
    foreach shape $pin_m2 {
      set boxes [cut_band $boxes [expr {[lindex $shape 1] - $spacing}] [expr {[lindex $shape 3] + $spacing}]]
    }
    set wide {}
    foreach box $boxes {
      lappend wide [widen $box]
    }
    foreach shape $pin_m2 {
      set wide [cut_band $wide [expr {[lindex $shape 1] - $spacing}] [expr {[lindex $shape 3] + $spacing}]]
    }
    set owner [expr {[$iterm getNet] eq "NULL" ? $iterm : [$iterm getNet]}]
    foreach box $wide {
      dict lappend nearby [expr {[lindex $box 0] / $cell_size}],[expr {[lindex $box 1] / $cell_size}] [list $owner $box]
    }
    set connected [expr {[$iterm getNet] ne "NULL" && $pin_m2 eq ""}]
    dict set pin_index [$iterm getId] [list $iterm $boxes $wide $connected]
    if {$connected} {
      dict lappend cell_nets $cell [$iterm getNet] [$iterm getId]
    }
  }
  foreach box $own_m2 {
    dict lappend nearby [expr {[lindex $box 0] / $cell_size}],[expr {[lindex $box 1] / $cell_size}] [list $cell $box]
  }
}

# Clearance along an M2 track from a point to the nearest blocked or M2 shape of another net
proc track_clearance {net x y} {
  global nearby cell_size band
  set clearance 1000000
  set column [expr {$x / $cell_size}]
  set line [expr {$y / $cell_size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$line + $dy}]
      if {![dict exists $nearby $key]} {
        continue
      }
      foreach entry [dict get $nearby $key] {
        lassign $entry owner box
        if {$owner eq $net} {
          continue
        }
        lassign $box x0 y0 x1 y1
        if {$y1 <= $y - $band || $y0 >= $y + $band} {
          continue
        }
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set clearance [expr {min($clearance, $distance)}]
      }
    }
  }
  return $clearance
}

# Access points of a pin on one M2 track, at the middle of each upright bar that the track crosses
proc track_points {boxes y} {
  global enclosure
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 >= 2 * $enclosure && $y - $enclosure >= $y0 && $y + $enclosure <= $y1} {
      lappend points [expr {($x0 + $x1) / 2}]
    }
  }
  return $points
}

# M1 tracks across a rectangle, and the lowest M2 track of a cell's own orientation at which every
# pin of a list has one
proc m1_crossings {box y} {
  global m1_origin m1_pitch
  lassign $box x0 y0 x1 y1
  set crossings {}
  if {$y >= $y0 && $y <= $y1} {
    set first [expr {$m1_origin + int(ceil(double($x0 - $m1_origin) / $m1_pitch)) * $m1_pitch}]
    for {set x $first} {$x <= $x1} {incr x $m1_pitch} {
      lappend crossings $x
    }
  }
  return $crossings
}

proc lowest_crossing {cell members tracks} {
  global pin_index
  if {[$cell getOrient] in {MX R180}} {
    set tracks [lreverse $tracks]
  }
  foreach y $tracks {
    set points {}
    foreach index $members {
      set found ""
      foreach box [lindex [dict get $pin_index $index] 1] {
        set crossings [m1_crossings $box $y]
        if {$crossings ne ""} {
          set found [lindex $crossings 0]
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lappend points $found
    }
    if {[llength $points] == [llength $members]} {
      return [list $y $points]
    }
  }
  return ""
}
set m1_grid [$block findTrackGrid [$tech findLayer M1]]
set m1_origin [lindex [$m1_grid getGridX] 0]
set m1_pitch [expr {[lindex [$m1_grid getGridX] 1] - $m1_origin}]

# Keep one access track free for the pins of each net on a spare
# The pins of one cell on one net, a tie or the clock, share an M2 track that crosses an upright bar
# of each, so that one wire can reach them all. The track is the one whose access points lie
# farthest along it from every shape of another net. The detailed router left shorts and end-of-line
# keep-out markers where the blockages of other pins came within about 0.07 um of an access point,
# so within that reach they are cut back on the track, and the shortest clearance is reported.
# The router reached the clock pin of SDFHx1 and the inputs of XNOR2x2 only at the lowest M2 track,
# in the cell's own orientation, at which an M1 track crosses each pin, and left shorts against the
# blockages wherever their free track lay elsewhere, so those pins keep that track.
set reach 68
set router_pins {SDFHx1_ASAP7_75t_L/CLK XNOR2x2_ASAP7_75t_R/A XNOR2x2_ASAP7_75t_R/B}
set windows {}
set groups_kept 0
set worst_clearance 1000000
set worst_pin ""
foreach cell $spares {
  set nets {}
  if {[dict exists $cell_nets $cell]} {
    foreach {net index} [dict get $cell_nets $cell] {
      dict lappend nets $net $index
    }
  }
  dict for {net members} $nets {
    set best ""
    set bbox [$cell getBBox]
    set row_tracks {}
    foreach key [list [expr {[$bbox yMin] / $row_height}] [expr {[$bbox yMin] / $row_height + 1}]] {
      if {[dict exists $track_rows $key]} {
        foreach y [dict get $track_rows $key] {
          if {$y > [$bbox yMin] && $y < [$bbox yMax]} {
            lappend row_tracks $y
          }
        }
      }
    }
    set lowest 0
    foreach index $members {
      set iterm [lindex [dict get $pin_index $index] 0]
      if {"[[$cell getMaster] getName]/[[$iterm getMTerm] getName]" in $router_pins} {
        set lowest 1
      }
    }
    if {$lowest} {
      set crossing [lowest_crossing $cell $members $row_tracks]
      if {$crossing ne ""} {
        lassign $crossing y points
        set clearance 1000000
        foreach x $points {
          set clearance [expr {min($clearance, [track_clearance $net $x $y])}]
        }
        set best [list $clearance $y $points]
        set row_tracks {}
      }
    }
    foreach y $row_tracks {
      set score 1000000
      set points {}
      foreach index $members {
        set pin_best -1
        set pin_x ""
        foreach x [track_points [lindex [dict get $pin_index $index] 1] $y] {
          set clearance [track_clearance $net $x $y]
          if {$clearance > $pin_best} {
            set pin_best $clearance
            set pin_x $x
          }
        }
        if {$pin_x eq ""} {
          set score -1
          break
        }
        set score [expr {min($score, $pin_best)}]
        lappend points $pin_x
      }
      if {$score >= 0 && ($best eq "" || $score > [lindex $best 0])} {
        set best [list $score $y $points]
      }
    }
    if {$best eq ""} {
      error "the pins of [$cell getName] on [$net getName] share no M2 track across upright bars"
    }
    lassign $best clearance track points
    if {$clearance < $worst_clearance} {
      set worst_clearance $clearance
      set worst_pin "[$cell getName] on [$net getName]"
    }
    foreach index $members {
      lassign [dict get $pin_index $index] iterm boxes wide connected
      set boxes [cut_band $boxes [expr {$track - $band}] [expr {$track + $band}]]
      set wide [cut_band $wide [expr {$track - $band}] [expr {$track + $band}]]
      dict set pin_index $index [list $iterm $boxes $wide $connected]
    }
    foreach x $points {
      lappend windows [list [expr {$x - $reach}] [expr {$track - $band}] [expr {$x + $reach}] [expr {$track + $band}]]
    }
    incr groups_kept
  }
}
puts "Spares: $groups_kept access tracks kept free for [llength $windows] access points"
puts [format "Spares: the shortest clearance from an access point to another net's shape is %.3f um (%s)" \
  [expr {double($worst_clearance) / $dbu}] $worst_pin]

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

# Draw the blockages, less the stretch of track beside each access point
set window_grid {}
foreach window $windows {
  dict lappend window_grid [expr {[lindex $window 0] / $cell_size}],[expr {[lindex $window 1] / $cell_size}] $window
}
set blockages 0
dict for {index pin} $pin_index {
  lassign $pin iterm boxes wide connected
  foreach layer [list $m2 $v1] shapes [list $wide $boxes] {
    foreach box $shapes {
      set pieces [list $box]
      set column [expr {[lindex $box 0] / $cell_size}]
      set line [expr {[lindex $box 1] / $cell_size}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$line + $dy}]
          if {[dict exists $window_grid $key]} {
            foreach window [dict get $window_grid $key] {
              set pieces [cut_box $pieces $window]
            }
          }
        }
      }
      foreach piece $pieces {
        odb::dbObstruction_create $block $layer {*}$piece
        incr blockages
      }
    }
  }
}
puts "Spares: $blockages pin blockages on M2 and V1"

# Write the netlist and DEF with the spares for the reach check
write_def $spare_dir/spares.def
write_verilog $spare_dir/spares.v

# Record the spares
set stream [open $spare_dir/spare_cells.txt w]
foreach cell $spares {
  puts $stream "added [$cell getName] [[$cell getMaster] getName]"
}
close $stream

report_design_area
write_db $build_dir/spares.odb
