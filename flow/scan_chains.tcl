# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_port scan_en

# Chains of each clock domain, by scan port bit
set domain_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  apb_clk  {16}
  ref_clk  {17}
}

# Stages that stay in order within a chain
# The stages of each synchronizer and of each reset pipeline are scan flops and follow each other in
# one chain, first stage to last. A synchronizer stage other than the last may feed only the next
# stage, so that stage is its only scan successor and no chain ends on it. Leaving them plain flops
# would lose their coverage for nothing, since in shift mode their D pins are not selected. The reset
# pipeline is kept the same way because the scan bypass puts the raw reset on its first D pin.
set ordered_stage_patterns {*_sync.stage* *_reset.stage*}

# Driver of a net, a block port or an instance pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input port behind a net, through buffers, inverters and clock gates
# Returns the port and the number of inversions, or nothing when another cell drives the net.
proc port_behind {net} {
  global block scan_enable_port
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      ICG* {
        set enable [port_behind [[$inst findITerm SE] getNet]]
        if {$enable ne [list $scan_enable_port 0]} {
          error "Scan: clock gate [$inst getName] has SE on [lindex $enable 0], not on $scan_enable_port"
        }
        set pin CLK
      }
      BUF* - HB* {
        set pin A
      }
      INV* {
        set pin A
        incr inversions
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Centre of an instance in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the scan flops and their domains
set scan_flops {}
set flop_domain {}
set net_domain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "Scan: flop $name has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $net_domain $key]} {
    dict set net_domain $key [port_behind $clock_net]
  }
  lassign [dict get $net_domain $key] domain inversions
  if {![dict exists $domain_chains $domain] || $inversions != 0} {
    error "Scan: flop $name is clocked from [expr {$domain eq "" ? "no port" : "$domain with $inversions inversions"}], which has no chain"
  }
  if {[port_behind [[$inst findITerm SE] getNet]] ne [list $scan_enable_port 0]} {
    error "Scan: flop $name has SE off $scan_enable_port"
  }
  lappend scan_flops $inst
  dict set flop_domain $name $domain
}
puts "Scan: [llength $scan_flops] scan flops"

# Link each ordered stage to the stage that feeds its D
proc ordered_stage {name} {
  global ordered_stage_patterns flop_domain
  if {![dict exists $flop_domain $name]} {
    return 0
  }
  foreach pattern $ordered_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set next_stages {}
set previous_stage {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {![ordered_stage $name]} {
    continue
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  while {$driver ne "" && ![string match *dbBTerm* $driver] && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || [string match *dbBTerm* $driver] || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  # A stage fed from another domain is a first stage
  set source [[$driver getInst] getName]
  if {![ordered_stage $source] || [dict get $flop_domain $source] ne [dict get $flop_domain $name]} {
    continue
  }
  dict lappend next_stages $source $name
  dict set previous_stage $name $source
}

# Group the flops into units that a chain takes whole
# A stage that feeds several next stages, where synthesis merged equal synchronizers, continues with
# the first, and each other branch starts a unit of its own.
set units {}
set heads {}
foreach inst $scan_flops {
  if {![dict exists $previous_stage [$inst getName]]} {
    lappend heads [$inst getName]
  }
}
while {[llength $heads]} {
  set name [lindex $heads 0]
  set heads [lrange $heads 1 end]
  set unit [list $name]
  while {[dict exists $next_stages $name]} {
    set branches [dict get $next_stages $name]
    set name [lindex $branches 0]
    lappend heads {*}[lrange $branches 1 end]
    lappend unit $name
  }
  lappend units $unit
}
set unit_flops 0
foreach unit $units {
  incr unit_flops [llength $unit]
}
if {$unit_flops != [llength $scan_flops]} {
  error "Scan: [llength $scan_flops] scan flops, but [expr {$unit_flops}] in chain units"
}
puts "Scan: [dict size $previous_stage] ordered stages follow the stage before them"

# Locate the scan ports
proc port_location {name} {
  global block dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order a half chain from the scan pins outward or back
# Units go in bands of equal distance from the pins, across each band in turn. The outermost band
# runs from the western edge of the half to the eastern, so that the outward half ends next to the
# start of the way back. The band depth is the units' mean spacing.
proc serpentine {entries outward} {
  global row_height
  if {![llength $entries]} {
    return {}
  }
  set radii [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set angles [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set inner [lindex $radii 0]
  set depth [expr {[lindex $radii end] - $inner}]
  set low_angle [lindex $angles 0]
  set span [expr {max([lindex $angles end] - $low_angle, 1e-6)}]
  set width [expr {$span * ([lindex $radii 0] + [lindex $radii end]) / 2.0}]
  set band [expr {max($row_height, sqrt($depth * $width / [llength $entries]))}]
  set outer [expr {int($depth / $band)}]
  set keyed {}
  foreach entry $entries {
    lassign $entry angle radius unit
    set index [expr {int(($radius - $inner) / $band)}]
    set across [expr {($angle - $low_angle) / $span}]
    if {(($outer - $index) % 2 == 0) == $outward} {
      set across [expr {1.0 - $across}]
    }
    lappend keyed [list [expr {$index + 0.999 * $across}] $unit]
  }
  if {$outward} {
    set keyed [lsort -real -increasing -index 0 $keyed]
  } else {
    set keyed [lsort -real -decreasing -index 0 $keyed]
  }
  return [lmap entry $keyed {lindex $entry 1}]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Split each domain into wedges around its scan pins
# Each chain takes a wedge of equal flop count, seen from the centre of its domain's scan pins, runs
# out along the wedge's western half and back along its eastern half. The pins lie on the south
# edge, so angles run from east (0) to west (pi), and chains take wedges west to east in the order
# of their scan_in pins.
set chains {}
dict for {domain bits} $domain_chains {
  set sum_x 0.0
  set sum_y 0.0
  set pin_order {}
  foreach bit $bits {
    lassign [port_location scan_in\[$bit\]] in_x in_y
    lassign [port_location scan_out\[$bit\]] out_x out_y
    set sum_x [expr {$sum_x + $in_x + $out_x}]
    set sum_y [expr {$sum_y + $in_y + $out_y}]
    lappend pin_order [list $in_x $bit]
  }
  set pin_x [expr {$sum_x / (2 * [llength $bits])}]
  set pin_y [expr {$sum_y / (2 * [llength $bits])}]
  set bits [lmap entry [lsort -real -index 0 $pin_order] {lindex $entry 1}]

  set entries {}
  set flop_count 0
  foreach unit $units {
    if {[dict get $flop_domain [lindex $unit 0]] ne $domain} {
      continue
    }
    lassign [centre [$block findInst [lindex $unit 0]]] x y
    set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
    set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
    lappend entries [list $angle $radius $unit]
    incr flop_count [llength $unit]
  }
  if {$flop_count < 2 * [llength $bits]} {
    error "Scan: $domain has $flop_count scan flops for [llength $bits] chains"
  }
  set entries [lsort -real -decreasing -index 0 $entries]

  # Cut wedges of equal count, units whole
  set chain_index 0
  set taken 0
  set wedge {}
  set wedge_count 0
  set last [expr {[llength $entries] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set entry [lindex $entries $i]
    lappend wedge $entry
    incr taken [llength [lindex $entry 2]]
    incr wedge_count [llength [lindex $entry 2]]
    set limit [expr {round(($chain_index + 1) * double($flop_count) / [llength $bits])}]
    if {$taken < $limit && $i < $last} {
      continue
    }
    set outward {}
    set back {}
    set half_count 0
    foreach item $wedge {
      if {$half_count < $wedge_count / 2} {
        lappend outward $item
      } else {
        lappend back $item
      }
      incr half_count [llength [lindex $item 2]]
    }
    set order {}
    foreach unit [concat [serpentine $outward 1] [serpentine $back 0]] {
      lappend order {*}$unit
    }
    dict set chains [lindex $bits $chain_index] [list $domain $order]
    incr chain_index
    set wedge {}
    set wedge_count 0
  }
  if {$chain_index != [llength $bits]} {
    error "Scan: $domain filled $chain_index of [llength $bits] chains"
  }
}

# Connect SI to the QN before it, and scan_out to the last QN
proc qn_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [qn_net $inst]
  }

  # Find the tie behind scan_out and the buffers that serve the port alone
  set port [$block findBTerm scan_out\[$bit\]]
  set port_net [$port getNet]
  set tie_net $port_net
  set buffers {}
  while 1 {
    set driver [net_driver $tie_net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      error "Scan: scan_out\[$bit\] is not driven by a tie"
    }
    set tie [$driver getInst]
    set master [[$tie getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master] || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] != 2} {
      error "Scan: scan_out\[$bit\] is driven by [$tie getName] ($master), not by a tie"
    }
    lappend buffers $tie
    set tie_net [[$tie findITerm A] getNet]
  }

  # Remove the tie-off, and the tie once nothing else reads it
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$input ne $tie_net} {
      odb::dbNet_destroy $input
    }
  }
  if {$tie_net eq $port_net} {
    $driver disconnect
    odb::dbInst_destroy $tie
  } elseif {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $port disconnect
  odb::dbNet_destroy $port_net
  $port connect $net
}

# Walk each chain from its scan_in and check it
# Every scan flop must be met once, in its own domain, and each ordered stage that feeds a next stage
# must hand its QN to that stage's SI and to no other SI or port.
set met {}
set report_lines {}
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set walked {}
  while 1 {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$iterm getInst]
      }
    }
    if {[llength $scan_inputs] > 1} {
      error "Scan: chain $bit forks at net [$net getName]"
    }
    if {![llength $scan_inputs]} {
      break
    }
    set inst [lindex $scan_inputs 0]
    set name [$inst getName]
    if {[dict exists $met $name]} {
      error "Scan: flop $name is met twice"
    }
    dict set met $name $bit
    if {[dict get $flop_domain $name] ne $domain} {
      error "Scan: chain $bit on $domain takes $name of [dict get $flop_domain $name]"
    }
    lappend walked $name
    set net [[$inst findITerm QN] getNet]
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$ends ne [list scan_out\[$bit\]]} {
    error "Scan: chain $bit ends on $ends, not on scan_out\[$bit\]"
  }
  if {$walked ne $order} {
    error "Scan: chain $bit is not connected in the order planned"
  }
  foreach name $walked {
    if {[dict exists $next_stages $name]} {
      set successor [lindex $walked [expr {[lsearch -exact $walked $name] + 1}]]
      if {$successor ni [dict get $next_stages $name]} {
        error "Scan: stage $name hands its QN to [expr {$successor eq "" ? "scan_out\[$bit\]" : $successor}], not to its next stage"
      }
    }
  }

  # Sum the hops from scan_in through the flops to scan_out
  set points [list [port_location scan_in\[$bit\]]]
  foreach name $walked {
    lappend points [centre [$block findInst $name]]
  }
  lappend points [port_location scan_out\[$bit\]]
  set wire 0.0
  set longest 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  puts [format "Scan: chain %2d on %-8s %5d flops, %7.1f um of hops, longest %5.1f um" $bit $domain [llength $walked] $wire $longest]
  lappend report_lines "chain $bit $domain [llength $walked]"
  foreach name $walked {
    lappend report_lines [string map {\\ {}} $name]
  }
}
if {[dict size $met] != [llength $scan_flops]} {
  error "Scan: chains hold [dict size $met] of [llength $scan_flops] scan flops"
}

# Write the chain list
# Each chain is a line of bit, domain and length, then its flops from scan_in to scan_out, named as in
# the written netlist.
file mkdir $report_dir
set stream [open $report_dir/scan_chains.txt w]
puts $stream "# Scan chains of $design, written by flow/scan_chains.tcl"
puts $stream [join $report_lines "\n"]
close $stream
puts "Scan: [dict size $chains] chains of [dict size $met] flops written to $report_dir/scan_chains.txt"
