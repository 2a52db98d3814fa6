# clock tree
# port flops within 5% of the period from the register mean, as sign-off measures them
set clock_period_ps 888.8
set port_skew_limit 0.05
# register skew at every corner and mean insertion delay at the slow corner, in ps
set register_skew_limit 88.9
set insertion_limit 450
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Each leaf is sized for stand-in flops (0.46 fF) that become gates (2.13 fF),
# so a leaf cluster holds 12 gates at most (clock tree 6).
set clock_cluster_size 12
set clock_cluster_diameter 30
# gates split into groups of at most this many flops within the cluster diameter,
# each gate driving its group with no buffer below it
set gate_clone_sinks 24
set gate_clone_drive ICGx4
# buffer between a split gate's enable source and the gate with its clones
set gate_enable_buffer BUFx4f_ASAP7_75t_L
set clock_free_buffer BUFx4_ASAP7_75t_L
set memory_clock_pins {clk rclk wclk}
set memory_clock_buffer BUFx8_ASAP7_75t_L
# stands in the tree for each gate and clock buffer while the tree is built
set clock_leaf_placeholder DFFHQNx1_ASAP7_75t_L
# After the tree, a head whose flops' mean arrival lies more than the window before
# the latest head's gets a buffer in front of its clock pin, one more a pass.
# On the tree of the centre site's study placement (route 7) the heads spread from
# 347.6 to 465.0 ps at SS; 669 BUFx2 brought every head within 72 ps of the latest.
set clock_pad_window 65
set clock_pad_passes 5
set clock_pad_buffer BUFx2_ASAP7_75t_L

# timing repair after the tree
set hold_margin 10
# Hold repair alone may use the kit's delay cells, which the *xp* pattern bars
# elsewhere: on clock tree 11 they took 3,243 cells (331 um2) where BUFx2 took
# 7,445 (543 um2), 3,460 of those in chains ahead of the return register.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set cts_setup_margin 0
set cts_repair_tns 100
set cts_setup_iterations 150

# global routing
# Reductions of 0.5 on M2 and 0.4 on M3 left 2,611 congested gcells after ten
# extra iterations (route 2), so those of route 1 stand.
set routing_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set congestion_iterations 15
# Layer assignment by resistance: on clock tree 12 the route read -392.4 ps at SS
# (TNS -124 ns) without it and -142.5 ps (TNS -33 ns) with it, at the same 21
# overflowed gcells; long bank writes had been laid on M2 and M3.
set global_route_args {-resistance_aware}
# repair with the global route's parasitics, ahead of detailed routing, when at
# most this many gcells stay congested. Route 8's repair with 21 had not ended
# after an hour, but route 22's with 17, each one to three tracks over at the
# spine macros' corners, ended in about 75 minutes.
set grt_repair_congestion_limit 20
# The incremental routes of the repairs start with the first route's overflow.
# Without a bound the router's 50 iterations and its re-adding of every net
# through a congested gcell took about 75 minutes on route 22; the same bound
# took the ECO's 1,300 nets to about 3 minutes (route 25).
set grt_incremental_args {-congestion_iterations 10 -allow_congestion -resistance_aware}
# Route 24, extracted after detailed routing, read 51 ps below route 23's
# global route on the scheduler's live lanes, and the register skew grew by
# 14 ps, so setup is repaired here with a margin for the part of that gap
# that the flavour swaps after routing cannot take.
set grt_setup_margin 20
set grt_repair_tns 100
set grt_setup_iterations 150
set antenna_iterations 5

# Useful skew at the memories (memory_skew.tcl) after the global route, with
# margins for the drop to extracted timing. Route 24's bank write inputs read
# 86 ps worse extracted than on route 23's global route (-144.4 against
# -58.5 ps), while the banks' read paths kept 200.5 to 418.4 ps and the FF
# hold into the banks 5.0 to 61.7 ps. A pad is a BUFx2 (clock_pad_buffer),
# counted as 25 ps at SS and 15 ps at FF, rounded up from route 25.
set memory_skew_step 25
set memory_skew_hold_step 15
set grt_memory_skew_input_margin 90
set grt_memory_skew_output_margin 100
set grt_memory_skew_hold_margin 20
set grt_memory_skew_passes 8

# detailed routing
# The first pass and sixteen repair passes (the count is the last pass's
# index). Passes 0 to 2 visit every window (about 20 minutes each at 14
# threads), later passes only the windows with markers, and passes 10 to 16
# weigh existing wires twice as much. Route 28 stopped after pass 7 with
# 3,926 markers, among them spacing faults on M1 to M3 in the spine that the
# GDS keeps, while its passes 5 to 7 took 6.7 to 5.2 minutes each.
set droute_end_iteration 16

# finishing
# both flavours: a gap beside SLVT cells takes SLVT fill only (DPL-0050 otherwise)
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
