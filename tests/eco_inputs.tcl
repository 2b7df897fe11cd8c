# ECO stage inputs, good and bad

# Runs the ECO stage's marker reader and guide comparison on small inputs. The good ones are
# written here, the bad ones are in tests/cases. Each bad input must stop its reader with the
# error named below. Run with tclsh or openroad -exit from the project's root. ECO_INPUTS_WORK
# names the scratch folder (default build/eco_inputs).
source flow/eco_procs.tcl
set work [file join [pwd] build/eco_inputs]
if {[info exists ::env(ECO_INPUTS_WORK)]} {
  set work [file join [pwd] $::env(ECO_INPUTS_WORK)]
}
file mkdir $work
set failures 0

proc expect_error {case text script} {
  global failures
  if {[catch {uplevel #0 $script} message]} {
    if {[string first $text $message] >= 0} {
      puts "eco_inputs: $case stopped as it should: $message"
      return
    }
    puts "eco_inputs: $case stopped with the wrong error: $message"
  } else {
    puts "eco_inputs: $case passed, and should have stopped"
  }
  incr failures
}

proc expect_value {case expected script} {
  global failures
  if {[catch {uplevel #0 $script} value]} {
    puts "eco_inputs: $case stopped: $value"
    incr failures
  } elseif {$value ne $expected} {
    puts "eco_inputs: $case gave {$value}, not {$expected}"
    incr failures
  } else {
    puts "eco_inputs: $case gave {$value} as it should"
  }
}

proc write_file {name text} {
  global work
  set stream [open $work/$name w]
  puts -nonewline $stream $text
  close $stream
  return $work/$name
}

# Read a marker list for two rules
# The list lies in a folder of its own, so that no report.json of a sign-off run is beside it.
file mkdir $work/plain
set markers [write_file plain/markers.txt "V1.S.2 57.51 48.21925 57.52 48.24275\nM1.S.2 61.23 93.06 61.24 93.07\nM2.S.1 1 2 3 4\n"]
set ::env(ECO_DRC_MARKERS) $markers
set ::env(ECO_DRC_RULES) "V1.S.2 M2.S.1"
expect_value "marker list with two rules to repair" {V1.S.2 M2.S.1} {lmap marker [read_drc_markers] {lindex $marker 0}}

# Take the rules from a report beside the marker list
file mkdir $work/signoff/drc
file copy -force $markers $work/signoff/drc/violations.txt
write_file signoff/report.json {{"checks": {"drc": {"items": [{"name": "rule/V1.S.2", "status": "fail", "text": "1 of"}, {"name": "rule/M1.S.2", "status": "pass", "text": "0"}]}}}}
set ::env(ECO_DRC_MARKERS) $work/signoff/drc/violations.txt
unset ::env(ECO_DRC_RULES)
expect_value "marker list with its sign-off report" {V1.S.2} {lmap marker [read_drc_markers] {lindex $marker 0}}

# Refuse a marker list without rules or report
set ::env(ECO_DRC_MARKERS) $markers
expect_error "marker list without rules or report" "rules to repair are unknown" {read_drc_markers}

# Refuse a marker line short of a coordinate
set ::env(ECO_DRC_MARKERS) tests/cases/eco_markers_malformed.txt
set ::env(ECO_DRC_RULES) "V1.S.2"
expect_error "marker line short of a coordinate" "line 2 is not a marker" {read_drc_markers}

# Refuse a marker coordinate with a unit
set ::env(ECO_DRC_MARKERS) tests/cases/eco_markers_unit.txt
expect_error "marker coordinate with a unit" "line 2 is not a marker" {read_drc_markers}

# Find the one net left alone whose guides changed
set before [write_file before.txt "a\n(\n0 0 10 10 M2\n)\nb\n(\n0 0 10 10 M2\n10 0 20 10 M3\n)\nc\n(\n5 5 6 6 M1\n)\n"]
set after [write_file after.txt "a\n(\n0 0 10 10 M2\n)\nb\n(\n0 0 10 10 M2\n10 0 30 10 M3\n)\nc\n(\n5 5 7 7 M1\n)\nd\n(\n1 1 2 2 M2\n)\n"]
expect_value "guides of a net left alone changed" {b} {changed_guides $before $after {c 1 d 1}}
expect_value "guides unchanged" {} {changed_guides $before $before {}}

# Refuse a guide file that ends inside a net
expect_error "guide file ending inside a net" "ends inside the guides of net _00001_" {guide_blocks tests/cases/eco_guides_truncated.txt}

if {$failures > 0} {
  puts "eco_inputs: $failures cases failed"
  exit 1
}
puts "eco_inputs: every case behaved as it should"
