# Timing and DRC ECO on the routed database

# The stage runs in rounds. Run plainly, this script drives them, and each step of a round runs
# this script again in an openroad session of its own, with ECO_STEP naming the step: extract,
# edit (time the routed block, then repair and route globally) and route (detailed routing).
# No session then holds the timer, the global router and the detailed router at once.
source flow/setup.tcl
source flow/eco_procs.tcl

# Threads, rounds and margins
set eco_thread_count $route_thread_count
if {[info exists ::env(ECO_THREADS)]} {
  set eco_thread_count $::env(ECO_THREADS)
}
set round_limit 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set round_limit $::env(ECO_ROUNDS)
}
set setup_margin 5
set hold_margin 8
set path_count 2000
set step driver
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
}
set_thread_count $eco_thread_count

# Functional change and exit of a later ECO
# A functional ECO names its edit script, which round 0 sources ahead of the repairs, and judges
# each round against the margins rather than against zero. Both are off for the release flow.
set edit_script ""
if {[info exists ::env(ECO_EDIT_SCRIPT)]} {
  set edit_script $::env(ECO_EDIT_SCRIPT)
}
set margin_exit [expr {[info exists ::env(ECO_MARGIN_EXIT)] && $::env(ECO_MARGIN_EXIT)}]

# Best round and hold guard of a later ECO
# With ECO_KEEP_BEST the stage runs its rounds until the margins are met or the limit is reached,
# and ends on the routed round nearest its margins rather than on its last one. ECO_HOLD_GUARD raises the hold target of the repairs above the margin that judges
# each round, because the router's reroute of neighbours moved untouched hold paths by up to
# 6.1 ps between rounds (release 1.1's stage). Both are off for the release flow and release 1.1.
set keep_best [expr {[info exists ::env(ECO_KEEP_BEST)] && $::env(ECO_KEEP_BEST)}]
set hold_repair_margin $hold_margin
if {[info exists ::env(ECO_HOLD_GUARD)]} {
  set hold_repair_margin [expr {$hold_margin + $::env(ECO_HOLD_GUARD)}]
}

# Setup repair moves of a later ECO
# A functional ECO may leave no release cell moved, so it lists the moves that keep each cell's
# footprint, such as "vt_swap,buffer". The release flow takes the resizer's own sequence.
set setup_sequence {}
if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
  set setup_sequence [list -sequence $::env(ECO_SETUP_SEQUENCE)]
}
set data_dir $build_dir/eco
file mkdir $data_dir $report_dir $build_dir/logs
set summary_file $report_dir/eco.rpt

# Extract a routed database
# The nets that share an instance's name are renamed first, here and in the edit session alike,
# or the SPEF reader takes their nodes for pins of those instances.
if {$step eq "extract"} {
  read_db $::env(ECO_DB)
  rename_shared_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# Route the open nets of an edited database
# After DRT-1231 the router holds the memory of its workers, so the step writes the edited
# database back without the wires of the nets that stopped it, and the next attempt runs in a
# session of its own.
if {$step eq "route"} {
  set round $::env(ECO_ROUND)
  read_db $::env(ECO_DB)
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set drc_file $report_dir/eco_drc_$round.rpt
  set stopped_file $data_dir/stopped_$round.txt
  set stopped {}
  if {[file exists $stopped_file]} {
    set stopped [read_values $stopped_file]
  }
  set removed [route_open_nets $drc_file]
  if {$removed ne ""} {
    write_values $stopped_file [concat $stopped $removed]
    write_db $::env(ECO_DB)
    write_values $data_dir/route_$round.txt retry
    exit
  }
  set unrouted [open_nets wires]
  if {$unrouted ne ""} {
    error "[llength $unrouted] nets have no wires after detailed routing, such as [lindex $unrouted 0]"
  }
  set violations [router_violations $drc_file]
  puts "ECO: router reports $violations DRC violations after round $round"
  write_values $data_dir/route_$round.txt [list stopped $stopped violations $violations]
  rename_shared_nets
  write_db $::env(ECO_ROUTED_DB)
  exit
}

# Time a routed database, then edit it for the next round
if {$step eq "edit"} {
  set round $::env(ECO_ROUND)
  read_libraries {slow fast}
  read_db $::env(ECO_DB)
  rename_shared_nets

  # Read the parasitics ahead of the constraints
  # The SDC takes each port's reference register from the arrivals at the time it is read. Read
  # on estimates, it chose registers that sign-off did not, and port paths moved by up to 99.6 ps
  # between the ECO's timing and sign-off's (run 11).
  read_parasitics $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set_wire_parasitics
  set_dont_use $repair_dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  set block [ord::get_db_block]
  set figures [timing_figures]
  lassign [electrical_violations] slew_violations capacitance_violations
  set summary {}

  # Report the routed block, the kept round or the round before
  set keep_session [info exists ::env(ECO_KEEP)]
  if {$keep_session} {
    lappend summary "" "Round $round kept as the best routed round"
    lappend summary {*}[figure_lines kept $figures]
  } elseif {$round == 0} {
    report_stage route
    lappend summary "ECO stage on $::env(ECO_DB), $eco_thread_count threads, at most $round_limit rounds" ""
    lappend summary {*}[figure_lines route $figures]
  } else {
    set previous [read_values $data_dir/round_[expr {$round - 1}].txt]
    set routed [read_values $data_dir/route_[expr {$round - 1}].txt]
    set changed_pins [dict get $previous changed_pins]
    foreach name [dict get $routed stopped] {
      foreach iterm [[$block findNet $name] getITerms] {
        dict set changed_pins [string map {\\ ""} [$iterm getName]] 1
      }
    }
    set changed_cells [dict get $previous changed_cells]
    set setup_compare [compare_untouched [dict get $previous setup_paths] max $changed_cells $changed_pins]
    set hold_compare [compare_untouched [dict get $previous hold_paths] min $changed_cells $changed_pins]
    set peak [format %.1f [expr {$::env(ECO_ROUND_PEAK) / 1048576.0}]]
    lappend summary "" "Round $round: $::env(ECO_ROUND_SECONDS) s in its edit, route and extraction sessions, peak memory $peak GB"
    lappend summary {*}[figure_lines before [dict get $previous figures]]
    lappend summary {*}[figure_lines after $figures]
    lappend summary {*}[dict get $previous lines]
    lappend summary "nets routed again after DRT-1231 [llength [dict get $routed stopped]], router DRC violations [dict get $routed violations]"
    foreach {label result} [list setup $setup_compare hold $hold_compare] {
      lassign $result count touched loss gain worst
      lappend summary [format "untouched %-5s endpoints %5d of %5d recorded, worst loss %6.1f ps, worst gain %6.1f ps%s" \
                         $label $count [expr {$count + $touched}] $loss $gain [expr {$worst eq "" ? "" : ", at $worst"}]]
    }
  }
  lappend summary "max slew violations $slew_violations, max capacitance violations $capacitance_violations"
  foreach line $summary {
    puts "ECO: $line"
  }

  # Close the spares' pins to other nets
  # Each round blocks the open stretches of the spares' open outputs and tied inputs that are still
  # unblocked and routes again the nets that the router ran over them, so a round is due while any
  # is found.
  set spare_pin_nets {}
  if {!$keep_session} {
    source flow/spare_pins.tcl
  }

  # Decide whether another round runs
  set markers {}
  if {$round == 0} {
    set markers [read_drc_markers]
  }
  set stop ""
  set met [timing_met $figures]
  set shortfall 0.0
  if {$margin_exit} {
    lassign [worst_slacks] met margin_lines shortfall
    lappend summary {*}$margin_lines
    foreach line $margin_lines {
      puts "ECO: $line"
    }
  }
  if {$round == 0 && $edit_script ne ""} {
    set met 0
  }
  set clean [expr {$markers eq "" && $spare_pin_nets eq "" && $slew_violations == 0 && $capacitance_violations == 0}]
  write_values $data_dir/score_$round.txt [list shortfall $shortfall clean $clean met $met]
  if {$keep_session} {
    set stop "round $round is written as the final database"
  } elseif {$met && $clean} {
    set stop "timing met at both corners[expr {$margin_exit ? " with the margins" : ""}], no slew, capacitance or DRC marker left, after $round rounds"
  } elseif {$round >= $round_limit} {
    set stop "the limit of $round_limit rounds is reached with timing, slew or capacitance not met"
  } elseif {$round > 0} {
    set before [dict get $previous figures]
    set failing_before [dict get $previous electrical]
    set failing_after [expr {$slew_violations + $capacitance_violations}]
    foreach corner {slow fast} {
      foreach check {max min} {
        incr failing_before [lindex [dict get $before $corner $check] 2]
        incr failing_after [lindex [dict get $figures $corner $check] 2]
      }
    }
    set gained [expr {$failing_after < $failing_before || [total_negative_slack $figures] > [total_negative_slack $before] + 1.0}]
    if {$margin_exit} {
      set gained [expr {$failing_after < $failing_before || $shortfall < [dict get $previous shortfall] - 0.1}]
    }
    if {!$gained && !$keep_best} {
      set stop "round [expr {$round - 1}] gained nothing, so the stage stops"
    }
  }

  # Choose the best routed round
  # A round counts when it holds the change, has no DRC marker, slew or capacitance violation, and
  # misses the margins by the least. An earlier round wins only when it is strictly better.
  if {$stop ne "" && $keep_best && !$keep_session} {
    set best $round
    set best_score [read_values $data_dir/score_$round.txt]
    for {set earlier [expr {$edit_script ne "" ? 1 : 0}]} {$earlier < $round} {incr earlier} {
      set score [read_values $data_dir/score_$earlier.txt]
      if {[dict get $score clean] > [dict get $best_score clean] ||
          ([dict get $score clean] == [dict get $best_score clean] && [dict get $score shortfall] < [dict get $best_score shortfall] - 0.05)} {
        set best $earlier
        set best_score $score
      }
    }
    if {$best != $round} {
      set stop "$stop, and round $best, [format %.1f [dict get $best_score shortfall]] ps short of the margins, is kept"
      puts "ECO: $stop"
      lappend summary "" $stop
      set stream [open $summary_file [expr {$round == 0 ? "w" : "a"}]]
      puts $stream [join $summary "\n"]
      close $stream
      write_values $data_dir/decision_$round.txt [list keep $best]
      exit
    }
  }

  # Write the final database and its parasitics
  if {$stop ne ""} {
    puts "ECO: $stop"
    lappend summary "" $stop
    rename_shared_nets
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    file copy -force $::env(ECO_SPEF) $build_dir/final.spef
    report_stage final
    set stream [open $summary_file [expr {$round == 0 && !$keep_session ? "w" : "a"}]]
    puts $stream [join $summary "\n"]
    close $stream
    write_values $data_dir/decision_$round.txt stop
    exit
  }
  set stream [open $summary_file [expr {$round == 0 ? "w" : "a"}]]
  puts $stream [join $summary "\n"]
  close $stream
  puts "ECO: round [expr {$round + 1}] starts"

  # Record the state ahead of the edits
  remove_fillers
  set cells_before [cell_states]
  set terminals_before [net_terminals]
  set setup_paths [record_paths max $path_count]
  set hold_paths [record_paths min $path_count]
  set guides_before [guide_records]
  $block writeGuides $data_dir/guides_before.txt
  puts "ECO: [llength $setup_paths] setup and [llength $hold_paths] hold endpoints recorded"

  # Hold the wires off every signal net during the repair
  # On a routed block, repair_timing takes its parasitics for changed nets from an incremental
  # global route of its own. That route crashed on a router that was not set up (signal 11 in
  # GRouteDbCbk::instItermsDirty), and once set up it removed the wires of every net that repair
  # touched, moves tried and undone too: 6,646 more nets than were changed on run 7's database.
  # With the wires held aside, the block reads as placed, repair estimates the nets that it
  # changes from placement, and the other nets keep their extracted parasitics.
  set unwired_before [unwired_nets]
  set wires [detach_wires]
  est::set_parasitics_src placement

  # Make the functional change
  if {$round == 0 && $edit_script ne ""} {
    source $edit_script
  }

  # Give each constant pin a tie cell of its own in the first round
  # Synthesis maps every constant to one tie cell of each kind. In run 12 the low tie drove 27 pins
  # from the macros' unused data bits to the reset synchronizers' first stages, whose slew read
  # 419 ps at SS, and repair_design leaves tie nets alone. A functional ECO starts from ties that
  # are split already, which this step would replace under new names, and its edit script gives
  # each new constant pin a tie of its own.
  if {$round == 0 && $edit_script eq ""} {
    foreach tie [list $tie_low $tie_high] {
      lassign $tie tie_cell tie_port
      set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
      repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
    }
  }

  # Repair slew and capacitance, then setup and then hold, on the extracted parasitics
  # Placement estimates left port nets of 110 to 160 um on a BUFx2, whose extracted slew reached
  # 552 ps at SS against the Liberty limit of 320 ps (run 11's sign-off).
  repair_design -max_utilization 75
  repair_timing -setup -setup_margin $setup_margin -max_utilization 75 {*}$setup_sequence
  unset_dont_use $hold_cells
  pad_hold_pins $hold_repair_margin
  set_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_repair_margin -max_utilization 75 -max_buffer_percent 5

  # Legalise only the new and resized cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Sort the changed cells
  set cells_after [cell_states]
  set changed_cells {}
  set reroute_cells {}
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed_cells [string map {\\ ""} $name] 1
      dict set reroute_cells $name 1
      continue
    }
    set old [dict get $cells_before $name]
    if {$old eq $state} {
      continue
    }
    dict set changed_cells [string map {\\ ""} $name] 1
    if {[lrange $old 0 1] ne [lrange $state 0 1]} {
      incr moved
      dict set reroute_cells $name 1
    } elseif {[same_footprint [lindex $old 2] [lindex $state 2]]} {
      incr swapped
    } else {
      incr resized
      dict set reroute_cells $name 1
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed
      dict set changed_cells [string map {\\ ""} $name] 1
    }
  }
  puts "ECO: $added cells added, $removed removed, $moved moved, $resized resized, $swapped swapped in their footprint"

  # Find the nets to route again
  # A net is routed again when its terminals changed or a cell on it moved or changed its pins.
  set terminals_after [net_terminals]
  set reroute_nets {}
  set changed_pins {}
  dict for {name terms} $terminals_after {
    set changed [expr {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terms}]
    if {!$changed} {
      foreach term $terms {
        set slash [string last / $term]
        if {$slash > 0 && [dict exists $reroute_cells [string range $term 0 [expr {$slash - 1}]]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      dict set reroute_nets $name 1
      foreach term $terms {
        dict set changed_pins [string map {\\ ""} $term] 1
      }
      if {[dict exists $terminals_before $name]} {
        foreach term [dict get $terminals_before $name] {
          dict set changed_pins [string map {\\ ""} $term] 1
        }
      }
    }
  }
  dict for {name terms} $terminals_before {
    if {![dict exists $terminals_after $name]} {
      foreach term $terms {
        dict set changed_pins [string map {\\ ""} $term] 1
      }
    }
  }

  # Route again the nets over the spares' pins
  foreach name $spare_pin_nets {
    dict set reroute_nets $name 1
    foreach term [dict get $terminals_after $name] {
      dict set changed_pins [string map {\\ ""} $term] 1
    }
  }
  if {$spare_pin_nets ne ""} {
    puts "ECO: [llength $spare_pin_nets] nets over the spares' pins are routed again"
  }

  # Put the wires back on the nets left alone
  lassign [attach_wires $wires $reroute_nets] attached dropped
  unset wires
  puts "ECO: wires put back on $attached nets, $dropped wires of changed or removed nets dropped"

  # Mark the changed nets for an incremental global route
  # The router's callback marks a net when one of its terminals is disconnected or connected, so
  # each net to route again gets a route from its final pins, and no other net is marked.
  # The database refuses to disconnect a pin of a dont_touch cell or net, such as a spare and its
  # tie, so the flags are cleared around the reconnection.
  global_route -start_incremental
  dict for {name flag} $reroute_nets {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {$iterms ne ""} {
      set iterm [lindex $iterms 0]
      set inst [$iterm getInst]
      set held_inst [$inst isDoNotTouch]
      set held_net [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held_inst
      $net setDoNotTouch $held_net
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$round.rpt

  # Route globally again when a net to route has no guides
  # The incremental route gave no guides to the 507 nets that repair had created, and the
  # detailed router then left them open without a violation (run 11's first ECO). A full global
  # route gives every net guides, and the nets left alone get their recorded guides back below.
  set unguided {}
  foreach name [open_nets guides] {
    if {[dict exists $reroute_nets $name]} {
      lappend unguided $name
    }
  }
  if {$unguided ne ""} {
    puts "ECO: [llength $unguided] nets to route have no guides after the incremental route, such as [lindex $unguided 0], so the block is routed globally again"
    global_route -congestion_report_file $report_dir/congestion_eco_$round.rpt -congestion_iterations 50
  }

  # Route again any other net that lost its wires
  set lost 0
  foreach name [dict keys [unwired_nets]] {
    if {![dict exists $reroute_nets $name] && ![dict exists $unwired_before $name]} {
      dict set reroute_nets $name 1
      foreach term [dict get $terminals_after $name] {
        dict set changed_pins [string map {\\ ""} $term] 1
      }
      incr lost
    }
  }
  puts "ECO: $lost nets left alone lost their wires and are routed again"

  # Put back the guides of the nets left alone
  # Incremental routing in a new session once left thousands of untouched nets with guides that
  # no longer matched their wires. Any net left alone whose guides changed gets its recorded
  # guides back, and a second comparison must then find none changed.
  $block writeGuides $data_dir/guides_after.txt
  set restored 0
  foreach name [changed_guides $data_dir/guides_before.txt $data_dir/guides_after.txt $reroute_nets] {
    if {![dict exists $guides_before $name]} {
      error "net $name is new but was not marked for routing"
    }
    restore_guides [$block findNet $name] [dict get $guides_before $name]
    incr restored
  }
  $block writeGuides $data_dir/guides_after.txt
  set still [changed_guides $data_dir/guides_before.txt $data_dir/guides_after.txt $reroute_nets]
  if {$still ne ""} {
    error "[llength $still] nets left alone still have new guides after they were put back, such as [lindex $still 0]"
  }
  unset guides_before
  file delete $data_dir/guides_before.txt $data_dir/guides_after.txt
  puts "ECO: guides of $restored nets left alone put back"
  set unguided [open_nets guides]
  if {$unguided ne ""} {
    error "[llength $unguided] nets have no guides ahead of detailed routing, such as [lindex $unguided 0]"
  }

  # Count the nets to route again
  set new_nets 0
  dict for {name flag} $reroute_nets {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      error "net $name is to be routed again but still has wires"
    }
    if {[dict exists $unwired_before $name] || ![dict exists $terminals_before $name]} {
      incr new_nets
    }
  }
  set rerouted [expr {[dict size $reroute_nets] - $new_nets}]

  # Remove the wires of the nets at the DRC markers
  set marker_nets 0
  if {$markers ne ""} {
    foreach net [nets_at_markers $markers 0.05] {
      if {[$net getWire] ne "NULL"} {
        puts "ECO: wires of [$net getName] removed at a DRC marker"
        odb::dbWire_destroy [$net getWire]
        incr marker_nets
      }
      foreach term [dict get $terminals_after [$net getName]] {
        dict set changed_pins [string map {\\ ""} $term] 1
      }
    }
    if {$marker_nets == 0} {
      puts "ECO: no signal wire lies at the [llength $markers] DRC markers"
    }
  }
  puts "ECO: [expr {$rerouted + $marker_nets}] nets to route again, $marker_nets of them at DRC markers, and $new_nets new nets"

  # Fill the rows ahead of routing
  set fill_cells {}
  foreach vt $vt_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Hand the round to the router
  set lines [list "cells added $added, removed $removed, resized $resized, moved $moved, swapped in footprint $swapped"]
  lappend lines "nets routed again [expr {$rerouted + $marker_nets}] and new $new_nets, of which $lost for lost wires and $marker_nets at DRC markers, guides put back on $restored nets left alone"
  write_values $data_dir/round_$round.txt [dict create figures $figures shortfall $shortfall setup_paths $setup_paths hold_paths $hold_paths \
                                            changed_cells $changed_cells changed_pins $changed_pins lines $lines \
                                            electrical [expr {$slew_violations + $capacitance_violations}]]
  rename_shared_nets
  write_db $::env(ECO_EDIT_DB)
  write_values $data_dir/decision_$round.txt continue
  exit
}

# Run the rounds
set round 0
set database $build_dir/route.odb
set spef $build_dir/route.spef
set round_seconds 0
set round_peak 0
while {1} {
  lassign [run_session extract_$round extract [list ECO_DB $database ECO_SPEF $spef]] seconds peak
  incr round_seconds $seconds
  set round_peak [expr {max($round_peak, $peak)}]
  set edited $build_dir/eco_edit_$round.odb
  lassign [run_session edit_$round edit [list ECO_DB $database ECO_SPEF $spef ECO_ROUND $round ECO_EDIT_DB $edited \
                                          ECO_ROUND_SECONDS $round_seconds ECO_ROUND_PEAK $round_peak]] seconds peak
  set decision [read_values $data_dir/decision_$round.txt]
  if {$database ne "$build_dir/route.odb" && !$keep_best} {
    file delete $database
  }
  if {$decision eq "stop"} {
    break
  }

  # Write the kept round as the final database
  # The round records of the later rounds are set aside, since their edits are not in it.
  if {[lindex $decision 0] eq "keep"} {
    set best [lindex $decision 1]
    set kept_database [expr {$best == 0 ? "$build_dir/route.odb" : "$build_dir/eco_routed_[expr {$best - 1}].odb"}]
    set kept_spef [expr {$best == 0 ? "$build_dir/route.spef" : "$build_dir/round$best.spef"}]
    for {set later $best} {$later < $round} {incr later} {
      file rename -force $data_dir/round_$later.txt $data_dir/discarded_round_$later.txt
    }
    run_session keep_$best edit [list ECO_DB $kept_database ECO_SPEF $kept_spef ECO_ROUND $best ECO_KEEP 1]
    break
  }
  set round_seconds $seconds
  set round_peak $peak
  set routed $build_dir/eco_routed_$round.odb
  file delete $data_dir/stopped_$round.txt
  for {set attempt 1} {1} {incr attempt} {
    if {$attempt > 4} {
      error "detailed routing of round $round still stops on pins without access after 4 attempts"
    }
    lassign [run_session route_${round}_$attempt route [list ECO_DB $edited ECO_ROUTED_DB $routed ECO_ROUND $round]] seconds peak
    incr round_seconds $seconds
    set round_peak [expr {max($round_peak, $peak)}]
    if {[read_values $data_dir/route_$round.txt] ne "retry"} {
      break
    }
  }
  file delete $edited
  incr round
  set database $routed
  set spef $build_dir/round$round.spef
}
puts "ECO: final database written after $round rounds, summary in $summary_file"
