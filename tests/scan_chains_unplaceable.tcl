# Scan stitching on flops it cannot place

# Reads the floorplan of SCAN_BUILD (default build/scan), gives one flop a clock from another flop
# and one clock gate an SE off scan_en, and expects flow/scan_chains.tcl to stop on each. Then it
# undoes both and expects a copy of the script that takes synchronizer stages backwards to stop on
# its own order check. Run with openroad -exit from the project's root.
source flow/setup.tcl
set build_dir build/scan
if {[info exists ::env(SCAN_BUILD)]} {
  set build_dir $::env(SCAN_BUILD)
}
set report_dir $build_dir/unplaceable
set_thread_count 4
read_libraries slow
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set failures 0

proc expect_error {case text} {
  global failures
  if {[catch {uplevel #0 {source flow/scan_chains.tcl}} message]} {
    if {[string first $text $message] >= 0} {
      puts "scan_chains_unplaceable: $case stopped the stitching as it should: $message"
      return
    }
    puts "scan_chains_unplaceable: $case stopped the stitching with the wrong error: $message"
  } else {
    puts "scan_chains_unplaceable: $case was stitched, and should have stopped the stitching"
  }
  incr failures
}

# Pick a flop on a clock port and one clock gate
set flops {}
set gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[[$inst findITerm CLK] getNet] getName] eq "core_clk"} {
    lappend flops $inst
  }
  if {[string match ICG* $master] && $gate eq ""} {
    set gate $inst
  }
}
lassign $flops victim divider
set victim_name [$victim getName]

# Clock one flop from another flop's QN
set victim_clock_pin [$victim findITerm CLK]
set victim_clock_net [$victim_clock_pin getNet]
$victim_clock_pin disconnect
$victim_clock_pin connect [[$divider findITerm QN] getNet]
puts "scan_chains_unplaceable: $victim_name now takes its clock from [$divider getName]"
expect_error "a flop clocked from a flop" "flop $victim_name is clocked from no port"
$victim_clock_pin disconnect
$victim_clock_pin connect $victim_clock_net

# Move one clock gate's SE to scan_mode
set gate_enable_pin [$gate findITerm SE]
set gate_enable_net [$gate_enable_pin getNet]
$gate_enable_pin disconnect
$gate_enable_pin connect [[$block findBTerm scan_mode] getNet]
puts "scan_chains_unplaceable: clock gate [$gate getName] now has SE on scan_mode"
expect_error "a clock gate with SE off scan_en" "has SE on scan_mode, not on scan_en"
$gate_enable_pin disconnect
$gate_enable_pin connect $gate_enable_net

# Stitch the repaired floorplan with synchronizer stages taken backwards
# A copy of the script reverses each unit, so its own check of the stage order must stop it after
# every flop has found a domain and a chain.
set stream [open flow/scan_chains.tcl]
set text [read $stream]
close $stream
set reversed [string map [list {lappend order {*}$unit} {lappend order {*}[lreverse $unit]}] $text]
if {$reversed eq $text} {
  puts "scan_chains_unplaceable: the unit order line of flow/scan_chains.tcl was not found"
  incr failures
} else {
  file mkdir $report_dir
  set stream [open $report_dir/scan_chains_reversed.tcl w]
  puts -nonewline $stream $reversed
  close $stream
  if {[catch {source $report_dir/scan_chains_reversed.tcl} message]} {
    if {[string first "not to its next stage" $message] >= 0} {
      puts "scan_chains_unplaceable: stages taken backwards stopped the stitching as they should: $message"
    } else {
      puts "scan_chains_unplaceable: stages taken backwards stopped the stitching with the wrong error: $message"
      incr failures
    }
  } else {
    puts "scan_chains_unplaceable: stages taken backwards were stitched, and should have stopped the stitching"
    incr failures
  }
}

if {$failures} {
  puts "scan_chains_unplaceable: FAIL, $failures cases went wrong"
  exit 1
}
puts "scan_chains_unplaceable: PASS"
