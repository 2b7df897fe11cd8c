# Skew schedule without the macro group

# Deliberate fault for the skew-schedule report. The SRAM clock pins belong to no group, so the
# report must stop without figures.
source flow/skew_schedule.tcl
dict unset skew_groups core_macros
