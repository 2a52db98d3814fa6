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
