# Scan shift mode

set core_period 5000
set apb_period 5000
set ref_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port budgets
# The APB budget is half the shift period, since 5 ns would leave nothing inside the block.
set host_budget 380
set tunnel_budget 470
set apb_budget 2500

# Tunnel driver and load
# The tunnel ports take the common driver and load, which the specification gives every port in
# shift mode.
set tunnel_driver BUFx2_ASAP7_75t_R
set tunnel_load 4
