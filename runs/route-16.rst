Route 16: both first-pass changes through the tree and the global route
=======================================================================

Placement 27, tree 15 and route 16 take the flow of commit a8136a0, with
OA22x2 left out of synthesis and repair and the rail stacks' pads on the
routing tracks (route 15), through the flow's stages at 8 threads on the
RTL of commit d0e36c1. Synthesis gives 83,103 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 23, tree 14, route 12
     - Placement 27, tree 15, route 16
   * - placed setup WNS, ideal clocks (ps)
     - -57.4
     - -69.8
   * - placed setup TNS (ns), failing endpoints
     - -6.45, 350
     - -12.7, 536
   * - cells placed, utilization
     - 94,952, 49.9%
     - 95,998, 49.9%
   * - setup after the tree and repair, SS (ps)
     - -97.0, TNS -125.0 ns, 3,511 endpoints
     - -63.8, TNS -22.9 ns, 1,104 endpoints
   * - hold after the tree, SS and FF (ps)
     - +10.1, +8.2
     - +10.3, +7.7
   * - hold buffers
     - 1,957
     - 2,372
   * - cells after the tree
     - 101,041
     - 102,340
   * - register skew SS, FF (ps)
     - 63.4, 44.9
     - 59.4, 53.1
   * - mean insertion SS, FF (ps)
     - 420.5, 267.5
     - 403.2, 264.4
   * - port flops from the register mean, SS (ps)
     - -25.2 to +26.6
     - -21.3 to +35.4

The tree meets every clock target of the specification at both corners, and
setup after it is better by a third in WNS and by a factor of five in TNS.
The placed figures are worse, which is within the spread that placement has
shown between runs of the same netlist (route 15).

The global route (15 congestion iterations) then left six gcells overflowed
by one track each, in two spots, and the stage stopped at its own limit of
five without repair, as it is written to:

::

   Total         11392846       4858511           42.65%             2 /  2 /  6
   [ERROR FLW-0041] global route leaves 6 congested gcells; saved without repair

Three of the six lie at x 185 to 188 um, y 40 to 49 um, on the west side of
the spine beside lane 8's bank write data, and three at x 277 to 279 um,
y 126 um, at the east spine edge where read data of lanes 8, 10 and 11 and
the retire records cross, one of them a gcell with no free track at all.
Route 12 on the netlist before had none. The unrepaired database was saved
and timing was not read on it. Whether the spots come from the new netlist
or from the placement's spread between runs, and whether the route can be
repaired around six single-track overflows as it was around route 9's one,
is the next step; detailed routing waits for it.
