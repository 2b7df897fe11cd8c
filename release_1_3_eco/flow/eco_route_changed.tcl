# Routing of the changed nets of a metal-only ECO

# ECO_ROUTE_INPUT is a routed database whose connectivity edits are made and whose changed nets,
# listed one a line in ECO_ROUTE_NETS, have no wires. ECO_ROUTE_OUTPUT gets that database with
# the changed nets routed and every other wire as it was. The detailed router moves neighbours
# and clock trunks, FIXED wires and dont_touch nets among them, and the last ECO's reroutes cost
# a path 18.8 ps of hold. So the nets are routed in a scratch copy in which every other net is
# special, its wire redrawn as special wires that the router cannot move, and only the changed
# nets' wires are copied back into a fresh copy of the input, which keeps everything else of the
# database. Run plainly, this script drives three steps, each in an openroad process of its own:
# hold and splice (flow/eco_route_wires.py) and route (this script with ECO_ROUTE_STEP=route).
source flow/setup.tcl
source flow/eco_procs.tcl

set step driver
if {[info exists ::env(ECO_ROUTE_STEP)]} {
  set step $::env(ECO_ROUTE_STEP)
}
set work $build_dir/eco_route
if {[info exists ::env(ECO_ROUTE_WORK)]} {
  set work $::env(ECO_ROUTE_WORK)
}
set scratch $work/scratch.odb
set routed $work/routed.odb
set drc_file $work/route_drc.rpt

# Route the changed nets, the only ones left that are not special
# The detailed router takes the held nets' special wires as fixed shapes and leaves special nets
# alone. The global router does not count them as blockages: on the toy edit its derated
# resources were within 0.4% of release 1.0's global route, so the guides ignore held wires.
if {$step eq "route"} {
  set_thread_count $thread_count
  read_db $scratch
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -congestion_report_file $work/congestion.rpt -verbose
  detailed_route -output_drc $drc_file -verbose 1
  set violations [router_violations $drc_file]
  puts "eco_route: router reports $violations DRC violations"
  write_values $work/violations.txt $violations
  write_db $routed
  exit
}

# Check the settings
foreach name {ECO_ROUTE_INPUT ECO_ROUTE_NETS ECO_ROUTE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(ECO_ROUTE_INPUT) $::env(ECO_ROUTE_NETS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {[file normalize $::env(ECO_ROUTE_INPUT)] eq [file normalize $::env(ECO_ROUTE_OUTPUT)]} {
  error "ECO_ROUTE_OUTPUT must not be the input"
}
file mkdir $work/logs
file delete -force $scratch $routed $drc_file $work/violations.txt $::env(ECO_ROUTE_OUTPUT)
set openroad openroad
if {[info exists ::env(OPENROAD)]} {
  set openroad $::env(OPENROAD)
}
set settings [list ECO_ROUTE_INPUT=$::env(ECO_ROUTE_INPUT) ECO_ROUTE_NETS=$::env(ECO_ROUTE_NETS) \
                ECO_ROUTE_SCRATCH=$scratch ECO_ROUTE_ROUTED=$routed ECO_ROUTE_OUTPUT=$::env(ECO_ROUTE_OUTPUT) \
                ECO_ROUTE_REPORT=$work/splice.rpt ECO_ROUTE_WORK=$work]

# Run one step in a process of its own and return its seconds and peak memory in kB
proc run_step {name command} {
  global work settings
  set log $work/logs/$name.log
  set measure $work/logs/$name.time
  puts "eco_route: step $name starts, log $log"
  if {[catch {exec env {*}$settings /usr/bin/time -f "%e %M" -o $measure {*}$command > $log 2>@1} message]} {
    puts [exec tail -n 20 $log]
    error "step $name failed, see $log"
  }
  set stream [open $measure]
  lassign [split [lindex [split [string trim [read $stream]] "\n"] end]] seconds peak
  close $stream
  puts "eco_route: step $name took $seconds s, peak memory $peak kB"
  return [list $name $seconds $peak]
}

# Hold, route and splice
set python [list $openroad -python -no_init -no_splash -exit flow/eco_route_wires.py]
set figures {}
lappend figures [run_step hold [list {*}$python hold]]
lappend figures [run_step route [list env ECO_ROUTE_STEP=route $openroad -no_init -no_splash -exit \
                                   -threads $thread_count flow/eco_route_changed.tcl]]
set violations [read_values $work/violations.txt]
if {$violations != 0} {
  error "the router left $violations DRC violations, see $drc_file, so no output is written"
}
lappend figures [run_step splice [list {*}$python splice]]

# Report the steps
set stream [open $work/eco_route.rpt w]
puts $stream "Routing of the changed nets of $::env(ECO_ROUTE_INPUT), listed in $::env(ECO_ROUTE_NETS)"
puts $stream "Output $::env(ECO_ROUTE_OUTPUT), $thread_count threads"
puts $stream ""
puts $stream "step     seconds  peak kB"
foreach figure $figures {
  lassign $figure name seconds peak
  puts $stream [format "%-8s %7.1f  %7d" $name $seconds $peak]
}
puts $stream ""
puts $stream "Router DRC violations: $violations"
puts $stream ""
set splice [open $work/splice.rpt]
puts -nonewline $stream [read $splice]
close $splice
close $stream
puts "eco_route: output written to $::env(ECO_ROUTE_OUTPUT), report $work/eco_route.rpt"
