source [file dirname [info script]]/corners.tcl
load_stage 5_1_grt.odb

# layers come from set_routing_layers in load_stage
detailed_route -droute_end_iter $droute_end_iteration -output_drc $build/reports/5_route_drc.rpt \
  -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt

set markers 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set file [open $build/reports/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detailed route: $markers DRC markers"

save_stage 5_route.odb

# extraction drops the router's patches, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
