set clk_period 888.8
set issue_budget 360
set ret_budget 400
set launch_budget 480
set test_budget [expr {0.5 * $clk_period}]
set constraints [file dirname [info script]]

source $constraints/clock.sdc

# test mode is static and only selects the reset synchroniser's bypass, which exists only
# under the 10 ns shift clock (its hold is false from rst_n in every mode); held at 0 here
# as in the functional mode, so that the flow does not time the bypass at the functional period
set_case_analysis 0 [get_ports test_mode]

source $constraints/interfaces.sdc
source $constraints/derates.sdc
source $constraints/design_rules.sdc

# scan enable
# scan_en is free here so that shift paths are repaired, but a test pattern switches it
# only between cycles of the 10 ns test clock. Six functional cycles less the input
# budget leave 4.89 ns, under the 5 ns of that clock with its 50% budget.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
