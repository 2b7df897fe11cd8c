# Layout boxes for the layout pictures

set database [expr {[info exists ::env(PICTURE_DATABASE)] ? $::env(PICTURE_DATABASE) : "build/flow/final.odb"}]
set output [expr {[info exists ::env(PICTURE_BOXES)] ? $::env(PICTURE_BOXES) : "build/flow/reports/boxes.txt"}]
read_db $database
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set file [open $output w]

proc microns {values} {
  global units
  set result {}
  foreach value $values {
    lappend result [format %.3f [expr {$value / double($units)}]]
  }
  return $result
}

proc box_of {box} {
  return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Write the source and the die
puts $file "database $database"
puts $file "die [box_of [$block getDieArea]]"

# Write the macros and the standard cells
# Fillers, taps and end caps carry no logic and are left out, and tie cells are kept. A cell that
# drives a clock net is flagged, since the tree's buffers are named by the tree builder and not by
# the hierarchy.
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $file "macro [$inst getId] [$inst getName] [$master getName] [box_of [$inst getBBox]]"
    incr macros
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  puts $file "cell [$inst getId] [$inst getName] [$master getName] $clock_driver [box_of [$inst getBBox]]"
  incr cells
}
puts "Boxes: $macros macros, $cells standard cells"

# Write the routing blockages
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file "blockage [[$box getTechLayer] getName] [box_of $box]"
  incr bands
}
puts "Boxes: $bands routing blockages"

# Write the signal nets between cells
# Synthesis leaves most gates with flat names, so the picture gives each gate the unit of its
# neighbours. Nets of more than 40 pins, such as enables and resets, say little about the unit.
set signal_nets 0
set clock_nets 0
set segments 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set driver -
  set members {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[$iterm isOutputSignal]} {
      set driver $id
    } else {
      lappend members $id
    }
  }
  if {$type ne "CLOCK"} {
    if {[llength $members] > 0 && [llength $members] < 40} {
      puts $file "net $driver $members"
      incr signal_nets
    }
    continue
  }

  # Write each clock net with its driver, its loads and its routed wires
  puts $file "clock [$net getId] $driver $members"
  incr clock_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $file "segment [$net getId] [[$path_shape cget -layer] getName] [box_of $shape]"
      incr segments
    }
  }
}
close $file
puts "Boxes: $signal_nets signal nets, $clock_nets clock nets with $segments routed segments"
puts "Boxes: wrote $output"
