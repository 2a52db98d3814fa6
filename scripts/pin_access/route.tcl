set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CELL_LEF)
read_verilog $out/pin_access.v
link_design pin_access

set side $::env(SIDE)
initialize_floorplan -die_area "0 0 $side $side" -core_area "1.08 1.08 [expr {$side - 1.08}] [expr {$side - 1.08}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# rails only
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
pdngen

global_placement -density $::env(DENSITY) -skip_io
detailed_placement
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route

# first pass only, as the block's own first pass is judged
detailed_route -droute_end_iter 0 -output_drc $out/markers.rpt -verbose 1

set file [open $out/cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  puts $file "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets"
}
close $file
