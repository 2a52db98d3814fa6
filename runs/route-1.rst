Route 1: first global and detailed route
========================================

Global and detailed routing of clock tree 1 (placement 10, commit 3cb80ae),
with the stages of commit 1cdeae2. Signals use M2 to M7 and the clock M4 to
M7. The global router's capacity was reduced by 0.3 on M2, 0.2 on M3 and 0.1
on M4 to M7.

Global route
------------

The first 15 extra iterations brought the overflow down from 180 congested
gcells at iteration 5 to 30 at iteration 10. The router then took the
non-default rule off one gated clock net and ran 15 more. The final report
has no overflow on any layer:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scheduler.gen_warp\[25\].u_cg_warp.gated_clk
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1656506        755053           45.58%             0 /  0 /  0
   M3             2125384        961275           45.23%             0 /  0 /  0
   M4             1785727        975721           54.64%             0 /  0 /  0
   M5             2047716        676234           33.02%             0 /  0 /  0
   M6             2027203        908158           44.80%             0 /  0 /  0
   M7             1873047        346362           18.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2940510 um
   [INFO GRT-0303] Global routing runtime = 00:36:33

The congested gcells at iteration 5 lay at the inner edge of the west wing
(x 100 to 120 um, y 0 to 80 um, beside the two-bank column) and at the east
spine edge (x 240 to 280 um, y 40 to 80 um), and 141 of the 180 were
horizontal. These are the cuts that review finding R5 names. The bus plan's
cut count on this route (doc/bus_plan.rst) puts the busiest cut at 58.5% of
its M6 tracks. The antenna check found no violation, because the kit has no
antenna rules.

With global-route parasitics, the slow corner has -400.0 ps of setup and
-126.2 ps of hold, and the fast corner -14.1 ps and -114.9 ps, on 5,679 setup
and 4,096 hold endpoints. The causes are those of clock tree 1.
