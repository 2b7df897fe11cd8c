# Period study path classes

source flow/setup.tcl

# Read the settings
# The functional SDC takes the core_clk period from CORE_PERIOD_PS, so the same variable names
# the run whose repaired database is read. PATHS_SPEF reads a routed database instead.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is integer -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS must give the core_clk period in ps"
}
set period $::env(CORE_PERIOD_PS)
set database build/period/$period/repair.odb
if {[info exists ::env(PATHS_DATABASE)]} {
  set database $::env(PATHS_DATABASE)
}
set spef ""
if {[info exists ::env(PATHS_SPEF)]} {
  set spef $::env(PATHS_SPEF)
}
set flow_reports [file dirname $database]/reports
# PATHS_STAGE=post_clock reads a database after the tree with placement parasitics and propagated
# clocks, as the post-tree repair does.
set stage repair
if {[info exists ::env(PATHS_STAGE)]} {
  set stage $::env(PATHS_STAGE)
}
if {$stage ni {repair post_clock scan_hold}} {
  error "PATHS_STAGE must be repair, post_clock or scan_hold, not $stage"
}
if {$spef eq "" && $stage ne "repair"} {
  set flow_report $flow_reports/$stage.rpt
  set place_report ""
  set inputs [list $database $flow_report]
} elseif {$spef eq ""} {
  set flow_report $flow_reports/repair.rpt
  set place_report $flow_reports/place.rpt
  set inputs [list $database $flow_report $place_report]
} else {
  set flow_report $flow_reports/final.rpt
  set place_report ""
  set inputs [list $database $spef $flow_report]
}
set report_dir build/period/paths/$period
if {[info exists ::env(PATHS_REPORT_DIR)]} {
  set report_dir $::env(PATHS_REPORT_DIR)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $report_dir

# Load a placed database as the repair stage does
# A routed database is read with its parasitics and its tree at SS alone, as the picture step
# reads it, since clock latencies read wrongly when the slow and fast libraries are loaded together.
if {$spef eq "" && $stage ne "repair"} {
  set scene slow
  set parasitics "placement parasitics, propagated clocks"
  read_libraries {slow fast}
  read_db $database
  set ::clock_tree_built 1
  read_constraints func
  set_wire_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
} elseif {$spef eq ""} {
  set scene slow
  set parasitics "placement parasitics, ideal clocks"
  read_libraries {slow fast}
  read_db $database
  read_constraints func
  set_wire_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
} else {
  set scene default
  set parasitics "parasitics $spef, propagated clocks"
  read_libraries slow
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints func
}
puts "Paths: $database, core_clk $period ps, func at SS, $parasitics"

set clock_period [get_property [get_clocks core_clk] period]
if {abs($clock_period - $period) > 0.001} {
  error "core_clk reads $clock_period ps, not $period ps"
}

# Read the flow's own figures of the same database
proc report_figure {file pattern} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line -- $pattern $text -> value]} {
    error "$file has no line matching '$pattern'"
  }
  return $value
}
set flow_worst [report_figure $flow_report {^worst slack max (\S+)$}]
set flow_tns [report_figure $flow_report {^tns max (\S+)$}]
set place_worst none
set place_tns none
if {$place_report ne ""} {
  set place_worst [report_figure $place_report {^worst slack max (\S+)$}]
  set place_tns [report_figure $place_report {^tns max (\S+)$}]
}

# Find the pieces of each class by name
set design_cells [get_cells *]
set class_cells {}
foreach cell $design_cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set key ""
  if {$master eq "fakeram7_256x256"} {
    set key wake_macro
  } elseif {$master eq "fakeram7_256x32"} {
    set key descriptor_macro
  } elseif {[string match ICG* $master]} {
    set key gate
  } elseif {[regexp {^u_(h2t|t2h)_store\.engine\[\d+\]\.loop\.} $name]} {
    set key loop
  } elseif {[regexp {^u_(h2t|t2h)_store\.descriptor_queue\.(prefetch|prefetch_count|head_valid|empty|return_valid)(\[|\$)} $name]} {
    set key select
  } elseif {[regexp {^u_(h2t|t2h)_store\.bank_half\[\d\]\.read\.read_data\[} $name]} {
    set key read_data
  } elseif {[regexp {^u_(h2t|t2h)_store\.egress\.out_data\[} $name]} {
    set key out_data
  } elseif {[regexp {^u_(h2t|t2h)_store\.credit_tracker\.} $name]} {
    set key credit
  } elseif {[regexp {^u_pm_engine\.} $name]} {
    set key pm_engine
  }
  if {$key ne ""} {
    dict lappend class_cells $key $cell
  }
}
foreach key {wake_macro descriptor_macro gate loop select read_data out_data credit pm_engine} {
  if {![dict exists $class_cells $key]} {
    error "no instance found for $key"
  }
  puts "Paths: [llength [dict get $class_cells $key]] instances of $key"
}
set key_of_cell {}
dict for {key cells} $class_cells {
  foreach cell $cells {
    dict set key_of_cell [get_full_name $cell] $key
  }
}

# Sort the host and tunnel ports
set port_sets {}
foreach side {host tunnel} pattern {{host_* pm_*} tun_*} ready {host_out_ready tun_out_ready} {
  set side_inputs {}
  foreach port [get_ports $pattern -filter "direction == input"] {
    if {[get_full_name $port] ne $ready} {
      lappend side_inputs $port
    }
  }
  dict set port_sets ${side}_in $side_inputs
  dict set port_sets ${side}_out [get_ports $pattern -filter "direction == output"]
  dict set port_sets ${side}_ready [get_ports $ready]
}
dict for {key ports} $port_sets {
  if {[llength $ports] == 0} {
    error "no port found for $key"
  }
}

# Name the SDC's budget of each interface
set port_budgets {
  host_* host_budget
  pm_* host_budget
  tun_* tunnel_budget
  apb_p* apb_budget
}
foreach name [dict values $port_budgets] {
  if {![info exists ::$name]} {
    error "the constraints set no $name"
  }
}

# Class titles in table order
set class_titles {
  macro_read        "Macro read, bank mux to port registers"
  read_egress       "Read data register to egress"
  descriptor_macro  "Descriptor macro read"
  address_loop      "Next-beat address loop"
  descriptor_select "Descriptor select"
  gate_enable       "Clock-gate enables"
  credit            "Credit tracker"
  host_in           "Host inputs"
  host_out          "Host outputs"
  host_ready        "host_out_ready"
  tunnel_in         "Tunnel inputs"
  tunnel_out        "Tunnel outputs"
  tunnel_ready      "tun_out_ready"
  pm_engine         "PM engine, core_clk"
  timers            "Timers, ref_clk"
  apb               "Register file, apb_clk"
  crossings         "Crossings and resets"
}

# Name the class of one path
# Port paths come first, so that a ready pin into a gate enable counts as a port path. Any path
# that fits no class gets one named after its endpoint.
proc path_class {path_end} {
  global key_of_cell
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port]} {
    if {$start_name eq "host_out_ready"} {
      return host_ready
    }
    if {$start_name eq "tun_out_ready"} {
      return tunnel_ready
    }
    if {[regexp {^(host|pm)_} $start_name]} {
      return host_in
    }
    if {[regexp {^tun_} $start_name]} {
      return tunnel_in
    }
  }
  if {[get_property $end is_port]} {
    if {[regexp {^(host|pm)_} $end_name]} {
      return host_out
    }
    if {[regexp {^tun_} $end_name]} {
      return tunnel_out
    }
  }
  if {([get_property $start is_port] && [string match scan_* $start_name])
      || ([get_property $end is_port] && [string match scan_* $end_name])} {
    return "other scan ports"
  }
  if {[$path_end is_path_delay]} {
    return crossings
  }
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  if {$end_clock eq "apb_clk"} {
    return apb
  }
  if {$end_clock eq "ref_clk"} {
    return timers
  }
  set start_key ""
  if {![get_property $start is_port]} {
    set start_cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $key_of_cell $start_cell]} {
      set start_key [dict get $key_of_cell $start_cell]
    }
  }
  set end_key ""
  set end_cell ""
  if {![get_property $end is_port]} {
    set end_cell [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $key_of_cell $end_cell]} {
      set end_key [dict get $key_of_cell $end_cell]
    }
  }
  if {$start_key eq "wake_macro" && $end_key in {read_data out_data}} {
    return macro_read
  }
  if {$start_key eq "descriptor_macro"} {
    return descriptor_macro
  }
  if {$start_key eq "read_data" && [string match {u_*_store.egress.*} $end_cell]} {
    return read_egress
  }
  switch -- $end_key {
    loop {return address_loop}
    select {return descriptor_select}
    gate {return gate_enable}
    credit {return credit}
    pm_engine {return pm_engine}
  }
  if {$end_key in {wake_macro descriptor_macro}} {
    set group "$end_cell inputs"
  } elseif {$end_cell ne ""} {
    set group $end_cell
  } else {
    set group $end_name
  }
  regsub {\$_\w+$} $group {} group
  regsub -all {\[\d+\]} $group {[]} group
  regsub {^u_(h2t|t2h)_store\.} $group {store.} group
  return "other $group"
}

# Split the worst path of a class into its delays
# Each point is a pin with its arrival. An output pin of a cell closes a cell arc from the input
# pin before it, and any other pin closes a wire from the driver before it. The clock lines come
# from the path's own report, since a pin's arrival property, read between a path search and a
# path report, left the searched paths dangling and crashed the report.
proc path_split {path_end} {
  global port_budgets
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set target_delay [expr {[$path_end target_clk_delay] * 1e12}]
  set capture_period [get_property [$path_end target_clk] period]
  set margin [expr {[$path_end margin] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]

  # Read the clock lines of the launch and capture sides
  set sides [regexp -inline -all -line {^.*data arrival time$} $text]
  if {[llength $sides] != 2} {
    error "report of the path to [get_full_name $end] has [llength $sides] arrival lines"
  }
  set launch_text [string range $text 0 [string first "data arrival time" $text]]
  set capture_text [string range $text [string first "data arrival time" $text] end]
  set latency 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((ideal|propagated)\)$} $launch_text -> latency
  set uncertainty 0.0
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $capture_text -> value]} {
    set uncertainty [expr {-$value}]
  }
  set reconvergence 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $capture_text -> reconvergence

  # Take the launch clock's latency off the first point
  # A max delay that ignores clock latency leaves both clocks' latency out of its arrival and
  # required time, and its points keep the launch clock's.
  set first [get_property [lindex $points 0] pin]
  if {[get_full_name $first] ne [get_full_name $start]} {
    error "path to [get_full_name $end] starts at [get_full_name $first], not its startpoint"
  }
  set first_arrival [get_property [lindex $points 0] arrival]
  set last_arrival [get_property [lindex $points end] arrival]
  set ignored [expr {$last_arrival - $arrival}]
  set capture_latency $target_delay
  if {abs($ignored) < 0.01} {
    set ignored 0.0
  } elseif {[$path_end is_path_delay] && $ignored > 0.0} {
    set capture_latency 0.0
  } else {
    error "path to [get_full_name $end] ends at $last_arrival ps, its arrival is $arrival ps"
  }
  set launch [expr {$first_arrival - $latency - $ignored}]
  set split [dict create clock_to_q 0.0 macro_access 0.0 port_budget 0.0 logic 0.0 stages 0 slvt_stages 0 wire 0.0]
  if {[get_property $start is_port]} {
    set budget ""
    dict for {pattern name} $port_budgets {
      if {[string match $pattern [get_full_name $start]]} {
        set budget [set ::$name]
        break
      }
    }
    if {$budget ne "" && abs($launch - $budget) > 0.01} {
      error "input [get_full_name $start] reads a budget of $launch ps, the constraints give $budget ps"
    }
    dict set split port_budget $launch
    set launch_kind port
  } elseif {[get_property [get_cells -of_objects $start] ref_name] in {fakeram7_256x256 fakeram7_256x32}} {
    dict set split macro_access $launch
    set launch_kind macro
  } else {
    dict set split clock_to_q $launch
    set launch_kind register
  }

  # Sum the cell and wire arcs
  set previous $first
  set previous_arrival $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set point_arrival [get_property $point arrival]
    set delay [expr {$point_arrival - $previous_arrival}]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      if {[get_property $previous is_port] || [get_property $previous direction] ne "input"
          || [get_full_name [get_cells -of_objects $previous]] ne [get_full_name [get_cells -of_objects $pin]]} {
        error "cell arc [get_full_name $previous] to [get_full_name $pin] crosses instances"
      }
      dict set split logic [expr {[dict get $split logic] + $delay}]
      dict incr split stages
      if {[string match *_ASAP7_75t_SL [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict incr split slvt_stages
      }
    } else {
      if {!([get_property $previous is_port] && [get_property $previous direction] eq "input")
          && !(![get_property $previous is_port] && [get_property $previous direction] eq "output")} {
        error "wire [get_full_name $previous] to [get_full_name $pin] has no driver"
      }
      dict set split wire [expr {[dict get $split wire] + $delay}]
    }
    set previous $pin
    set previous_arrival $point_arrival
  }

  # Hold the capture side to the required time
  # Every clock launches at 0 and captures at its next rising edge, and each max delay of the SDC
  # is the capturing clock's period, so the period closes the sum in both cases.
  set sum [expr {$capture_period + $capture_latency - $uncertainty + $reconvergence - $margin}]
  if {abs($sum - $required) > 0.02} {
    error [format "path to %s requires %.2f ps, its capture side sums to %.2f ps" [get_full_name $end] $required $sum]
  }
  if {[$path_end is_output_delay]} {
    dict set split port_budget $margin
    dict set split setup 0.0
  } else {
    dict set split setup $margin
  }
  dict set split skew [expr {$ignored > 0.0 ? 0.0 : $capture_latency - $latency}]
  dict set split uncertainty $uncertainty
  dict set split reconvergence $reconvergence
  dict set split capture_period $capture_period
  dict set split launch_kind $launch_kind
  dict set split slack $slack
  dict set split start [get_full_name $start]
  dict set split end [get_full_name $end]
  return $split
}

# Find the worst path of a class among the worst paths of a query
proc class_worst {class args} {
  global scene
  set paths [find_timing_paths {*}$args -path_delay max -scenes $scene -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    if {[path_class $path_end] eq $class} {
      return $path_end
    }
  }
  error "no path of class $class among [llength $paths] paths of '$args'"
}

# Set the path report's form for the uncertainty lines
# A lone report_path_end takes its format and digits from the last report_checks, and the first
# one of a run crashed without it.
sta::redirect_string_begin
report_checks -path_delay max -scenes $scene -format full -digits 2
sta::redirect_string_end

# Query each class
set class_queries [list \
  macro_read [list -from [dict get $class_cells wake_macro]] \
  read_egress [list -from [dict get $class_cells read_data]] \
  descriptor_macro [list -from [dict get $class_cells descriptor_macro]] \
  address_loop [list -to [dict get $class_cells loop]] \
  descriptor_select [list -to [dict get $class_cells select]] \
  gate_enable [list -to [dict get $class_cells gate]] \
  credit [list -to [dict get $class_cells credit]] \
  host_in [list -from [dict get $port_sets host_in]] \
  host_out [list -to [dict get $port_sets host_out]] \
  host_ready [list -from [dict get $port_sets host_ready]] \
  tunnel_in [list -from [dict get $port_sets tunnel_in]] \
  tunnel_out [list -to [dict get $port_sets tunnel_out]] \
  tunnel_ready [list -from [dict get $port_sets tunnel_ready]] \
  pm_engine [list -to [dict get $class_cells pm_engine]] \
  timers [list -to [get_clocks ref_clk]] \
  apb [list -to [get_clocks apb_clk]] \
  crossings [list -path_group [list {path delay}]] \
]
set splits {}
foreach {class query} $class_queries {
  set split [path_split [class_worst $class {*}$query]]
  dict set splits $class $split
  puts [format "Paths: %-18s %9.1f ps  %s -> %s" $class [dict get $split slack] [dict get $split start] [dict get $split end]]
}

# Count the failing endpoints and those close to failing
# An endpoint can close paths of several groups, so each counts once, at its worst slack. The
# tree's skew outside the offsets read 47.2 ps at SS in release 1.3, so endpoints under 50 ps
# are those that a built tree can still break.
set near_margin 50.0
set near {}
foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $near_margin -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $near $end]} {
    dict set near $end [expr {[$path_end slack] * 1e12}]
  }
}
set tns 0.0
set failing_count 0
dict for {end slack} $near {
  if {$slack < 0.0} {
    set tns [expr {$tns + $slack}]
    incr failing_count
  }
}
set near_count [dict size $near]

# Rank the worst 100 endpoints
set ranked {}
set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} {
    continue
  }
  dict set seen $end 1
  lappend ranked $path_end
  if {[llength $ranked] == 100} {
    break
  }
}
if {[llength $ranked] < 100} {
  error "only [llength $ranked] endpoints have setup paths at SS"
}
set worst [expr {[[lindex $ranked 0] slack] * 1e12}]
set ranked_lines {}
set ranked_counts {}
foreach path_end $ranked {
  set class [path_class $path_end]
  dict incr ranked_counts $class
  if {[string match "other *" $class] && ![dict exists $splits $class]} {
    dict set splits $class [path_split $path_end]
    dict set class_titles $class [string range $class 6 end]
    puts [format "Paths: %-18s %9.1f ps  %s -> %s" $class [dict get $splits $class slack] \
      [dict get $splits $class start] [dict get $splits $class end]]
  }
  lappend ranked_lines [format "%9.1f  %-26s  %-60s  %s" [expr {[$path_end slack] * 1e12}] $class \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Hold the figures to the flow's report
# The repair stage wrote its figures from the same database and estimates, and the final report
# from the same database and parasitics, to 0.1 ps.
if {abs($worst - $flow_worst) > 0.051} {
  error [format "worst slack %.2f ps differs from %s ps in %s" $worst $flow_worst $flow_report]
}
if {abs($tns - $flow_tns) > 0.051 + 1e-6 * abs($flow_tns)} {
  error [format "TNS %.2f ps differs from %s ps in %s" $tns $flow_tns $flow_report]
}
puts [format "Paths: worst slack %.1f ps and TNS %.1f ps agree with %s" $worst $tns $flow_report]

# Count cells and area as the project's checks do
# Cells are standard cells without taps, fill and decap. Utilization counts every placed cell
# but fill and decap, macros and taps too, over the core area.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used_area / ([$core dx] / $dbu * [$core dy] / $dbu)}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

# Group the digits of a figure
proc grouped {value digits} {
  regexp {^(-?)(\d+)(.*)$} [format "%.${digits}f" $value] -> sign whole rest
  while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $sign$whole$rest
}

set figures [list \
  wns [expr {min($worst, 0.0)}] \
  worst_slack $worst \
  tns $tns \
  failing $failing_count \
  near $near_count \
  place_worst $place_worst \
  place_tns $place_tns \
  cells $cells \
  utilization $utilization \
  slvt_share $slvt_share \
]

# Write the text report
set columns {clock_to_q macro_access port_budget logic wire setup skew uncertainty reconvergence}
set stream [open $report_dir/period_paths.rpt w]
puts $stream "Period study paths of $database, core_clk $period ps, func at SS, $parasitics"
puts $stream "Written by scripts/period_paths.tcl with CORE_PERIOD_PS=$period"
puts $stream ""
puts $stream [format "worst slack %.1f ps, TNS %.1f ps, %d failing endpoints, %d under %.0f ps" $worst $tns \
  $failing_count $near_count $near_margin]
if {$place_report ne ""} {
  puts $stream "before repair ($place_report): worst slack $place_worst ps, TNS $place_tns ps"
}
puts $stream [format "%d standard cells, utilization %.1f%% with macros, SLVT %.2f%% of cells" $cells $utilization $slvt_share]
puts $stream ""
puts $stream "Worst path of each class, delays in ps"
puts $stream [format "%-36s %5s %8s %7s %7s %7s %7s %6s %5s %7s %6s %6s %6s %6s %8s" class worst100 slack clk_q macro port \
  logic stages slvt wire setup skew uncert crpr internal]
dict for {class split} $splits {
  set count [expr {[dict exists $ranked_counts $class] ? [dict get $ranked_counts $class] : 0}]
  set internal ""
  if {[dict get $split port_budget] > 0} {
    set internal [format %.1f [expr {[dict get $split capture_period] - [dict get $split port_budget] - [dict get $split uncertainty]}]]
  }
  puts $stream [format "%-36s %5d %8.1f %7.1f %7.1f %7.1f %7.1f %6d %5d %7.1f %6.1f %6.1f %6.1f %6.1f %8s" \
    [string range [dict get $class_titles $class] 0 35] $count [dict get $split slack] [dict get $split clock_to_q] \
    [dict get $split macro_access] [dict get $split port_budget] [dict get $split logic] [dict get $split stages] \
    [dict get $split slvt_stages] [dict get $split wire] [dict get $split setup] [dict get $split skew] \
    [dict get $split uncertainty] [dict get $split reconvergence] $internal]
}
puts $stream ""
puts $stream "Startpoint and endpoint of each class's worst path"
dict for {class split} $splits {
  puts $stream [format "%-36s %s -> %s" [string range [dict get $class_titles $class] 0 35] [dict get $split start] [dict get $split end]]
}
puts $stream ""
puts $stream "Worst 100 endpoints, slack in ps"
puts $stream [format "%9s  %-26s  %-60s  %s" slack class startpoint endpoint]
foreach line $ranked_lines {
  puts $stream $line
}
close $stream

# Write the figures for the summary
set stream [open $report_dir/period_paths.tsv w]
puts $stream "period\t$period\t$database"
foreach {name value} $figures {
  puts $stream "figure\t$name\t$value"
}
dict for {class split} $splits {
  set count [expr {[dict exists $ranked_counts $class] ? [dict get $ranked_counts $class] : 0}]
  set row [list class $class [dict get $class_titles $class] $count]
  foreach name [concat slack $columns stages slvt_stages capture_period start end] {
    lappend row [dict get $split $name]
  }
  puts $stream [join $row "\t"]
}
close $stream

# Write the reStructuredText tables of this period
proc list_table {stream widths header rows} {
  puts $stream ".. list-table::"
  puts $stream "   :header-rows: 1"
  puts $stream "   :widths: $widths"
  puts $stream ""
  foreach row [concat [list $header] $rows] {
    set mark "*"
    foreach cell $row {
      puts $stream [string trimright "   $mark - $cell"]
      set mark " "
    }
  }
  puts $stream ""
}
set rows {}
dict for {class split} $splits {
  set count [expr {[dict exists $ranked_counts $class] ? [dict get $ranked_counts $class] : 0}]
  set row [list [dict get $class_titles $class] $count [grouped [dict get $split slack] 1]]
  foreach name $columns {
    set value [dict get $split $name]
    if {$name in {clock_to_q macro_access port_budget} && $value == 0.0} {
      lappend row ""
    } elseif {$name eq "logic"} {
      lappend row "[format %.1f $value] ([dict get $split stages], [dict get $split slvt_stages] SLVT)"
    } else {
      lappend row [format %.1f $value]
    }
  }
  lappend rows $row
}
set stream [open $report_dir/period_paths.rst w]
puts $stream ".. Written by scripts/period_paths.tcl from $database with CORE_PERIOD_PS=$period"
puts $stream ""
list_table $stream {20 6 8 7 7 7 10 7 7 7 7 7} \
  {Class {Worst 100} {Slack} {Clock to Q} {Macro access} {Port budget} {Logic (cells, SLVT)} Wire Setup Skew Uncertainty \
  {Reconvergence credit}} $rows
set rows {}
dict for {class split} $splits {
  lappend rows [list [dict get $class_titles $class] "``[dict get $split start]``" "``[dict get $split end]``"]
}
list_table $stream {20 40 40} {Class Startpoint Endpoint} $rows
set rows {}
dict for {class split} $splits {
  if {$class ni {host_in host_out host_ready tunnel_in tunnel_out tunnel_ready}} {
    continue
  }
  set internal [expr {[dict get $split capture_period] - [dict get $split port_budget] - [dict get $split uncertainty]}]
  lappend rows [list [dict get $class_titles $class] [format %.1f [dict get $split port_budget]] \
    [format %.1f $internal] [format %.1f [expr {$internal - [dict get $split slack]}]] [format %.1f [dict get $split slack]]]
}
list_table $stream {28 18 18 18 18} {Class {Port budget} {Internal budget} {Used inside} Slack} $rows
close $stream
puts "Paths: wrote $report_dir/period_paths.rpt, period_paths.tsv and period_paths.rst"

# Gather every reading beside this one into a summary
# Each folder beside the report folder holds one reading, and its name heads its column.
set summary_dir [file dirname $report_dir]
set readings {}
set reading_figures {}
set reading_slacks {}
set reading_ports {}
set summary_titles {}
foreach file [lsort [glob -nocomplain $summary_dir/*/period_paths.tsv]] {
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set reading [file tail [file dirname $file]]
  lappend readings $reading
  foreach line $lines {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      period {
        dict set reading_figures $reading database [lindex $fields 2]
      }
      figure {
        dict set reading_figures $reading [lindex $fields 1] [lindex $fields 2]
      }
      class {
        dict set reading_slacks [lindex $fields 1] $reading [lindex $fields 4]
        dict set reading_ports [lindex $fields 1] $reading [list [lindex $fields 7] [lindex $fields 12] [lindex $fields 16]]
        dict set summary_titles [lindex $fields 1] [lindex $fields 2]
      }
      default {
        error "$file has an unknown line: $line"
      }
    }
  }
}
proc reading_order {first second} {
  if {[string is integer -strict $first] && [string is integer -strict $second]} {
    return [expr {$second - $first}]
  }
  return [string compare $first $second]
}
set readings [lsort -command reading_order $readings]
proc column_title {folder} {
  if {[string is integer -strict $folder]} {
    return "$folder ps"
  }
  if {[regexp {^(placed|routed)_(\d+)$} $folder -> stage column_period]} {
    return "[string totitle $stage], $column_period ps"
  }
  return $folder
}
set header [list Figure]
foreach reading $readings {
  lappend header [column_title $reading]
}
set rows {}
foreach {name title digits} {place_worst {Worst slack before repair (ps)} 1 place_tns {TNS before repair (ps)} 1
    worst_slack {Worst slack (ps)} 1 wns {WNS (ps)} 1 tns {TNS (ps)} 1 failing {Failing endpoints} 0
    near {Endpoints under 50 ps} 0 cells {Standard cells} 0 utilization {Utilization with macros (%)} 1
    slvt_share {SLVT share (%)} 2} {
  set row [list $title]
  foreach reading $readings {
    if {![dict exists $reading_figures $reading $name]} {
      error "the figures of $reading have no $name, so they were written by an older form of this script"
    }
    set value [dict get $reading_figures $reading $name]
    if {$value eq "none"} {
      lappend row "not read"
    } else {
      lappend row [grouped $value $digits]
    }
  }
  lappend rows $row
}
set stream [open $summary_dir/summary.rst w]
puts $stream ".. Written by scripts/period_paths.tcl from the period_paths.tsv files in $summary_dir"
foreach reading $readings {
  puts $stream "   [column_title $reading]: [dict get $reading_figures $reading database]"
}
puts $stream ""
list_table $stream [join [concat 40 [lrepeat [llength $readings] 20]]] $header $rows
set header [list Class]
foreach reading $readings {
  lappend header [column_title $reading]
}
set rows {}
dict for {class title} $summary_titles {
  set row [list $title]
  foreach reading $readings {
    if {[dict exists $reading_slacks $class $reading]} {
      lappend row [grouped [dict get $reading_slacks $class $reading] 1]
    } else {
      lappend row "not in the worst 100"
    }
  }
  lappend rows $row
}
list_table $stream [join [concat 40 [lrepeat [llength $readings] 20]]] $header $rows

# Give the internal budget that each port's budget leaves
set rows {}
foreach class {host_in host_out host_ready tunnel_in tunnel_out tunnel_ready} {
  foreach reading $readings {
    if {![dict exists $reading_ports $class $reading]} {
      continue
    }
    lassign [dict get $reading_ports $class $reading] budget uncertainty capture_period
    set internal [expr {$capture_period - $budget - $uncertainty}]
    set slack [dict get $reading_slacks $class $reading]
    lappend rows [list [dict get $summary_titles $class] [column_title $reading] [format %.1f $budget] \
      [format %.1f $internal] [format %.1f [expr {$internal - $slack}]] [format %.1f $slack]]
  }
}
list_table $stream {26 18 14 14 14 14} {Class Reading {Port budget} {Internal budget} {Used inside} Slack} $rows
close $stream
puts "Paths: wrote $summary_dir/summary.rst for readings [join $readings {, }]"
