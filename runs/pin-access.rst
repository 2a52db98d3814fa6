Pin access of the combinational masters
=======================================

Route 10 left 125,021 markers after the router's first pass, and more than
half of those on M2 sat inside cells of four masters that take 17% of the
cell area. Of the M2 markers in the router's report (22,198 of the first
10,000 of each type), by the master under the marker:

.. list-table::
   :header-rows: 1

   * - Master
     - Share of M2 markers
     - Share of cell area
   * - AO221x2
     - 16.5%
     - 2.5%
   * - AO221x1
     - 16.3%
     - 2.5%
   * - OA222x2
     - 15.2%
     - 4.2%
   * - OA22x2
     - 15.0%
     - 7.5%
   * - SDFHx1
     - 12.3%
     - 34.3%
   * - OA211x2
     - 4.9%
     - 2.2%

For the end-of-line markers on M2 both nets of the marker reached the same
cell, and the marker lay inside it, not at its edge. They are conflicts
between the access of one cell's own pins, which no padding or lower density
cures.

``make pin-access`` measures each master alone. It packs 120 copies of each
of 49 masters in a 66 um square at a density of 0.6, each input driven by one
of the twelve cells before it in a shuffled order, routes them globally and
runs the router's first pass with the block's layers. It took 80 s at 4
threads. A marker counts as a cell's own when both its nets reach that cell:

::

   3624 markers on 5880 cells
   master        cells  markers/cell  own/cell
   OA333x1         120         2.950     2.392
   AO332x1         120         2.850     2.117
   OA332x1         120         2.167     1.767
   AO333x1         120         2.067     1.675
   OA331x1         120         1.817     1.500
   AO221x1         120         1.250     1.033
   AO331x1         120         1.200     1.000
   AO33x2          120         1.250     1.000
   AO221x2         120         1.208     0.792
   OA33x2          120         1.325     0.775
   AO222x2         120         1.017     0.675
   OA222x2         120         1.075     0.525
   AO32x1          120         0.575     0.425
   AO32x2          120         0.567     0.417
   AO322x2         120         0.783     0.408
   OA211x2         120         0.708     0.400
   OR3x1           120         0.250     0.183
   OR4x1           120         0.283     0.183
   AO22x2          120         0.275     0.175
   OA22x2          120         0.458     0.175
   ...
   NOR2x1          120         0.033     0.000

The ranking breaks between OA211x2 (0.40 own markers a cell) and OR3x1
(0.18). The sixteen masters above the break are now in the flow's don't-use
list, for synthesis and for every repair. OA22x2 stays in use: alone it is
no worse than OAI22x1, which would replace it. A first trial that also barred
OA22x2 and AOI22x1 gave 83,093 cells, and was stopped for this reason.

Synthesis then gives 82,149 cells where it gave 75,124 (+9%). The AND-OR
trees of the crossbar and the stations are built of OA22x2, OAI22x1, NOR2x1,
AO21x1 and OR4x1 instead of AO221x1 (5,332 cells before) and OA222x2 (3,924).
