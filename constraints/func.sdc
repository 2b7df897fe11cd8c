# Functional mode

set core_period 889
set apb_period 10000
set ref_period 10000

# Take another core_clk period for the period study alone
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets
set host_budget 380
set tunnel_budget 470
set apb_budget 5000

# Tunnel driver and load
set tunnel_driver BUFx4_ASAP7_75t_R
set tunnel_load 10
