source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# macro origins sit on rows and on the M4 pin tracks
proc snap {value {grid 2.16} {rounding round}} {
  set steps [expr {round($value / $grid * 1e6) / 1e6}]
  return [format %.3f [expr {[tcl::mathfunc::$rounding $steps] * $grid}]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# banks by lane
set lanes [dict create]
foreach inst [instances_of $bank_master] {
  if {![regexp $bank_lane_pattern [string map {\\ ""} [$inst getName]] -> lane]} {
    utl::error FLW 1 "bank [$inst getName] has no lane number"
  }
  dict set lanes $lane $inst
}
if {[dict size $lanes] != 16} {
  utl::error FLW 2 "found [dict size $lanes] banks, expected 16"
}

set bank [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set column_pitch [expr {$bank_width + $bank_channel}]

# three rows, north to south; the two-bank columns take the southern two
set row_y [list [snap [expr {$core_y2 - $bank_height}] 2.16 floor] \
  [snap [expr {($core_y1 + $core_y2 - $bank_height) / 2.0}]] [snap $core_y1 2.16 ceil]]

proc place_wing {columns side} {
  global lanes core_x1 core_x2 column_pitch bank_width row_y
  set column 0
  foreach lanes_in_column $columns {
    if {$side eq "west"} {
      set x [snap [expr {$core_x1 + $column * $column_pitch}] 0.216 ceil]
      set orient MY
    } else {
      set x [snap [expr {$core_x2 - $column * $column_pitch - $bank_width}] 0.216 floor]
      set orient R0
    }
    set rows [lrange $row_y [expr {3 - [llength $lanes_in_column]}] end]
    foreach lane $lanes_in_column y $rows {
      place [dict get $lanes $lane] $x $y $orient
    }
    incr column
  }
}

# west wing faces its pins east, the east wing west, both towards the spine
place_wing $west_columns west
place_wing $east_columns east

# spine macros: each is centred under the M9 strap pair nearest its planned
# centre, because the phase table is too narrow to meet both nets otherwise
proc under_straps {x width} {
  global spine_x1 spine_x2 macro_halo
  set best {}
  foreach centre [strap_pair_centres] {
    set left [expr {$centre - $width / 2.0}]
    if {$left < $spine_x1 + $macro_halo || $left + $width > $spine_x2 - $macro_halo} continue
    if {$best eq {} || abs($centre - $x) < abs($best + $width / 2.0 - $x)} {
      set best $left
    }
  }
  if {$best eq {}} {
    utl::error FLW 3 "no strap pair in the spine takes a macro $width um wide"
  }
  return [snap $best 0.216]
}
set wing_width [expr {[llength $west_columns] * $column_pitch}]
set spine_x1 [expr {$core_x1 + $wing_width}]
set spine_x2 [expr {$core_x2 - $wing_width}]
set spine_centre [expr {($spine_x1 + $spine_x2) / 2.0}]
foreach {master site} [list $phase_table_master $phase_table_site $lane_map_master $lane_map_site] {
  lassign $site offset y orient
  set inst [lindex [instances_of $master] 0]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  place $inst [under_straps [expr {$spine_centre + $offset}] $width] [snap $y] $orient
}
set phase_table [lindex [instances_of $phase_table_master] 0]
set lane_map [lindex [instances_of $lane_map_master] 0]

# rows stop at the macros' halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin channels take repeaters and hold buffers, not logic
foreach inst [dict values $lanes] {
  set box [$inst getBBox]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x1 [ord::dbu_to_microns [$box xMax]]
    set x2 [expr {$x1 + $bank_channel}]
  } else {
    set x2 [ord::dbu_to_microns [$box xMin]]
    set x1 [expr {$x2 - $bank_channel}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [expr {100 * $channel_density}]
}

# The spine macros block M1 to M4, so wires across the spine pass them on M6
# alone, and their pins escape only through the strip in front of them (route
# 4 overflowed there). That strip gets the pin channels' density limit. It
# reaches past the macro's ends, because the cells that a strip of the macro's
# own height pushed out crowded its ends and overflowed the route (route 22).
foreach inst [list $phase_table $lane_map] {
  set box [$inst getBBox]
  set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $spine_macro_strip_overhang}]
  set y2 [expr {[ord::dbu_to_microns [$box yMax]] + $spine_macro_strip_overhang}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [ord::dbu_to_microns [$box xMax]]
    set x2 [expr {$x1 + $spine_macro_pin_strip}]
  } else {
    set x2 [ord::dbu_to_microns [$box xMin]]
    set x1 [expr {$x2 - $spine_macro_pin_strip}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [expr {100 * $channel_density}]
}

foreach inst [concat [dict values $lanes] $phase_table $lane_map] {
  set box [$inst getBBox]
  puts [format "%-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

save_stage 2_2_macros.odb
