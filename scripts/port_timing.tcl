# Input port timing

# Reads one database at one corner, with its extracted parasitics when PORT_SPEF is given and
# placement estimates otherwise, and reports the worst setup or hold path from each group of
# functional inputs with the hold pads on it. A corner is read alone, since clock latencies read
# wrongly with the slow and fast libraries loaded together.
source flow/setup.tcl

foreach name {PORT_DATABASE PORT_CORNER PORT_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(PORT_DATABASE)
set corner $::env(PORT_CORNER)
set report $::env(PORT_REPORT)
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
if {$corner ni {slow fast}} {
  error "PORT_CORNER must be slow or fast, not $corner"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach file [concat $database $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Load the database with its tree
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints func
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
}
puts "Port timing: $database at $corner, [expr {$spef eq "" ? "placement estimates" : $spef}]"

# Report the worst path of each input group
# The ready pins feed logic, not a register, and are reported apart.
set groups {
  host {host_in_* pm_*}
  tunnel {tun_in_*}
  ready {host_out_ready tun_out_ready}
}
set stream [open $report w]
puts $stream "Input port timing of $database at $corner ([expr {$check eq "max" ? "setup" : "hold"}])"
dict for {group patterns} $groups {
  set ports [get_ports $patterns -filter "direction == input"]
  if {![llength $ports]} {
    error "no input port matches $patterns"
  }
  set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path from the $group inputs"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set pads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^hold(_pad)?[0-9]+$} [get_full_name $cell]]} {
      lappend pads [get_property $cell ref_name]
    }
  }
  set pads [lsort -unique $pads]
  set line [format "Port timing: %s inputs, worst %s slack %.1f ps from %s to %s, hold pads on the path: %s" \
    $group [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end [expr {[llength $pads] ? [join $pads ", "] : "none"}]]
  puts $line
  puts $stream $line
}

# Count the hold pads in front of input registers
set pad_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold(_pad)?[0-9]+$} [$inst getName]]} {
    incr pad_count
  }
}
puts $stream "Hold pads in the block: $pad_count"
puts "Port timing: $pad_count hold pads in the block, report $report"
close $stream
