source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan.odb

# synthesis buffers go, repair buffers the placed wires again
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Each bank's write-data select is the logic between its write pins and the nets
# that it shares with other banks. Left free, the placer pulls all sixteen into the
# middle of the spine, where they double the pin density and stretch every bank's
# write bus from there. So a first placement gives each select its height, and the
# second holds the selects in a strip at the spine side of their wing.
set block [ord::get_db_block]
set selects [dict create west {} east {}]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} continue
  set nets {}
  foreach pin [$bank getITerms] {
    if {[string match $bank_write_pins [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  set cone [dict create]
  for {set level 0} {$level < $write_select_levels && [llength $nets]} {incr level} {
    set inputs {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isOutputSignal] || [dict exists $cone $inst]} continue
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL"
              && [llength [$input_net getITerms]] <= $write_select_fanout + 1} {
            lappend inputs $input_net
          }
        }
      }
    }
    set nets $inputs
  }
  set side [expr {[$bank getOrient] eq "MY" ? "west" : "east"}]
  dict set selects $side [concat [dict get $selects $side] [dict keys $cone]]
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

# strips beside the innermost bank columns, clear of the banks' halo
set halo [ord::microns_to_dbu $macro_halo]
set west_edge 0
set east_edge [[$block getCoreArea] xMax]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} continue
  if {[$bank getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [[$bank getBBox] xMax] + $halo)}]
  } else {
    set east_edge [expr {min($east_edge, [[$bank getBBox] xMin] - $halo)}]
  }
}
set width [ord::microns_to_dbu [expr {$write_select_depth - $macro_halo}]]
dict set strips west [list $west_edge [expr {$west_edge + $width}]]
dict set strips east [list [expr {$east_edge - $width}] $east_edge]

# each select keeps its height, and neighbours in height share it across the strip
dict for {side cells} $selects {
  lassign [dict get $strips $side] x1 x2
  set slots $write_select_slots
  set pitch [expr {($x2 - $x1) / $slots}]
  set by_height {}
  foreach inst $cells {
    lappend by_height [list [lindex [$inst getLocation] 1] $inst]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $by_height] {
    lassign $entry y inst
    $inst setLocation [expr {$x1 + ($index % $slots) * $pitch}] $y
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 20 [format "%s write selects: %d cells in %.1f to %.1f um" $side \
    [llength $cells] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding
dict for {side cells} $selects {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
# the pin channels' density limits have served; the legalizer would take them as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place.odb
