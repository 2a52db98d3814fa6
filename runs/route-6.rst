Route 6: global route of clock tree 11
======================================

The global route script of routes 3 to 5 on clock tree 11 (placement 19, RTL
of commit d0e36c1, stages of commit 9bb4c5e). After fifteen extra iterations
it ended with 43 overflowed gcells, in 24.4 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1633921        834691           51.09%             1 /  0 /  3
   M3             2101114       1093979           52.07%             0 /  2 /  7
   M4             1763980       1047794           59.40%             2 /  0 /  8
   M5             2026374        821327           40.53%             0 /  1 / 10
   M6             2008010        818415           40.76%             1 /  0 / 13
   M7             1856024        320932           17.29%             0 /  1 /  2
   Total         11389423       4937138           43.35%             4 /  4 / 43
   [INFO GRT-0018] Total wirelength: 3161542 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (tree 7)
     - Route 5 (tree 10)
     - Route 6 (tree 11)
   * - demand, M2 to M7
     - 4,806,582
     - 4,966,753
     - 4,937,138
   * - wire length (um)
     - 3,087,581
     - 3,181,191
     - 3,161,542
   * - congested gcells after 5, 10 and 15 extra iterations
     - 345, 50, 27
     - 558, 152, 128
     - 316, 62, 36
   * - overflow at the end
     - 23
     - 76
     - 43

Of the 37 gcells in the final congestion report, 26 lie at x 250 to 280 um
and y 40 to 100 um: beside the lane map (x 240.4 to 257.1 um, y 49.7 to
71.3 um) and in the east wing's inner pin channel, where the row gap between
the inner column's two banks opens into the spine. The phase table's side of
the spine, which led route 5, is clear here. The cause stated in route 5
stands: the spine macros sit at the mouths of the wings' row gaps. Moving
them has not been tried.

The stage stopped at its timing report (EST-0005) after saving the
database. Detailed routing was not started, because the route overflows and
setup after the tree is -85.0 ps.
