Placement 12: the change after the freeze, with the first grid from the drop budget
===================================================================================

The flow through detailed placement on the RTL of commit dd41325, whose
launch, return and retire gates no longer take port handshakes. The grid had
four M9 strap pairs per bank column pitch in the wings (12.3 um), an even
8.0 um across the spine, and the memories' grid halo inside the rows' cut.
This run was made from settings that were not committed. Commit bf8fc83
differs from them in the write-select strips of placement 13 and in the
spine, where its straps keep the wings' pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 11 (f16ae98)
     - Placement 12 (dd41325)
   * - setup WNS, ideal clocks (ps)
     - -45.4
     - -36.6
   * - setup TNS (ns)
     - -8.8
     - -6.2
   * - failing endpoints
     - 764
     - 471
   * - hold WNS, ideal clocks (ps)
     - +19.7
     - +19.6
   * - cells
     - 89,004
     - 89,593
   * - placed utilization
     - 49.3%
     - 49.2%

The worst paths are compaction writes into the banks, as before. The density
map (``scripts/density_map.tcl``, 20 um bins) shows the cause of route 1's
pin-access markers: the spine between x = 160 and 260 um sits at 49 to 59%
of its row area with 12 to 14 signal pins per um2, while the wings' rows away
from the spine hold almost nothing. Tracing each bank's write pins back
through nets of fanout two or less finds its 768-cell write-data select
(three cells a bit, 12,800 cells in all). The placer puts all sixteen near
the middle of the spine (mean x 186 to 242 um), not at the spine side of
each wing as planned, so every bank's 256-bit write bus starts at the
centre.

The flow's own drop analysis (``make grid-drop``, uniform toggle rate 0.15,
180 mW with the memories) read 3.3% on VDD and 3.9% on VSS, the worst where
the rails in the bands between bank rows meet dense logic near the spine. The
grid's pitch was therefore made finer in the wings for placement 14.
