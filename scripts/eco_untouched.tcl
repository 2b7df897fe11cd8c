# Slack of the paths that the ECO left alone

# The ECO stage records the worst path of each endpoint near failing before its first round. For
# each recorded path this script times the worst path between the same startpoint and endpoint on
# the final database and compares it with the recorded slack. The endpoint's own worst slack would
# not serve, since another path to it may run through a changed cell. A path is edited when one of
# its pins is on a cell or a net that any round changed, since the final database holds every
# round's edits. A path that no round edited can still see its parasitics change, because the
# detailed router also reroutes nets next to the ones it was given. Such paths are reported apart,
# and only the rest are judged, port paths among them.
source flow/setup.tcl

# Read the settings
# The first round file holds the recorded paths, and every round file adds the changes of its round.
set round_files $::env(UNTOUCHED_ROUNDS)
set first_spef $::env(UNTOUCHED_FIRST_SPEF)
set database $::env(UNTOUCHED_DATABASE)
set spef $::env(UNTOUCHED_SPEF)
set report $::env(UNTOUCHED_REPORT)
set tolerance 10.0
if {[info exists ::env(UNTOUCHED_TOLERANCE)]} {
  set tolerance $::env(UNTOUCHED_TOLERANCE)
}

# Take a net as rerouted when its total capacitance moved by more than this, in fF
# Coupling alone moves about 15,000 nets by a few aF, and a rerouted net moves by 1 fF or more.
set capacitance_step 0.5
if {[info exists ::env(UNTOUCHED_CAPACITANCE_STEP)]} {
  set capacitance_step $::env(UNTOUCHED_CAPACITANCE_STEP)
}

# Name the nets that moved and why
# A metal-only fix holds every wire that it does not change, so a net of the rest can move only by
# its coupling to the fix's new wires. UNTOUCHED_MOVED_LABEL then names that cause, and
# UNTOUCHED_LIST_MOVED lists the nets that moved with their change.
set moved_label "rerouted net"
if {[info exists ::env(UNTOUCHED_MOVED_LABEL)]} {
  set moved_label $::env(UNTOUCHED_MOVED_LABEL)
}
set list_moved [expr {[info exists ::env(UNTOUCHED_LIST_MOVED)] && $::env(UNTOUCHED_LIST_MOVED)}]
if {[llength $round_files] == 0} {
  error "UNTOUCHED_ROUNDS names no round file"
}
foreach file [list {*}$round_files $first_spef $database $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set changed_cells {}
set changed_pins {}
foreach file $round_files {
  set stream [open $file]
  set values [string trim [read $stream]]
  close $stream
  foreach key {setup_paths hold_paths changed_cells changed_pins} {
    if {![dict exists $values $key]} {
      error "$file has no $key"
    }
  }
  if {$file eq [lindex $round_files 0]} {
    set round $values
  }
  set changed_cells [dict merge $changed_cells [dict get $values changed_cells]]
  set changed_pins [dict merge $changed_pins [dict get $values changed_pins]]
}
puts "Untouched paths: [dict size $changed_cells] changed cells and [dict size $changed_pins] changed net terminals in [llength $round_files] rounds"

# Read each net's total capacitance from a SPEF, in fF
proc net_capacitances {file} {
  set names {}
  set capacitances {}
  set stream [open $file]
  set unit 1.0
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign $line -> name value
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set capacitances [string map {\\ ""} $name] [expr {$value * $unit}]
    } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*C_UNIT ([0-9.]+) (PF|FF)} $line -> scale unit_name]} {
      set unit [expr {$scale * ($unit_name eq "PF" ? 1000.0 : 1.0)}]
    }
  }
  close $stream
  if {[dict size $capacitances] == 0} {
    error "$file holds no net"
  }
  return $capacitances
}
set first_capacitances [net_capacitances $first_spef]
set final_capacitances [net_capacitances $spef]
set rerouted {}
set moved_lines {}
dict for {name value} $final_capacitances {
  if {[dict exists $first_capacitances $name] && abs($value - [dict get $first_capacitances $name]) > $capacitance_step} {
    dict set rerouted $name 1
    lappend moved_lines [format "  %-48s %+.3f fF" $name [expr {$value - [dict get $first_capacitances $name]}]]
  }
}
puts "Untouched paths: [dict size $rerouted] of [dict size $final_capacitances] nets moved by more than $capacitance_step fF between $first_spef and $spef"

# Time the final database as the ECO stage does
set_thread_count $thread_count
read_libraries {slow fast}
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints func

# Find a path's startpoint among its pins
# The pins run from the endpoint back to the launch clock. The startpoint is the first register
# clock pin or port after the endpoint.
proc path_startpoint {pins} {
  foreach pin [lrange $pins 1 end] {
    if {[string first / $pin] < 0} {
      return [get_ports -quiet $pin]
    }
    if {[regexp {/(CLK|clk)$} $pin]} {
      return [get_pins -quiet $pin]
    }
  }
  return ""
}

# Name the nets that a path's pins sit on
# A port's net is found through its block terminal, since get_nets takes only pins.
proc path_nets {pins} {
  set block [ord::get_db_block]
  set names {}
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
      if {$net ne ""} {
        dict set names [string map {\\ ""} [get_full_name $net]] 1
      }
      continue
    }
    set terminal [$block findBTerm $pin]
    if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} {
      dict set names [string map {\\ ""} [[$terminal getNet] getName]] 1
    }
  }
  return [dict keys $names]
}

# Compare each path left alone
set lines {}
set failed 0
foreach {label check} {setup max hold min} {
  set changes {}
  set rerouted_changes {}
  set edited 0
  set ports 0
  set worst ""
  set done 0
  foreach entry [dict get $round ${label}_paths] {
    lassign $entry endpoint slack pins
    incr done
    if {$done % 500 == 0} {
      puts "Untouched paths: $done $label paths read"
    }
    set hit 0
    foreach pin $pins {
      set slash [string last / $pin]
      if {($slash > 0 && [dict exists $changed_cells [string range $pin 0 [expr {$slash - 1}]]]) || [dict exists $changed_pins $pin]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      incr edited
      continue
    }
    set start [path_startpoint $pins]
    set end [get_pins -quiet $endpoint]
    if {$end eq ""} {
      set end [get_ports -quiet $endpoint]
    }
    if {$start eq "" || $end eq ""} {
      error "the path to $endpoint has no startpoint or endpoint on the final database"
    }
    set path_ends [find_timing_paths -from $start -to $end -path_delay $check -group_path_count 1]
    if {$path_ends eq ""} {
      error "no $label path from [get_full_name $start] to $endpoint on the final database"
    }
    set change [expr {[[lindex $path_ends 0] slack] * 1e12 - $slack}]
    set moved 0
    foreach net [path_nets $pins] {
      if {[dict exists $rerouted $net]} {
        set moved 1
        break
      }
    }
    if {$moved} {
      lappend rerouted_changes [list $change [get_full_name $start] $endpoint]
      continue
    }
    if {[string first / [get_full_name $start]] < 0 || [string first / $endpoint] < 0} {
      incr ports
    }
    lappend changes $change
    if {$worst eq "" || $change < [lindex $worst 0]} {
      set worst [list $change [get_full_name $start] $endpoint]
    }
  }
  set changes [lsort -real $changes]
  set count [llength $changes]
  if {$count == 0} {
    error "no $label path was left alone"
  }
  set beyond 0
  foreach change $changes {
    if {$change < -$tolerance} {
      incr beyond
    }
  }
  set median [lindex $changes [expr {$count / 2}]]
  set total [expr {$count + $edited + [llength $rerouted_changes]}]
  lappend lines [format "%-5s paths left alone %5d of %5d (%d from or to a port), change %+.1f to %+.1f ps, median %+.1f ps, %d lost more than %.1f ps" \
                   $label $count $total $ports [lindex $changes 0] [lindex $changes end] $median $beyond $tolerance]
  lappend lines [format "%-5s worst loss %+.1f ps, from %s to %s" $label {*}$worst]
  lappend lines [format "%-5s paths edited in a round %d, not judged" $label $edited]
  if {$rerouted_changes ne ""} {
    set rerouted_changes [lsort -real -index 0 $rerouted_changes]
    lappend lines [format "%-5s paths on a %s %d, change %+.1f to %+.1f ps, not judged, worst from %s to %s" \
                     $label $moved_label [llength $rerouted_changes] [lindex $rerouted_changes 0 0] [lindex $rerouted_changes end 0] \
                     [lindex $rerouted_changes 0 1] [lindex $rerouted_changes 0 2]]
  }
  if {$beyond > 0} {
    incr failed
  }
}

# Write the report
set stream [open $report w]
puts $stream "Slack of the paths that the ECO left alone"
puts $stream ""
puts $stream "Generated by scripts/eco_untouched.tcl from [join $round_files ", "], $first_spef, $database and $spef."
puts $stream "Each path is the recorded worst path of an endpoint before the first ECO round, timed again between"
puts $stream "the same startpoint and endpoint with both corners loaded. Changes are in ps, negative for a loss. A"
puts $stream "path is edited when any round changed a cell or a net on it, and on a $moved_label when a net on it"
puts $stream "moved its total capacitance by more than $capacitance_step fF between the two extractions."
puts $stream ""
foreach line $lines {
  puts $stream $line
  puts "Untouched paths: $line"
}
if {$list_moved} {
  puts $stream ""
  puts $stream "Nets whose capacitance moved by more than $capacitance_step fF, each a $moved_label: [llength $moved_lines]"
  foreach line [lsort $moved_lines] {
    puts $stream $line
  }
}
close $stream
if {$failed > 0} {
  puts "FAIL untouched paths lost more than $tolerance ps"
  exit 1
}
puts "PASS every untouched path within $tolerance ps of its recorded slack"
