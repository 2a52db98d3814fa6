set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/scampi_lsc"}]
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_place.tcl

source $platform/liberty_suppressions.tcl

# slow corner
foreach vt $cell_vts {
  set tag [dict get {L LVT SL SLVT} $vt]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

proc read_physical_views {} {
  global platform cell_vts macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  # extraction rules' values for the straps, so that grid analysis can run
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# centres of the M9 strap pairs: one down each bank pin channel and the rest evenly
# between in the wings, and evenly across the spine at no more than either pitch
proc strap_pair_centres {} {
  global bank_master bank_channel strap_pairs_per_column strap_width strap_spacing spine_strap_pitch
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [ord::dbu_to_microns [$core xMin]]
  set core_x2 [ord::dbu_to_microns [$core xMax]]
  set reach [expr {$strap_width + $strap_spacing / 2.0 + 0.5}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend west [expr {[ord::dbu_to_microns [$box xMax]] + $bank_channel / 2.0}]
    } else {
      lappend east [expr {[ord::dbu_to_microns [$box xMin]] - $bank_channel / 2.0}]
    }
  }
  set west [lsort -real -unique $west]
  set east [lsort -real -unique -decreasing $east]

  # wings: a pair in each channel and evenly over the banks, out to both core edges
  set step [expr {([lindex $west 1] - [lindex $west 0]) / double($strap_pairs_per_column)}]
  set centres {}
  set x [expr {[lindex $west 0] - floor(([lindex $west 0] - $core_x1 - $reach) / $step) * $step}]
  for {} {$x < [lindex $west end] + $step / 2.0} {set x [expr {$x + $step}]} {
    lappend centres $x
  }
  set x [expr {[lindex $east 0] + floor(($core_x2 - $reach - [lindex $east 0]) / $step) * $step}]
  for {} {$x > [lindex $east end] - $step / 2.0} {set x [expr {$x - $step}]} {
    lappend centres $x
  }

  # spine: evenly between the innermost channels, at no more than its own pitch
  set spine_x1 [lindex $west end]
  set spine_x2 [lindex $east end]
  set count [expr {int(ceil(($spine_x2 - $spine_x1) / min($step, $spine_strap_pitch)))}]
  for {set index 1} {$index < $count} {incr index} {
    lappend centres [expr {$spine_x1 + $index * ($spine_x2 - $spine_x1) / $count}]
  }
  return [lsort -real $centres]
}

proc load_stage {odb} {
  read_db $::build/$odb
  read_sdc $::flow_sdc
  set_parasitics
  set_layers
  set_dont_use $::dont_use_cells
}

proc save_stage {odb} {
  write_db $::build/$odb
}
