Route 4: global route on four strap pairs per column pitch
==========================================================

The global route script of route 3 on clock tree 7 (placement 16, four M9
strap pairs per bank column pitch). After fifteen extra iterations it ended
with 23 overflowed gcells, in 33.6 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1634897        783961           47.95%             1 /  0 /  1
   M3             2102814       1031276           49.04%             0 /  2 /  3
   M4             1764185       1020541           57.85%             2 /  0 /  7
   M5             2026791        798793           39.41%             0 /  1 /  4
   M6             2008005        836273           41.65%             1 /  0 /  8
   M7             1858236        335738           18.07%             0 /  0 /  0
   Total         11394928       4806582           42.18%             4 /  3 / 23
   [INFO GRT-0018] Total wirelength: 3087581 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3 (six pairs, tree 5)
     - Route 4 (four pairs, tree 7)
   * - resources, M2 to M7
     - 11,263,148
     - 11,394,928 (+1.2%)
   * - demand, M2 to M7
     - 4,960,370
     - 4,806,582 (-3.1%)
   * - wire length (um)
     - 3,220,045
     - 3,087,581 (-4.1%)
   * - congested gcells after 5, 10 and 15 extra iterations
     - not kept, 705, not kept
     - 345, 50, 27
   * - overflow at the end
     - 703
     - 23

The grid gave back 1.2% of the capacity, and demand fell by 3.1% with the
shorter wire, so the detours of route 3 were mostly the grid's. Of the 19
gcells in the final congestion report, 9 lie at x 230 to 240 um and y 40 to
80 um, in front of the lane map's pins, and the early iterations also
crowded the strip in front of the phase table's pins (x 160 to 170 um). The
spine macros block M1 to M4, so wires across the spine pass them on M6
alone, and their pins escape through the strip before them, which the placer
had filled to about 50%. The floorplan now limits those two strips to the
pin channels' density (40%).

The stage then stopped at its timing report (EST-0005, no parasitics from a
route that overflows), after saving the database. Detailed routing was not
started: the route overflows, and setup after the tree is -137.5 ps.
