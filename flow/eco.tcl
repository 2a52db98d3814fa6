source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings_eco.tcl
load_stage 5_route.odb

# parasitics extracted after the route was saved; the kit has one set of rules
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
report_corners routed

# each net's pins and their places, to find the nets that the repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach pin [$net getITerms] {
      lappend places [[$pin getInst] getName] [[$pin getMTerm] getName] [[$pin getInst] getLocation]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns \
  -max_iterations $eco_setup_iterations -verbose
repair_hold $eco_hold_margin
# only new and resized cells move, so that the rest keep their wires
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new nets and nets whose pins changed or moved lose their wires and are routed again
set after [net_pins]
set touched 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# A pin next to the changes can lose its access point (DRT-1231) although its
# net was not touched. That net's wire is destroyed as well and the route run
# again. The error carries only its number, so the pin is read from the output.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $eco_droute_end_iteration \
                       -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {No access point for (\S+)/([^/\s]+) } $output]
  if {$message ne "DRT-1231" || $pins eq {} || [incr attempts] > 4} {
    error $message
  }
  foreach {line inst_name term_name} $pins {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$message: no instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
    puts "eco: no access point at $inst_name/$term_name, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set markers 0
if {[file exists $build/reports/5_2_eco_drc.rpt]} {
  set file [open $build/reports/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco detailed route: $markers DRC markers"

save_stage 5_2_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_eco.spef
}
report_corners eco
