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
     - not finished
     -
     -

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      729    797      0   1476      0    731      0    521      0   2348      0    158
   Short                0   2422    214   6481     44   1619     41    475     21   1376     35    290
   eolKeepOut           0   4860      0   3706      0   5533      0   1536      0    992      0    113

After the second repair pass the markers stand still. M3 shorts (6,481) and
M6 spacing (2,348) lead, the classes that involve the rail-to-M9 stacks in
route 11, and the keep-outs have moved from M2 to M3 and M4. The route does
not converge in the passes that a session allows, so the next changes are
those of route 11 (OA22x2 and the stacks' off-track pads), judged by the
first pass before another full route. The run was stopped in its third
repair pass at the end of the session, and no routed database was saved.
