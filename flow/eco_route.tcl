source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings_eco.tcl
load_stage 5_2_eco.odb

# A pin next to the changes can lose its access point (DRT-1231) although its
# net was not touched. That net's wire is destroyed as well and the route run
# again. The error carries only its number, so the pin is read from the output.
# The route runs apart from the ECO's timer, whose parasitics would take about
# 4 GB beside the router's 40 GB at 14 threads. It lays the ECO's nets and then
# repairs the markers (settings_eco.tcl).
proc pin_net {inst_name term_name} {
  set block [ord::get_db_block]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm $term_name] getNet]
    }
  }
  error "DRT-1231: no instance $inst_name"
}

# The router runs only when some net has lost its wires, since its first pass
# visits every window (route 25).
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "eco route: $unrouted nets without wires"
file delete -force $build/reports/5_3_eco_route_drc.rpt

set attempts 0
while {$unrouted > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $eco_droute_end_iteration \
                       -output_drc $build/reports/5_3_eco_route_drc.rpt -drc_report_iter_step 8 \
                       -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $output]
  if {$message ne "DRT-1231" || $pins eq {} || [incr attempts] > 4} {
    error $message
  }
  foreach {line inst_name term_name} $pins {
    set net [pin_net $inst_name $term_name]
    puts "eco route: no access point at $inst_name/$term_name, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set markers 0
if {[file exists $build/reports/5_3_eco_route_drc.rpt]} {
  set file [open $build/reports/5_3_eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$unrouted > 0} {
  puts "eco route: $markers DRC markers"
} else {
  puts "eco route: router not run, the wires are the detailed route's"
}

save_stage 5_3_eco_route.odb

# extracted timing of the routed ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
report_corners "eco route"
