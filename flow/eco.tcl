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

# each net's pins, their masters and places, to find the nets that the repairs
# touch; a resized cell keeps its name and place but not its pin shapes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend places [$inst getName] [[$inst getMaster] getName] [[$pin getMTerm] getName] [$inst getLocation]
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

# The incremental route's settings are taken when it starts, and its
# iterations would otherwise be 50 (see settings_eco.tcl).
global_route -start_incremental {*}$eco_global_route_args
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
set_debug_level GRT congestionIterations 1
global_route -end_incremental -verbose {*}$eco_global_route_args
set_debug_level GRT congestionIterations 0

report_corners repaired

# the guides of the rerouted nets are saved with the database for the ECO route
save_stage 5_2_eco.odb
