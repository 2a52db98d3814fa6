source [file dirname [info script]]/corners.tcl
load_stage 4_cts.odb

dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# a result that still overflows is kept, with its congestion report, for detailed routing to judge
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt -congestion_report_iter_step 5 \
  -allow_congestion -verbose

# ASAP7 has no antenna rules, so this is expected to find nothing
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $build/reports/5_1_grt_antennas.rpt

# saved ahead of the timing report, which cannot run on a route that still overflows
save_stage 5_1_grt.odb

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $flow_sdc
report_corners routed
report_checks -path_delay max -group_path_count 3 -scenes slow -digits 1
report_checks -path_delay min -group_path_count 3 -scenes fast -digits 1
