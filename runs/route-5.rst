Route 5: global route of clock tree 10
======================================

The global route script of routes 3 and 4 on clock tree 10 (placement 18,
RTL of commit 9134813, stages of commit 9bb4c5e). After fifteen extra
iterations it ended with 76 overflowed gcells, in 32.3 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1633578        820209           50.21%             1 /  0 /  5
   M3             2101114       1100873           52.39%             0 /  1 /  4
   M4             1763980       1037956           58.84%             2 /  0 / 21
   M5             2026374        823818           40.65%             0 /  1 / 10
   M6             2008010        846314           42.15%             3 /  0 / 27
   M7             1856024        337583           18.19%             0 /  2 /  9
   Total         11389080       4966753           43.61%             6 /  4 / 76
   [INFO GRT-0018] Total wirelength: 3181191 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (tree 7)
     - Route 5 (tree 10)
   * - resources, M2 to M7
     - 11,394,928
     - 11,389,080 (-0.05%)
   * - demand, M2 to M7
     - 4,806,582
     - 4,966,753 (+3.3%)
   * - wire length (um)
     - 3,087,581
     - 3,181,191 (+3.0%)
   * - hold buffers
     - 4,345
     - 7,421
   * - congested gcells after 5, 10 and 15 extra iterations
     - 345, 50, 27
     - 558, 152, 128
   * - overflow at the end
     - 23
     - 76

The spine's extra strap pair cost 0.05% of the capacity. Demand rose by
3.3%, with the wire, along with 3,076 more hold buffers and the TNS repair.

Of the 63 gcells in the final congestion report, 25 lie at x 160 to 170 um
and y 40 to 80 um, over and beside the phase table (x 159.2 to 167.6 um,
y 49.7 to 77.7 um), and 10 at x 250 to 260 um beside the lane map
(x 240.4 to 257.1 um, y 49.7 to 71.3 um). Their nets are bank read and write
data. Both spine macros stand at the spine's edges exactly where the row gap
between the inner bank columns' two banks (y 49 to 80 um) opens into the
spine. Over a bank only M6 carries horizontal wires, so the wings' traffic
gathers in that gap on M2 and M4, and the macros, which block M1 to M4, close
its mouth. The pin strips of commit 9bb4c5e did not help there. Moving the
spine macros beside a bank, out of the gap's mouth, is the next change to
the floorplan. It has not been tried.

The stage stopped at its timing report (EST-0005) after saving the
database. Detailed routing was not started.
