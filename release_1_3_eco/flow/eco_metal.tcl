# Metal-only ECO on the routed database with spares

# The stage runs as steps, each an openroad session of its own with ECO_STEP naming it. The edit
# step records the paths near failing, wires the spares by the patch's edit script and takes the
# wires off the changed nets. eco_route_changed.tcl then routes those nets alone, and the time
# step judges the routed and extracted database. No cell is added, removed, moved or resized, so
# the stage has no repair to iterate and runs one round.
source flow/setup.tcl
source flow/eco_procs.tcl

set setup_margin 5
set hold_margin 8
set path_count 2000
set step $::env(ECO_STEP)
set data_dir $build_dir/eco
file mkdir $data_dir $report_dir $build_dir/logs
set summary_file $report_dir/eco.rpt
set_thread_count $thread_count

# Read a list of names, one a line
proc read_names {file} {
  set names {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

# Worst slack of the paths through a set of nets, in ps
proc worst_through {corner check nets} {
  set path_end [lindex [find_timing_paths -scenes $corner -path_delay $check -through $nets \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "no $check path through the changed nets at the $corner corner"
  }
  return [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}

# Wire the spares on the start database
if {$step eq "edit"} {
  read_libraries {slow fast}
  read_db $::env(ECO_START_DB)
  read_parasitics $::env(ECO_START_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set block [ord::get_db_block]
  set figures [timing_figures]
  set setup_paths [record_paths max $path_count]
  set hold_paths [record_paths min $path_count]
  puts "ECO: [llength $setup_paths] setup and [llength $hold_paths] hold endpoints recorded"
  set cells_before [cell_states]
  set terminals_before [net_terminals]

  # Make the change
  source $::env(ECO_EDIT_SCRIPT)

  # Check that every cell stays as it was
  set cells_after [cell_states]
  if {$cells_after ne $cells_before} {
    set changed 0
    dict for {name state} $cells_after {
      if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr changed
      }
    }
    error "the edit script changed $changed cells, where a metal-only fix may change none"
  }

  # Compare the changed nets with the patch's list
  set terminals_after [net_terminals]
  set changed_nets {}
  dict for {name terms} $terminals_after {
    if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terms} {
      dict set changed_nets $name 1
    }
  }
  set listed [read_names $::env(ECO_CHANGED_NETS)]
  set unlisted {}
  foreach name [dict keys $changed_nets] {
    if {$name ni $listed} {
      lappend unlisted $name
    }
  }
  set unchanged {}
  foreach name $listed {
    if {![dict exists $changed_nets $name]} {
      lappend unchanged $name
    }
  }
  if {$unlisted ne "" || $unchanged ne ""} {
    error "changed nets differ from the patch's list: [llength $unlisted] unlisted such as [lindex $unlisted 0], [llength $unchanged] listed but unchanged such as [lindex $unchanged 0]"
  }
  puts "ECO: [dict size $changed_nets] nets changed, as the patch lists"

  # Record the changed cells and terminals for the untouched-path check
  set changed_cells {}
  set changed_pins {}
  foreach name [dict keys $changed_nets] {
    foreach source [list $terminals_before $terminals_after] {
      if {[dict exists $source $name]} {
        foreach term [dict get $source $name] {
          set term [string map {\\ ""} $term]
          dict set changed_pins $term 1
          set slash [string last / $term]
          if {$slash > 0} {
            dict set changed_cells [string range $term 0 [expr {$slash - 1}]] 1
          }
        }
      }
    }
  }
  set lines [list "cells added 0, removed 0, resized 0, moved 0, spare cells on the changed nets, ties included, [llength [lsearch -all -inline [dict keys $changed_cells] spare_*]]" \
               "nets changed [dict size $changed_nets], their wires taken off for routing"]
  write_values $data_dir/round_1.txt [dict create figures $figures setup_paths $setup_paths hold_paths $hold_paths \
                                        changed_cells $changed_cells changed_pins $changed_pins lines $lines]

  # Take the wires off the changed nets
  set destroyed 0
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires taken off $destroyed of [dict size $changed_nets] changed nets"
  set stream [open $summary_file w]
  puts $stream [join [concat [list "Metal-only ECO stage on $::env(ECO_START_DB)" ""] [figure_lines start $figures] $lines] "\n"]
  close $stream
  write_db $::env(ECO_EDIT_DB)
  exit
}

# Time the routed and extracted database and write it as the final one
if {$step eq "time"} {
  read_libraries {slow fast}
  read_db $::env(ECO_ROUTED_DB)
  read_parasitics $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set block [ord::get_db_block]
  set figures [timing_figures]
  lassign [electrical_violations] slew_violations capacitance_violations
  set round [read_values $data_dir/round_1.txt]
  set changed_nets [get_nets [read_names $::env(ECO_CHANGED_NETS)]]
  set summary {}
  set routed_round [read_values $data_dir/round.txt]
  set avoided [read_names $::env(ECO_AVOID)]
  lappend summary "routed clean in round $routed_round, with [llength $avoided] spares left out after earlier rounds"
  foreach line $avoided {
    lappend summary "  $line"
  }
  lappend summary {*}[figure_lines final $figures]

  # Judge the new paths against the margins
  # The paths through a changed net are the fix's own and those that a new load or driver moved.
  set met 1
  foreach corner {slow fast} {
    foreach check {max min} {
      set margin [expr {$check eq "max" ? $setup_margin : $hold_margin}]
      lassign [worst_through $corner $check $changed_nets] slack endpoint
      if {$slack < $margin} {
        set met 0
      }
      lappend summary [format "changed  %-5s %-6s slack %8.1f ps against a margin of %d ps, at %s" \
                         $corner [dict get {max setup min hold} $check] $slack $margin $endpoint]
    }
  }
  lassign [worst_slacks] all_met margin_lines shortfall
  lappend summary {*}$margin_lines

  # Compare the paths left alone
  foreach {label check paths} [list setup max [dict get $round setup_paths] hold min [dict get $round hold_paths]] {
    lassign [compare_untouched $paths $check [dict get $round changed_cells] [dict get $round changed_pins]] \
      count touched loss gain worst
    lappend summary [format "untouched %-5s endpoints %5d of %5d recorded, worst loss %6.1f ps, worst gain %6.1f ps%s" \
                       $label $count [expr {$count + $touched}] $loss $gain [expr {$worst eq "" ? "" : ", at $worst"}]]
  }
  lappend summary "max slew violations $slew_violations, max capacitance violations $capacitance_violations"
  set clean [expr {$slew_violations == 0 && $capacitance_violations == 0}]
  if {$met && $all_met && $clean} {
    lappend summary "" "the changed paths and the block meet both margins at both corners, with no slew or capacitance violation"
  } else {
    lappend summary "" "MISS the fix's round does not meet the margins or has electrical violations"
  }
  foreach line $summary {
    puts "ECO: $line"
  }
  set stream [open $summary_file a]
  puts $stream [join [concat [list ""] $summary] "\n"]
  close $stream
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  file copy -force $::env(ECO_SPEF) $build_dir/final.spef
  report_stage final
  if {!($met && $all_met && $clean)} {
    error "the metal-only round misses its margins"
  }
  exit
}

error "ECO_STEP $step is not edit or time"
