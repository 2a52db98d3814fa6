Route 21: the transition limit at the global route only (tree 16)
=================================================================

Route 19's placement, tree and first global route with the design-wide
227 ps transition limit of route 20, restamped and run from the global route
stage alone at 6 threads, so that the limit acts only in the global route's
repair. It separates the repair's effect from that of the new placement.

The first route repeated route 19 exactly (-180.1 ps, TNS -57.4 ns, 2,135
endpoints, hold -1.8 ps SS and -7.8 ps FF), since the limit changes no delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 19
     - Route 21
   * - repair_design: slew violations, buffers
     - 446 nets, 510 buffers
     - 1,045 nets, 1,462 buffers
   * - after repair_design, SS
     - -164.3 ps, 1,804 endpoints
     - -109.6 ps, TNS -31.1 ns, 1,549 endpoints
   * - after repair_timing and repair_hold, SS
     - -157.4 ps, TNS -36.6 ns, 1,384 endpoints; hold +10.2 ps
     - -129.2 ps, TNS -11.4 ns, 408 endpoints; hold +10.6 ps
   * - after repair, FF
     - setup -36.1 ps, hold +3.9 ps
     - setup -9.0 ps, hold +10.1 ps

The limit alone takes 55 ps off the bank write data after repair_design, and
the whole repair ends 28 ps and 25 ns of TNS better than route 19. Route 20,
with the limit from placement on, ends at -84.1 ps and TNS -8.7 ns, so the
flow keeps the limit in the SDC rather than in the global route stage. The
stage took 2 h 45 min at 6 threads, most of it in the incremental route after
repair_design's 1,462 buffers. Its database was not kept.
