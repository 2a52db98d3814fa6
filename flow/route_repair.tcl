source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings_eco.tcl
load_stage 5_3_eco_route.odb

# every net keeps its wires, so passes 0 to 2 lay nothing and the marker repair
# goes on from the ECO route's markers
detailed_route -droute_end_iter $route_repair_end_iteration \
  -output_drc $build/reports/5_4_route_repair_drc.rpt -drc_report_iter_step 8 -verbose 1

set markers 0
if {[file exists $build/reports/5_4_route_repair_drc.rpt]} {
  set file [open $build/reports/5_4_route_repair_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route repair: $markers DRC markers"

save_stage 5_4_route_repair.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_route_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_route_repair.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
report_corners repaired
