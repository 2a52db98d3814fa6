Route 29: sixteen repair passes of the detailed route
=====================================================

Route 28's GDS keeps spacing faults that sign-off does not show: M1, M2 and
M3 gaps under 18 nm in the spine, at (184.744, 150.291), (205.263, 96.020),
(181.899, 153.243), (192.807, 107.109), (203.625, 91.284), (182.097,
153.297) and (193.185, 106.857) um, and an M7 gap under 32 nm at (192.224,
67.400) um. Sign-off's deck reads 177 of the die's 882 windows of 10 um,
and its M1.S.1, M2.S.1 and M3.S.1 pass a gap whose edge is 36 nm or
shorter. The technology LEF gives the router the same 18 nm on M1 to M3,
and route 28's detailed route stopped after pass 7 with 3,926 markers, 15
of them M1 spacing and about 200 on M2 and M3, all in windows that the
router visits again in later passes.

Two changes follow:

* ``make metal-gaps`` (``scripts/metal_gaps.py``) measures every gap below
  each signal layer's smallest spacing on the whole GDS, at any edge length
  (18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7). It stands in
  for the deck's missed gaps in a ``tool:`` row of ``signoff/pending``. Its
  bad cases (``make metal-gaps-cases``, in CI) fail it, among them a 15 nm
  gap at a 30 nm edge. On placement 33 streamed with its cells and the
  supply grid it measures no gap, so the kit's cells and the grid add none.
* The detailed route runs passes 8 to 16 after route 28's eight, the last
  seven at twice the shape cost (``droute_end_iteration`` 16).

Route 29 is route 28 again from synthesis (commit ee97a5f, 8 threads and 14
for the detailed route). Synthesis, placement, tree and global route repeat
route 28's figures exactly: 82,173 cells after synthesis, tree 21 at -50.3
ps and +15.1 ps SS, +1.6 ps FF after repair, and the global route's repair
at +9.5 ps and +16.2 ps SS, +134.7 ps and +4.5 ps FF. The detailed route
repeats route 28's passes 0 to 7 marker for marker (3,926 after pass 7).

Result
------

Not yet reached: when this record was written the detailed route was in
pass 8, 2 h 17 min after it started. The global route took 1 h 24 min, with
a CI run beside it. The passes after 7, the ECO, the GDS and its gap
measurement are still to come, and no sign-off check has read this run.
