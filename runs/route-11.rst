Route 11: the router's first pass without the AO/OA masters of poor pin access
==============================================================================

The pin access ranking (runs/pin-access) put sixteen AO and OA masters in the
flow's don't-use list. To judge the change alone, the same scratch script
routed two placed databases globally and ran the router's first pass on each,
at 8 threads, with the flow's layer adjustments and layer assignment by
resistance. Neither has a clock tree, so the counts are lower than those of
a route after the tree (route 10 left 125,021 on route 9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 21 (every master)
     - Placement 23 (masters left out)
   * - cells after synthesis
     - 75,124
     - 82,149
   * - cells placed
     - 88,232
     - 94,952
   * - markers after the first pass
     - 112,245
     - 84,683
   * - M2 end-of-line keep-outs
     - 29,316
     - 13,635
   * - first pass time, peak memory
     - 24.5 min, 19.8 GB
     - 20.4 min, 20.3 GB
   * - wire length after the first pass
     - 2,562,375 um
     - 2,651,088 um

::

   [INFO DRT-0199]   Number of violations = 84683.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2608      0   1640      0    967      0    295      0    573      0    131
   Metal Spacing     1033   1846      0   1943      0   1107      0   1966      0   6696      0    716
   Short                0   5710    477   6788     40   2276     97   1051     43   2701     75    739
   eolKeepOut           0  13635      0   5087      0   4947      0   1834      0   3054      0    599

The first pass leaves 25% fewer markers, and the M2 keep-outs fall by more
than half, for 9% more cells. What is left has two main causes:

- OA22x2 now carries 28% of the M2 markers at 7.9% of the cell area, with
  0.37 markers between its own pins per cell in the block against 0.05 for
  OAI22x1. Packed alone it ranked with OAI22x1 (0.18 and 0.13), so the
  ranking's neighbourhood misses its conflicts in the crossbar.
- 14,753 of the 49,588 listed markers involve VDD or VSS, most of them M6
  spacing and M3 shorts beside the rail-to-M9 via stacks. The stack's M6
  pad is 54 nm high on a 64 nm track pitch and stands off the tracks at most
  rows, so the track beside it can take no wire.

Both are the next changes to judge by the first pass. A lower placement
density was tried as well: placement 24, with a target of 0.55 instead of
0.62 on the same netlist, stopped in global placement with GPL-0305 (the
placer diverged with its timing-driven inflation at +28% of the cell area),
so the target stays at 0.62.
