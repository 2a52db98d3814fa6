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

# A cell that changes only between the kit's threshold-voltage flavours keeps
# its footprint: the pins and metal of the L and SL abstracts are the same, so
# it keeps its site and its wires. Cells sized to another footprint and new
# cells are legalized while every other cell is locked. On route 24's
# database, an ECO that let 3,021 cells move (2,678 resized) left the detailed
# route's first pass with 86,844 markers at 90% of the block, against 8,791
# before the ECO.
proc footprint {master} {
  regsub {_ASAP7_75t_S?L$} $master {} name
  return $name
}

# each net's pins, their footprints and places, to find the nets that the
# repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend places [$inst getName] [footprint [[$inst getMaster] getName]] [[$pin getMTerm] getName] [$inst getLocation]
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
# iterations would otherwise be 50 (see settings_eco.tcl). Its end destroys
# the wires of every net that the repairs touch, a flavour swap too (6,702
# nets on route 25's flavour-only ECO), so it ends only when cells are added.
# It is started in any case, since a swap calls into it (without it the
# flavour-only repair crashed in GlobalRouter::addDirtyNet, route 25).
global_route -start_incremental {*}$eco_global_route_args

# Cells are added (memory clock pads, repair_design's buffers, hold buffers,
# and the setup moves that buffer, clone or resize to another footprint) only
# where eco_add_cells is set, since their nets must then be routed again, and
# on route 24's database the router's first pass after such an ECO counted
# 86,015 markers (route 25). Otherwise setup is repaired by the moves of
# eco_setup_sequence alone, and a swap between flavours keeps every wire.
if {$eco_add_cells} {
  # memories whose inputs miss setup capture later, within their hold margin
  source [file dirname [info script]]/memory_skew.tcl
  skew_memory_clocks $memory_skew_input_margin $memory_skew_output_margin \
    $memory_skew_hold_margin $memory_skew_step $memory_skew_hold_step $memory_skew_passes \
    $clock_pad_buffer
  report_corners skewed
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns \
    -max_iterations $eco_setup_iterations -verbose
  repair_hold $eco_hold_margin
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns \
    -max_iterations $eco_setup_iterations -sequence $eco_setup_sequence -verbose
  # The flavour swap may also pick a buffer of another footprint for a delay
  # cell (on route 25 one HB4xp67 became a BUFx4): such a cell gets its master back.
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set old [dict get $masters $name]
    if {[footprint $old] eq [footprint [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr reverted
  }
  puts "eco: $reverted cells given back their footprint"
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]
  if {$added != 0} {
    utl::error FLW 43 "eco: $added cells added or removed without eco_add_cells"
  }
}
# cells that keep their footprint keep their sites, so that only new and
# resized cells move
set locked {}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
    incr resized
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: $resized cells sized to another footprint, [llength $locked] locked"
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
if {$eco_add_cells} {
  set_debug_level GRT congestionIterations 1
  global_route -end_incremental -verbose {*}$eco_global_route_args
  set_debug_level GRT congestionIterations 0
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "eco: $unrouted nets without wires"
if {!$eco_add_cells && $unrouted > 0} {
  utl::error FLW 44 "eco: $unrouted nets lost their wires without eco_add_cells"
}

report_corners repaired

# the guides of the rerouted nets are saved with the database for the ECO route
save_stage 5_2_eco.odb
