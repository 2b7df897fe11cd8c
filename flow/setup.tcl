# Flow setup

set design easterly_pme
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set report_dir $build_dir/reports

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t

# Threshold flavours, first one for flops, clock buffers, ties and taps
set vt_flavours {L R SL}
set first_vt [lindex $vt_flavours 0]

# Corners by Liberty suffix
set corners {slow SS fast FF typical TT}

proc corner_libraries {corner} {
  global lib_dir vt_flavours corners
  set suffix [dict get $corners $corner]
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  }
  return $files
}

# Macros, typical view only
set macro_masters {fakeram7_256x256 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the xp and x1p cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Cells kept out of repair after the scan swap
# Repair may size the scan flops, since an SDFHx1 drove the egress read select's 19 fF at a
# 250 ps slew on global routes (run 7). The falling-edge scan flops stay out.
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Delay cells for hold padding
# The xp bar above also holds back the HB delay cells. They are freed only for the padding after
# each hold repair. Given them, repair_timing put HB4xp67 cells of 113 ps on paths whose setup
# slack at placement was modest, and those paths then missed setup by 128 ps on global routes.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Pad the register inputs that still miss hold after repair
# Hold repair leaves pins short of its margin (RSZ-0064) even where the path has most of a period
# of setup slack, such as scan hops between registers on leaves up to 100 ps apart at FF (run 6).
# Each such pin gets the smallest delay cell that covers its shortfall at FF, or a chain of HB4xp67
# for a larger one, where its setup slack covers the cells at SS with 50 ps to spare. Run 23 found a
# tunnel input losing 246.6 ps at SS to one HB4xp67 that a pin a few ps short of hold had been given.
# Each cell is listed with the ps that it counts for at FF and at SS, with the slews of these pins.
set hold_pad_cells {
  HB1xp67_ASAP7_75t_R 15 50
  HB2xp67_ASAP7_75t_R 22 65
  HB3xp67_ASAP7_75t_R 29 85
  HB4xp67_ASAP7_75t_R 35 130
}

proc pad_hold_pins {margin} {
  global hold_pad_cells
  set count 0
  set pins 0
  set skipped 0
  foreach pin [all_registers -data_pins] {
    set hold_slack [get_property $pin slack_min]
    if {![string is double -strict $hold_slack] || $hold_slack >= $margin} {
      continue
    }
    set need [expr {$margin - $hold_slack}]
    set chain {}
    set cost 0
    foreach {cell step cell_cost} $hold_pad_cells {
      if {$need <= $step} {
        set chain [list $cell]
        set cost $cell_cost
        break
      }
    }
    if {$chain eq ""} {
      lassign [lrange $hold_pad_cells end-2 end] cell step cell_cost
      set cells [expr {int(ceil($need / $step))}]
      set chain [lrepeat $cells $cell]
      set cost [expr {$cells * $cell_cost}]
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < $cost + 50} {
      incr skipped
      continue
    }
    incr pins
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
      incr count
    }
  }
  puts "Hold padding: $count delay cells on $pins pins below [format %.1f $margin] ps of hold slack, $skipped pins left for want of setup slack"
}

# Scan flop for each plain flop
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set tap_cell TAPCELL_ASAP7_75t_$first_vt
set tie_high [list TIEHIx1_ASAP7_75t_$first_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$first_vt L]
set buffer_cell [list BUFx2_ASAP7_75t_$first_vt A Y]

# Constraints by mode
set constraints {
  func  {constraints/func.sdc constraints/easterly_pme.sdc}
  shift {constraints/shift.sdc constraints/easterly_pme.sdc}
}

# Floorplan targets
set target_utilization 0.50
set target_aspect 1.4

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layers {M8 M9}
set reserved_layer M7
set reserved_fraction [expr {1.0 / 3.0}]

# Threads per stage
# FLOW_THREADS and ROUTE_THREADS pin other counts, so that two runs can share the machine.
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set route_thread_count 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_thread_count $::env(ROUTE_THREADS)
}

# Read the physical views and the Liberty of each corner given
proc read_libraries {corner_list} {
  global tech_lef cell_lefs macro_lefs macro_libs
  # Silence the kit's timing groups on output pins, which are read and ignored
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib [concat [corner_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libraries [lindex $corner_list 0]] $macro_libs] {
      read_liberty $lib
    }
  }
}

# Read a mode's constraints and stop on any name that matches nothing
proc read_constraints {mode} {
  global constraints report_dir
  set log $report_dir/constraints_$mode.log
  file mkdir $report_dir
  close [open $log w]
  foreach file [dict get $constraints $mode] {
    tee -file $log -append [list read_sdc $file]
  }
  set unmatched [matching_lines {STA-0\d+.*(not found|no matches|matches nothing|No objects)} $log]
  if {$unmatched ne ""} {
    puts $unmatched
    error "constraints of $mode name objects that do not exist"
  }
}

# Lines of a file that match a pattern
proc matching_lines {pattern file} {
  set found {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp -- $pattern $line]} {
      lappend found $line
    }
  }
  close $stream
  return [join $found "\n"]
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {mode} {
  global report_dir
  set log $report_dir/check_setup_$mode.log
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $log
  set stream [open $log]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    error "check_setup of $mode is not clean"
  }
  puts "check_setup of $mode is clean"
}

# Parasitic estimates by the layers that the router gives
# On global routes the signal nets and the clock nets into registers run mostly on M2 and M3, and
# the platform's average wire read 80 to 120 ps optimistic on the egress read select (run 7). The
# estimator takes the clock value only for the tree's nets between buffers, which carry the double
# rule on M4 to M7, so M5 at single width stands for them with margin.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
}

# Share of standard cells in each threshold flavour
proc report_flavour_share {} {
  global vt_flavours
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  foreach vt $vt_flavours {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts [format "flavour %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
}

# Worst slack of each clock at each corner
proc report_corner_slack {} {
  foreach scene [sta::scenes] {
    puts "Corner $scene, setup"
    report_checks -scenes $scene -path_delay max -format slack_only
    puts "Corner $scene, hold"
    report_checks -scenes $scene -path_delay min -format slack_only
  }
}

# Timing and design figures of a stage
proc report_stage {stage} {
  global report_dir
  set file $report_dir/$stage.rpt
  report_tns -digits 1 > $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  tee -file $file -append -quiet report_corner_slack
  tee -file $file -append -quiet report_flavour_share
  tee -file $file -append -quiet report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $file
}
