Placement 17: the derived spine pitch and the spine macros' pin strips
======================================================================

Placement 16's flow (RTL of commit 1b4c896) with the grid and floorplan of
commit 9bb4c5e: the spine pitch from the drop budget (11 pairs at 10.7 um
instead of 10 at 11.6 um) and the strips in front of the phase table's and
lane map's pins held to 40% during global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 16
     - Placement 17
   * - setup WNS, ideal clocks (ps)
     - -76.7
     - -103.0
   * - setup TNS (ns)
     - -30.3
     - -62.1
   * - failing endpoints
     - 1,364
     - 2,432
   * - cells
     - 88,247
     - 88,598
   * - placed utilization
     - 49.3%
     - 49.3%
   * - drop estimate, VDD and VSS
     - 4.88%, 4.99%
     - 5.45%, 6.60%

The retire output register's hold select leads both lists (-103.0 ps here),
and the next classes are the lane map's enable from the scheduler's return
rows (-71.8 ps) and the beat group to the scheduler's live lanes (-59.8 ps,
1,019 endpoints). The difference between the two placements lies mostly in
the retire path and is of the size that a small change of the floorplan
gives this placement, so it says little about the strips.

The closer spine pitch did not lower the drop estimate, which rose to
38.2 mV on VDD and 46.2 mV on VSS. The pins over 21 mV are fewer (119 and
160 against 220 and 372) and stand in the same place, the south spine at
x 160 to 200 um and y 10 to 30 um, where the bins hold about 50% of their
row area, no more than the rest of the spine. The estimate sets the
primary inputs to its uniform toggle rate and propagates it, and the return
port's 1,024 input bits and their buffers sit in that corner, so the cause
is likely the activity there rather than the strap pitch. This was not
checked cell by cell. Sign-off's workload activity is needed to judge the
grid, and no routed database of this grid exists yet.
