source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/settings_route.tcl
load_stage 3_place.odb
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# the tree builder gives memories a macro tree of their own, clocked well ahead of
# the registers, so their clock pins leave the net here and are hung on the tree afterwards
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $memory_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# nets of the tree below root, found through the tree's buffers
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# nets of the free-running tree near x y, each with its driver and the driver's distance
proc tree_taps {nets x y reach} {
  set taps {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $reach} {
        lappend taps [list $net [$iterm getInst] $distance]
      }
    }
  }
  return $taps
}

proc rise_arrival {inst} {
  set pin [get_pins -quiet [$inst getName]/Y]
  return [expr {$pin eq "" ? 0 : [get_property $pin arrival_max_rise]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]
puts [format "register clock arrival, mean of %d: %.1f ps" $count $register_mean]

# the free-running clock reaches no register near most memories, and its clock gates are
# fed about 200 ps ahead of their flops; each memory therefore gets a buffer of its own at the
# pin, fed from the latest free-running tree net within reach that still arrives before the mean
set reach [ord::microns_to_dbu $memory_clock_reach]
set trees {}
foreach entry $memory_clocks {
  lassign $entry iterm root
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [tree_nets $root]
  }
}
set index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_arrival -inf
  # memories in the die's corners look twice as far, and again
  for {set radius $reach} {$best eq {} && $radius < 8 * $reach} {set radius [expr {2 * $radius}]} {
    foreach tap [tree_taps [dict get $trees [$root getName]] $pin_x $pin_y $radius] {
      lassign $tap net driver distance
      set arrival [rise_arrival $driver]
      if {$arrival + $memory_clock_step <= $register_mean && $arrival > $best_arrival} {
        set best $tap
        set best_arrival $arrival
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 30 "no clock tap near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best net driver distance
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "memory_clock_buffer_$index"]
  set output [odb::dbNet_create $block "memory_clock_$index"]
  $output setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr index
  puts [format "memory clock %s/%s: on %s, %.1f um from its driver, %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance] $best_arrival]
}
global_connect

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# tree figures
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

save_stage 4_1_cts.odb
