source [file dirname [info script]]/corners.tcl
load_stage 5_3_eco_route.odb

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# database and DEF go out before any extraction, which drops the router's patches
save_stage 6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
