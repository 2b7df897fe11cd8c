# Hold-buffer and SLVT cell shares

source flow/setup.tcl
set database $build_dir/final.odb
if {[info exists ::env(SHARES_DATABASE)]} {
  set database $::env(SHARES_DATABASE)
}
if {![file readable $database]} {
  error "cannot read $database"
}

# Set the limits
# A test may tighten a limit through SHARES_HOLD_LIMIT or SHARES_SLVT_LIMIT, never loosen it.
set hold_limit 10.0
set slvt_limit 35.0
foreach {variable name} {SHARES_HOLD_LIMIT hold_limit SHARES_SLVT_LIMIT slvt_limit} {
  if {[info exists ::env($variable)]} {
    set value $::env($variable)
    if {![string is double -strict $value] || $value > [set $name]} {
      error "$variable is $value, which is not a number at most [set $name]"
    }
    set $name $value
  }
}

# Expect hold buffers after hold repair
# Set SHARES_AFTER_HOLD_REPAIR to 0 for an earlier one. A share of zero on a repaired database
# means that the buffers were not recognised, not that none were needed.
set after_hold_repair 1
if {[info exists ::env(SHARES_AFTER_HOLD_REPAIR)]} {
  set after_hold_repair $::env(SHARES_AFTER_HOLD_REPAIR)
}
if {$after_hold_repair ni {0 1}} {
  error "SHARES_AFTER_HOLD_REPAIR must be 0 or 1"
}

puts "Cell shares: $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Match hold buffers by name
# repair_timing names the buffers that it adds for hold hold1, hold2 and so on, in post_clock,
# scan_hold, global_route and the ECO stage alike. The delay cells that pad register inputs after
# it are hold_pad1, hold_pad2 and so on.
set hold_names {^hold(_pad)?[0-9]+$}

# Sum standard cells by kind
# Fill, decap and tap cells are left out of every total. So is any macro.
set failures 0
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set flavour_counts {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macro
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    dict incr left_out [lindex [regexp -inline {^[A-Z]+} $name] 0]
    continue
  }
  if {![string match CORE* $type]} {
    error "[$inst getName] is a $name of class $type, which is neither a standard cell nor left out"
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "[$inst getName] is a $name, whose threshold flavour is unknown"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr flavour_counts $flavour
  if {[regexp $hold_names [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} {
  error "$database has no standard cell"
}
dict for {kind count} $left_out {
  puts "Cell shares: $count $kind cells left out"
}
dict for {name count} $hold_masters {
  puts "Cell shares: $count hold buffers of $name"
}
foreach flavour $vt_flavours {
  set count [expr {[dict exists $flavour_counts $flavour] ? [dict get $flavour_counts $flavour] : 0}]
  puts [format "Cell shares: flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

proc result {passed what} {
  global failures
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# Judge the hold-buffer share
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$after_hold_repair} {
  result [expr {$hold_count > 0}] "hold buffers present after hold repair ($hold_count found)"
}
result [expr {$hold_share <= $hold_limit}] [format "hold buffers %.1f um2 of %.1f um2 of standard cells, %.2f%% (limit %s%%)" \
  $hold_area $cell_area $hold_share $hold_limit]

# Judge the SLVT share
set slvt_count [expr {[dict exists $flavour_counts SL] ? [dict get $flavour_counts SL] : 0}]
set slvt_share [expr {100.0 * $slvt_count / $cells}]
result [expr {$slvt_share <= $slvt_limit}] [format "SLVT %d of %d standard cells, %.2f%% (limit %s%%)" \
  $slvt_count $cells $slvt_share $slvt_limit]

if {$failures} {
  puts "Cell shares: $failures [expr {$failures == 1 ? "check" : "checks"}] failed"
  exit 1
}
puts "Cell shares: every limit met"
