source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(GRID_ODB)
read_sdc $flow_sdc
set_parasitics
estimate_parasitics -placement

# cells at a uniform toggle rate, scaled to the workload's power; memories at their specified power
set_power_activity -input -activity $::env(GRID_ACTIVITY)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    psm::set_inst_power $inst [sta::cmd_scene] 4.0e-3
  } elseif {$master in $macro_masters} {
    psm::set_inst_power $inst [sta::cmd_scene] 1.5e-3
  }
}
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build/reports/grid_$net.csv
}
