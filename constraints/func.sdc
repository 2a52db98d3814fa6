set clk_period 888.8
set issue_budget 360
set ret_budget 400
set launch_budget 480
set test_budget [expr {0.5 * $clk_period}]
set constraints [file dirname [info script]]

source $constraints/clock.sdc

# functional mode: scan shift and test bypasses held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/interfaces.sdc
source $constraints/derates.sdc
source $constraints/design_rules.sdc
