Route 13: detailed route of route 12
====================================

The flow's detailed route stage ran on route 12 (no overflow, -9.8 ps at SS)
with the first pass and three repair passes, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after the pass
     - Time
     - Peak memory
   * - first
     - 99,122
     - 36.7 min
     - 36.0 GB
   * - first repair
     - 43,235
     - 42.3 min
     - 38.2 GB
   * - second repair
     - 43,528
     - 31.7 min
     - 38.2 GB
   * - third repair
     - 10,278
     - not recorded
     - not recorded

The stage took 2 h 15 min and saved the routed database. After the third
repair pass:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      162    147      0    297      0    114      0    231      0   1098      0    110
   Short                0    628     62   1338      7    276      3    145      8    975     27    222
   eolKeepOut           0    792      0    634      0    755      0    281      0    487      0     53

The second repair pass held the count at about 43,000, and the third, whose
rip-up differs, cut it to 10,278. M3 shorts (1,338) and M6 shorts and
spacing (2,073) lead, the classes that involve the rail-to-M9 stacks in
route 11. The route converges, but not to zero in three repair passes: more
passes, or the ECO stage's route, come next, and the first-pass changes of
route 11 (OA22x2 and the stacks' off-track pads) would shorten them. Timing
was not read on this database at this commit, and the ECO stage, finish and
sign-off have not run on it.
