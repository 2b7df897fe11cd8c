# Worst paths of the routed block

source flow/setup.tcl
set database $::env(IMAGES_DATABASE)
set spef $::env(IMAGES_SPEF)
set corner $::env(IMAGES_CORNER)
set excerpt $::env(IMAGES_PATHS)
set count 5

# Keep the constraint logs with the picture files, not with the run
set report_dir $::env(IMAGES_WORK)

# Choose the check of the corner
# The slow corner gives the setup paths and starts the excerpt, the fast corner adds the hold paths.
set checks {slow {SS setup max} fast {FF hold min}}
if {![dict exists $checks $corner]} {
  error "IMAGES_CORNER is $corner, not slow or fast"
}
lassign [dict get $checks $corner] corner_name check delay

# Load one corner
read_libraries [list $corner]
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints func
puts "Paths: $database with $spef at $corner_name"

# Count the drivers that the parasitics leave out
# Unused macro outputs, unread ports and gate outputs without loads have no wire, so the count
# is written, not judged.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count: $annotation"
}
puts "Paths: $unannotated drivers without parasitics"

# Find the worst paths over all path groups
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "only [llength $paths] $check paths found at $corner_name"
}
set lines {}
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "a $check path at $corner_name has no slack"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend lines [format "%9.1f  %-60s  %s" $slack $start $end]
}

# Write the excerpt
if {$corner eq "slow"} {
  set stream [open $excerpt w]
  puts $stream "Worst paths of $database, func constraints, parasitics $spef, written by flow/images.tcl"
} else {
  set stream [open $excerpt a]
}
puts $stream ""
puts $stream "$check at $corner_name, $count worst endpoints, slack in ps, $unannotated drivers without parasitics"
puts $stream [format "%9s  %-60s  %s" slack startpoint endpoint]
foreach line $lines {
  puts $stream $line
}
close $stream
puts "Paths: wrote $count $check paths at $corner_name to $excerpt"
