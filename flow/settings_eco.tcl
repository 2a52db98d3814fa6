# ECO on the routed database, with extracted parasitics
set eco_setup_margin 5
set eco_repair_tns 100
set eco_setup_iterations 200
set eco_hold_margin 10

# On a database that has wires, the router's passes 0 to 2 lay only the nets
# without wires, and its marker repair starts at pass 3. The ECO route stops
# after those first passes, and the repair passes form a stage of their own,
# because a repair pass of this block takes most of an hour at 14 threads
# (route 24) and a stopped stage loses everything since its start.
set eco_droute_end_iteration 2
set route_repair_end_iteration 10

# The incremental global route of the changed nets sees the routed wires'
# tracks as used, so it starts with overflow (1,091 for 901 nets moved on
# route 24's database). Its iterations and its overflow are bounded: on route
# 24 the stage's default of 50 iterations, without -allow_congestion, which
# then adds the nets through congested gcells and routes again up to 30 times,
# had not ended after 75 minutes. The detailed route settles what overflow the
# guides keep. The layer adjustments of the first global route are left out,
# since the routed wires take those tracks themselves.
set eco_global_route_args {-congestion_iterations 10 -allow_congestion -resistance_aware}
