set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {launch_ready retire_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {pattern budget} {
  upvar outside outside
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# issue, north
port_budget issue_* $issue_budget

# return, south
port_budget ret_* $ret_budget

# launch and retire, east
port_budget launch_* $launch_budget
port_budget retire_* $launch_budget

# test, west
port_budget {scan_en test_mode scan_in* scan_out*} $test_budget

# reset, west
# rst_n is asynchronous and only clears the two synchroniser stages, which retime its
# release. Its budget gives the arrival, which counts from the mean register clock, about
# half a period after the clock at the port. The bound of two periods from that edge
# replaces recovery and removal and leaves the clear one period from its arrival.
port_budget rst_n $test_budget
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
