set clk_period 10000
set test_budget [expr {0.5 * $clk_period}]
set issue_budget $test_budget
set ret_budget $test_budget
set launch_budget $test_budget
set constraints [file dirname [info script]]

source $constraints/clock.sdc

# shift mode: scan enable and test mode held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/interfaces.sdc
source $constraints/derates.sdc
source $constraints/design_rules.sdc
