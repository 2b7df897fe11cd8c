# Skew schedule figures at one corner

source flow/setup.tcl

# Read the settings
# Only one corner is loaded, since clock latencies read wrongly when the slow and fast
# libraries share a session.
set corner ""
if {[info exists ::env(SKEW_CORNER)]} {
  set corner $::env(SKEW_CORNER)
}
if {$corner ni {slow fast}} {
  error "SKEW_CORNER must be slow or fast, not '$corner'"
}
set database $build_dir/final.odb
if {[info exists ::env(SKEW_DATABASE)]} {
  set database $::env(SKEW_DATABASE)
}
set spef ""
if {[info exists ::env(SKEW_SPEF)]} {
  set spef $::env(SKEW_SPEF)
}
set plan flow/skew_schedule.tcl
if {[info exists ::env(SKEW_PLAN)]} {
  set plan $::env(SKEW_PLAN)
}
set figures $report_dir/skew_schedule_$corner.txt
if {[info exists ::env(SKEW_FIGURES)]} {
  set figures $::env(SKEW_FIGURES)
}
set report_dir [file dirname $figures]
foreach file [list $database $plan {*}$spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
puts "Skew schedule: $database at $corner, plan $plan"

# Read the plan
# A plan sourced at the top level could overwrite this script's variables, corner among them,
# so it is read inside a procedure.
proc read_plan {file} {
  source $file
  return [list $skew_groups $skew_base_groups $skew_interfaces]
}
lassign [read_plan $plan] skew_groups skew_base_groups skew_interfaces

read_libraries $corner
read_db $database
set block [ord::get_db_block]

# Time with the built tree
set ::clock_tree_built 1
read_constraints func
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef

  # Check the clock nets' parasitics
  # A SPEF of another database leaves nets bare, and their arrivals would read early. The
  # tree's dummy loads drive nets without loads and are left out.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]
    }
    if {[llength $pins] != 1} {
      error "cannot find $name of the parasitic annotation report"
    }
    set pin [lindex $pins 0]
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] clock net drivers have no parasitics in $spef, such as [lrange $bare 0 4]"
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Skew schedule: parasitics from $parasitics"
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "the session's time unit is not 1 ps"
}

# Check the plan
set group_keys {clock sinks pattern slow fast reason}
dict for {group fields} $skew_groups {
  foreach key $group_keys {
    if {![dict exists $fields $key]} {
      error "plan: group $group has no $key"
    }
  }
  if {[dict get $fields sinks] ni {register macro}} {
    error "plan: group $group has sinks '[dict get $fields sinks]', not register or macro"
  }
  foreach side {slow fast} {
    if {![string is double -strict [dict get $fields $side]]} {
      error "plan: group $group has a $side offset that is not a number"
    }
  }
}
dict for {clock base} $skew_base_groups {
  if {![dict exists $skew_groups $base] || [dict get $skew_groups $base clock] ne $clock} {
    error "plan: base group $base of $clock is not a group of that clock"
  }
  if {[dict get $skew_groups $base slow] != 0 || [dict get $skew_groups $base fast] != 0} {
    error "plan: base group $base carries an offset"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $skew_base_groups $name]} {
    error "plan: clock $name has no base group"
  }
  if {![get_property $clock is_propagated]} {
    error "clock $name is not propagated"
  }
}

# Collect each clock's sinks
# The registers all take the rising edge, so arrival_max_rise at the clock pin is the late
# arrival of the active edge.
set sink_group {}
set sink_arrival {}
set sink_clock {}
set gates_left 0
dict for {clock base} $skew_base_groups {
  if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    error "$clock reaches registers on its falling edge, which this report does not time"
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates_left
      continue
    }
    if {[dict exists $sink_clock $name]} {
      error "$name is clocked by both [dict get $sink_clock $name] and $clock"
    }
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    set found ""
    dict for {group fields} $skew_groups {
      if {[dict get $fields clock] eq $clock && [dict get $fields sinks] eq $kind && \
          [string match [dict get $fields pattern] $name]} {
        set found $group
        break
      }
    }
    if {$found eq ""} {
      error "plan: $kind $name of $clock is in no group"
    }
    dict set sink_group $name $found
    dict set sink_arrival $name $arrival
    dict set sink_clock $name $clock
  }
}
puts "Skew schedule: [dict size $sink_group] sinks, $gates_left clock gates left out"

# Check that every register is a sink
set registers [llength [all_registers -clock_pins -edge_triggered]]
if {$registers != [dict size $sink_group] + $gates_left} {
  error "[expr {$registers - [dict size $sink_group] - $gates_left}] registers have no planned clock"
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set macro_sinks 0
dict for {name group} $sink_group {
  if {[dict get $skew_groups $group sinks] eq "macro"} {
    incr macro_sinks
  }
}
if {$macro_sinks != $macros} {
  error "[expr {$macros - $macro_sinks}] of $macros macros have no clocked clock pin"
}

# Gather arrivals by group
set group_arrivals {}
dict for {name group} $sink_group {
  dict lappend group_arrivals $group [dict get $sink_arrival $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report each group
set lines [list "corner\t$corner" "database\t$database" "parasitics\t$parasitics" "plan\t$plan"]
set means {}
dict for {group fields} $skew_groups {
  if {![dict exists $group_arrivals $group]} {
    error "group $group has no sink"
  }
  set arrivals [dict get $group_arrivals $group]
  if {[dict exists $fields count] && [llength $arrivals] != [dict get $fields count]} {
    error "group $group has [llength $arrivals] sinks, not [dict get $fields count]"
  }
  dict set means $group [mean $arrivals]
}
dict for {group fields} $skew_groups {
  set arrivals [dict get $group_arrivals $group]
  set clock [dict get $fields clock]
  set offset [expr {[dict get $means $group] - [dict get $means [dict get $skew_base_groups $clock]]}]
  set planned [dict get $fields $corner]
  foreach key {clock sinks pattern reason} {
    lappend lines "group\t$group\t$key\t[dict get $fields $key]"
  }
  lappend lines "group\t$group\tcount\t[llength $arrivals]"
  lappend lines [format "group\t%s\tminimum\t%.2f" $group [tcl::mathfunc::min {*}$arrivals]]
  lappend lines [format "group\t%s\tmean\t%.2f" $group [dict get $means $group]]
  lappend lines [format "group\t%s\tmaximum\t%.2f" $group [tcl::mathfunc::max {*}$arrivals]]
  lappend lines [format "group\t%s\toffset\t%.2f" $group $offset]
  lappend lines [format "group\t%s\tplanned\t%.2f" $group $planned]
  lappend lines [format "group\t%s\tdifference\t%.2f" $group [expr {$offset - $planned}]]
  puts [format "Skew schedule: %-16s %-8s %6d sinks, %7.1f to %7.1f ps, mean %7.1f, offset %6.1f (plan %s)" \
    $group $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [dict get $means $group] $offset $planned]
}

# Report each clock
# The skew counts each sink's arrival less its group's planned offset.
dict for {clock base} $skew_base_groups {
  set arrivals {}
  set shifted {}
  dict for {name group} $sink_group {
    if {[dict get $sink_clock $name] eq $clock} {
      set arrival [dict get $sink_arrival $name]
      lappend arrivals $arrival
      lappend shifted [expr {$arrival - [dict get $skew_groups $group $corner]}]
    }
  }
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {[tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted]}]
  lappend lines "clock\t$clock\tbase\t$base"
  lappend lines [format "clock\t%s\tinsertion\t%.2f" $clock $insertion]
  lappend lines [format "clock\t%s\tskew\t%.2f" $clock $skew]
  puts [format "Skew schedule: %-8s insertion %.1f ps, skew outside the offsets %.1f ps" $clock $insertion $skew]
}

# Report the port registers
# A register is a port register when its D pin lies in the fan-out of an input port, or its
# clock pin starts a path in the fan-in of an output port. Both searches stop at registers,
# so they pass through combinational logic only. Clock-gate enables are endpoints too and
# are left out.
dict for {interface patterns} $skew_interfaces {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]
  set members {}
  set others 0
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin is_port]} {
      incr others
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $sink_group $name] && [dict get $skew_groups [dict get $sink_group $name] sinks] eq "register"} {
      dict set members $name [dict get $sink_arrival $name]
    } else {
      incr others
    }
  }
  if {![dict size $members]} {
    error "interface $interface has no port register"
  }
  set clocks [lsort -unique [lmap name [dict keys $members] {dict get $sink_clock $name}]]
  set arrivals [dict values $members]
  set centre [mean $arrivals]
  set spread [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $centre)}}]]
  lappend lines "port\t$interface\tpatterns\t$patterns"
  lappend lines "port\t$interface\tclocks\t$clocks"
  lappend lines "port\t$interface\tcount\t[dict size $members]"
  lappend lines [format "port\t%s\tmean\t%.2f" $interface $centre]
  lappend lines [format "port\t%s\tspread\t%.2f" $interface $spread]
  puts [format "Skew schedule: %-8s %d port registers on %s, mean %.1f ps, spread %.1f ps, %d other ends left out" \
    $interface [dict size $members] $clocks $centre $spread $others]
}

# Write the figures
lappend lines "end"
file mkdir [file dirname $figures]
set stream [open $figures w]
puts $stream [join $lines "\n"]
close $stream
puts "Skew schedule: figures in $figures"
