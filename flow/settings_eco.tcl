# ECO on the routed database, with extracted parasitics
set eco_setup_margin 5
set eco_repair_tns 100
set eco_setup_iterations 200
set eco_hold_margin 10

# The ECO adds cells (memory clock pads, stronger clock gates, repair_design's
# buffers, setup moves and hold buffers), so the router runs again. On a
# routed database its first pass counted about as many markers as a first
# route, with every net that kept its wires laid again by track assignment
# (86,015 on route 24's database, route 25) and with their guides held out
# (96,310 on route 26's, route 27), so the ECO route lays every net again
# from its guides (eco_route.tcl). With eco_add_cells 0 the ECO only swaps
# cells between the L and SL flavours, whose pins and metal are the same, so
# that every wire stays and the router does not run: each pass swaps the
# cells on every path within the margin, and the next pass reads the new
# timing. The flavour swaps alone took route 26 to -28.2 ps at SS, while the
# cells and the route after them ended route 27 at -133.1 ps after 2 h 46
# min of routing, so the ECO keeps the wires.
set eco_add_cells 0
set eco_swap_passes 6

# Useful skew at the memories (memory_skew.tcl), with eco_add_cells only. On route 24, extracted, the
# banks' write inputs missed setup by up to 144.4 ps while the read paths that
# the banks launch kept 200.5 to 418.4 ps, and the hold slack into the banks
# at FF was 5.0 to 61.7 ps. A pad is a BUFx2 (clock_pad_buffer), 23 ps at SS
# in front of a bank's clock buffer there (three pads moved bank 7's clock from
# 414.0 to 483.9 ps) and about 12 ps at FF (memory_skew_step and
# memory_skew_hold_step in settings_route.tcl).
set memory_skew_input_margin 10
set memory_skew_output_margin 40
set memory_skew_hold_margin $eco_hold_margin
set memory_skew_passes 8

# Gate clones drive their flops with no buffer below them (settings_route.tcl).
# On route 26, at TT, 487 clock pins under 26 ICGx4 gates of 24 flops read up
# to 71.9 ps against the 60 ps limit; those gates read 85.5 to 98.4 ps at SS,
# where the flow times. An ICGx6p67DC in place of such a gate took its flops
# from 62.8 to 40.3 ps at TT and 12 ps earlier. Gates whose flops read more
# than the threshold at SS (77 of 2,025 on route 26, about 52 ps at TT) take
# the stronger gate.
set eco_clock_gate_slew 75
set eco_clock_gate_drive ICGx6p67DC

# The ECO route lays every net again from its guides (eco_route.tcl), so its
# passes are those of the detailed route (settings_route.tcl).
set eco_droute_end_iteration $droute_end_iteration

# The incremental global route of the changed nets sees the routed wires'
# tracks as used, so it starts with overflow (1,091 for 901 nets moved on
# route 24's database). Its iterations and its overflow are bounded: on route
# 24 the stage's default of 50 iterations, without -allow_congestion, which
# then adds the nets through congested gcells and routes again up to 30 times,
# had not ended after 75 minutes. The detailed route settles what overflow the
# guides keep. The layer adjustments of the first global route are left out,
# since the routed wires take those tracks themselves.
set eco_global_route_args {-congestion_iterations 10 -allow_congestion -resistance_aware}
