Route 14: the flow rebuilt from a clean build, and the router's first pass
==========================================================================

The build folder of routes 12 and 13 was lost with its machine, so the flow
was run again from synthesis on the same commit at 8 threads. Synthesis,
placement and the tree repeated placement 23 and tree 14 exactly (setup
-97.0 ps at SS after the tree, 3,511 endpoints). The global route stage then
stopped at its first report:

::

   [ERROR ODB-0269] Unable to open build/scampi_lsc/reports/5_1_grt_congestion.rpt to write markers
   Error: global_route.tcl, 21 ODB-0269

Only the ``report`` target made the reports folder, and ``make route`` (like
``make signoff`` from a clean checkout) does not pass through it. The stage
now makes the folder itself (commit a2e535d), and the run went on from the
saved tree. The global route repeated route 12 to the tenth of a picosecond:

::

   routed slow: setup WNS -68.6 TNS -35021.3, hold WNS -17.9 TNS -277.6
   repaired slow: setup WNS -9.8 TNS -344.9, hold WNS -4.6 TNS -4.6
   repaired fast: setup WNS 97.6 TNS 0.0, hold WNS -6.0 TNS -6.0
   repaired: failing endpoints, setup 110, hold 1

The detailed route was then run with its first pass only, outside the flow's
stage, so that the hand-off views and the bus plan could be tried on a routed
database with a clock tree while the first-pass changes of route 15 were
judged. It repeated route 13's first pass exactly:

::

   [INFO DRT-0199]   Number of violations = 99122.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      896   2057      0   2171      0   1473      0   2323      0   8052      0   1129
   Short                0   6302    497   7203     54   2792    106   1396     68   3885    131   1040
   eolKeepOut           0  14472      0   5863      0   6906      0   2558      0   4019      0    682
   [INFO DRT-0267] cpu time = 10:21:44, elapsed time = 01:22:18, memory = 33649.83 (MB), peak = 35992.03 (MB)

It took 82 minutes against 37 for route 13's, because two other 8-thread
runs shared the machine with it. With the parasitics extracted from it (by
``make views``, which reads the functional SDC alone at each corner) setup
at SS is -153.7 ps and hold +10.3 ps, and at FF setup +77.7 ps and hold
-2.6 ps. These figures belong to a route with open markers and no repair
after the global route's, and setup at SS is 143.9 ps worse than the global
route's estimate (-9.8 ps). This database is not a closing database: it
has no repair passes, no ECO and no fill, and it was not taken to sign-off.
