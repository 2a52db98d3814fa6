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

# the cell of a path point, NULL at a port
proc point_inst {point} {
  set iterm [sta::sta_to_db_pin [get_property $point pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}

# SL twins of the L cells on the paths that miss setup by less than the
# margin, worst path first, while the SLVT share stays under its limit
proc swap_flavours {margin passes share_limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set swapped 0
  set originals [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      foreach point [get_property $path points] {
        set inst [point_inst $point]
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} continue
        if {$slvt + 1 > $share_limit * $cells} {
          puts "flavour swap: SLVT share limit reached"
          return $swapped
        }
        dict set originals [$inst getName] $name
        $inst swapMaster $master
        incr slvt
        incr count
      }
    }
    incr swapped $count
    puts [format "flavour swap pass %d: %d cells, setup WNS %.1f ps, TNS %.1f ps, %d endpoints" $pass $count \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::endpoint_violation_count max]]
    if {$count == 0} break
  }

  # a swapped cell on a path that now misses hold at the fast corner goes back
  set reverted 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set inst [point_inst $point]
      if {$inst eq "NULL" || ![dict exists $originals [$inst getName]]} continue
      $inst swapMaster [$db findMaster [dict get $originals [$inst getName]]]
      dict unset originals [$inst getName]
      incr slvt -1
      incr reverted
    }
  }
  puts [format "flavour swap: %d cells, %d back for hold, SLVT %.1f%% of %d cells" $swapped $reverted \
    [expr {100.0 * $slvt / $cells}] $cells]
  return $swapped
}

# Cells are added (memory clock pads, repair_design's buffers, hold buffers,
# and the setup moves that buffer, clone or resize to another footprint) only
# where eco_add_cells is set, since their nets must then be routed again, and
# on route 24's database the router's first pass after such an ECO counted
# 86,015 markers (route 25). Otherwise the cells on the failing paths swap
# to their SL twins by script. The resizer's own flavour swap dropped the
# wires of 6,702 nets through its link to the global router (route 25).
if {$eco_add_cells} {
  # The incremental route's settings are taken when it starts, and its
  # iterations would otherwise be 50 (see settings_eco.tcl). Its end destroys
  # the wires of every net that the repairs touch.
  global_route -start_incremental {*}$eco_global_route_args

  # clock gates whose flops' clock pins are over the slew threshold at SS
  # take the stronger gate, ahead of the repairs that follow the new arrivals
  set strengthened 0
  foreach inst [get_cells -filter "ref_name=~${gate_clone_drive}_ASAP7_75t_*"] {
    set worst 0
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $eco_clock_gate_slew} continue
    set db_inst [sta::sta_to_db_inst $inst]
    regsub "^${gate_clone_drive}_" [[$db_inst getMaster] getName] "${eco_clock_gate_drive}_" name
    $db_inst swapMaster [[ord::get_db] findMaster $name]
    incr strengthened
  }
  puts "eco: $strengthened clock gates to $eco_clock_gate_drive"
  report_corners "gates strengthened"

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
  swap_flavours $eco_setup_margin $eco_swap_passes $max_slvt_share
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
