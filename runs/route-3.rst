Route 3: global route of clock tree 5, stopped with overflow
=============================================================

The global route of clock tree 5 (RTL of commit dd41325, grid of placement
14) with the reductions of route 1 (0.3 on M2, 0.2 on M3, 0.1 above). After
fifteen extra iterations the router took the non-default rule off the clock
root's net and ran fifteen more, and ended with 703 overflowed gcells after
59.5 minutes:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_clk
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1629970        835663           51.27%             3 /  0 / 119
   M3             2081629       1095808           52.64%             0 /  2 / 17
   M4             1758187       1046463           59.52%             2 /  0 / 157
   M5             1991318        835872           41.98%             0 /  4 / 55
   M6             1995833        814050           40.79%             4 /  0 / 331
   M7             1806211        332514           18.41%             0 /  4 / 24
   Total         11263148       4960370           44.04%             9 / 10 / 703
   [INFO GRT-0018] Total wirelength: 3220045 um
   [WARNING GRT-0115] Global routing finished with congestion.

The stage then stopped at its timing report (EST-0005, no parasitics from a
route that overflows) before saving its database. The stage now saves the
database first. Detailed routing was not started, because the route
overflows and setup after the tree is -111.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 3
   * - resources, M2 to M7
     - 11,515,583
     - 11,263,148 (-2.2%)
   * - demand, M2 to M7
     - 4,622,803
     - 4,960,370 (+7.3%)
   * - wire length (um)
     - 2,940,510
     - 3,220,045 (+9.5%)
   * - overflow
     - 0
     - 703

Of the 510 congested gcells in the final report, 338 lie in one column at
x = 230 to 240 um from the south edge up to y = 80 um, and 90 at x = 270 to
290 um, the east wing's inner pin channel and bank column. 449 are
horizontal. Their
nets are bank read data (lanes 4, 5, 10, 12, 14 and 15, west lanes among them
that cross the spine to the east), lane map read data and repair buffers.
The grid of placement 14 took 2.2% of the routing resources (M7 3.6%, M5
2.8%) and its stacks cut horizontal capacity most where its columns stand,
but the larger change is the 7.3% rise in demand, from 9.5% more wire. Not
checked: where the extra wire comes from (the placement, the 7,003 hold
buffers of tree 5 or the change after the freeze), and why west lanes' read
data crosses the spine centre.

A trial that rebuilt the grid of route 1's pitch on tree 5's database, to
separate the grid's share from the demand, stopped without result: pdngen on
the placed database ran for 30 minutes in "Inserting grid: core" and was
ended by its time-out.

For comparison the same global route script was run on the database of
clock tree 4 (RTL of commit f16ae98, route 1's grid of 12.3 um with its gap
at the centre, 3,436 hold buffers). It converged within the first fifteen
extra iterations, in 22 minutes:

::

   Total         11404273       4754024           41.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3025733 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 4, route 1's grid
     - Tree 5, new grid (route 3)
   * - resources, M2 to M7
     - 11,404,273
     - 11,263,148 (-1.2%)
   * - demand, M2 to M7
     - 4,754,024
     - 4,960,370 (+4.3%)
   * - wire length (um)
     - 3,025,733
     - 3,220,045 (+6.4%)
   * - congested gcells after 5 and 10 extra iterations
     - 217, 36
     - not kept, 705
   * - overflow at the end
     - 0
     - 703

The placed wire does not explain the extra demand. The half-perimeter
length of every signal net on the two tree databases differs by 1.2% only
(2,411,475 um on tree 4, 2,441,098 um on tree 5), with the hold buffers'
3,900 extra nets adding 26,500 um, while the global route's wire grew by
6.4%. The rest is detour, which points at the grid: its capacity is only
1.2% lower in total, but the loss sits in the stack columns, 32 of them
across the spine at 8.0 um, which every horizontal wire crosses. The next
route goes back to route 1's pitch in the wings, where the straps over the
banks also cost M6 through the memories' stacks, and needs a spine grid
whose stacks take less horizontal capacity for the same drop.
