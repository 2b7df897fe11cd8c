# Skew schedule with a wrong macro offset

# Deliberate fault for the skew-schedule report. The macro group is planned 60 ps later than the
# plan that the tree is built to, so the report must fail on the offset from its plan.
source flow/skew_schedule.tcl
foreach corner {slow fast} {
  dict set skew_groups core_macros $corner [expr {[dict get $skew_groups core_macros $corner] + 60}]
}
