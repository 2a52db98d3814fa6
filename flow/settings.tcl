# design
set design_name scampi_lsc

# libraries
set cell_vts {L SL}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
# The AO/OA masters below leave 0.4 or more first-pass router markers between
# their own pins per cell when packed alone (make pin-access), and over half of
# the block's M2 markers sat inside them (route 10). OA22x2 ranked low packed
# alone but carried 28% of the block's M2 markers (route 11); without it the
# first pass fell 5% (route 15).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO322x*_ASAP7* AO33*_ASAP7* OA211x*_ASAP7* OA222x*_ASAP7* OA33*_ASAP7* OA22x2_ASAP7*}
set flow_sdc constraints/flow.sdc

# floorplan
set die_width 412.02
set die_height 206.01
set core_margin 2.16
set site asap7sc7p5t
set target_utilization 46
set keepout_width 30
set keepout_height 20
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# macros
set bank_master fakeram7_64x256
set bank_lane_pattern {\[([0-9]+)\]}
set bank_channel 16
# lanes by column, from the die edge inwards, and north to south in each column
set west_columns {{6 3 7} {2 1 5} {0 4}}
set east_columns {{13 8 12} {9 10 14} {11 15}}
set lane_map_master fakeram7_128x64
set phase_table_master fakeregfile_64x64
# spine macros: centre's offset from the spine's centre line (um, before it moves
# under the nearest strap pair), origin y and orientation (R0 faces the pins west)
set phase_table_site {21.4 48.6 MY}
set lane_map_site {-10.6 48.6 R0}
set channel_density 0.4
set spine_macro_pin_strip 10
set spine_macro_strip_overhang 10
set macro_halo 2.16

# pins
set pin_spacing_min 0.08
set north_south_layers {M5 M7}
set east_west_layers {M4 M6}

# power grid
set rail_layer M1
set strap_width 1.6
# pairs per bank column pitch, from the drop budget in the specification's power grid section
set strap_pairs_per_column 4
set spine_strap_pitch 11.6
set strap_spacing 1.6
set rail_via_columns 2
# thin M8 straps run between rails, where they block no stack down to a rail
set m8_pitch 21.6
set m8_width 0.08
set m8_offset [expr {10 * 0.54 + 0.135 - 0.04}]
set m8_spacing [expr {5 * 0.54 - 0.08}]
# the default via arrays break V6 and V8 spacing above M6
set cut_pitch 0.114
# the memories' grid halo stays inside the rows' cut, so that the rail on the row edge
# beside a bank keeps its stacks
set memory_grid_halo 2.0

# scan
set scan_chains 16
set scan_chain_limit 1000
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# taps
set tap_distance 25

# floorplan check
set utilization_tolerance 2
set placed_utilization_growth 6
