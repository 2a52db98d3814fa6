Clock tree 11: the tree and repair on placement 19
==================================================

The clock tree stage of clock tree 10 on placement 19 (RTL of commit
d0e36c1). The placement started 105 ps better than placement 18, but the
tree and repair ended with a larger TNS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 10 (placement 18)
     - Tree 11 (placement 19)
   * - register mean and skew at SS (ps)
     - 417.2, 72.2
     - 406.0, 120.4
   * - register skew at FF (ps)
     - 50.8
     - 83.9
   * - port flops from the mean at SS (ps)
     - -32.6 to +30.2
     - -32.9 to +40.4
   * - setup WNS after repair, SS (ps)
     - -111.0
     - -85.0
   * - setup TNS after repair, SS (ns)
     - -60.4
     - -80.7
   * - failing endpoints, SS
     - 2,013
     - 3,296
   * - setup WNS, FF (ps)
     - -4.6
     - +67.3
   * - hold, SS and FF (ps)
     - +10.8, +9.3
     - +10.1, +9.2
   * - hold buffers
     - 7,421
     - 7,211
   * - SLVT share
     - 9.5%
     - 9.6%

Register skew at SS misses its 88.9 ps target by 31.5 ps. The earliest
registers are the return rows of warp 27 in the scheduler, under one gate
clone at 348 ps (late arrival), 27 ps ahead of the next group, and the
latest is the issue output register at 446 ps. Every port flop is within
44.4 ps of the mean.

By class at SS after the repair, from the project's listing (about 25 ps
worse than the stage's report):

::

   -97.4     8  launch_lane                  -> u_launch.entry_lane
   -96.3     4  u_planner.plan_leaf_count    -> u_crossbar.beat_lanes
   -94.8     1  launch_lane                  -> u_launch.compact_enable
   -91.3     1  retire_ready                 -> u_retire.space
   -90.3   145  u_planner.plan_leaf_count    -> u_crossbar copies
   -89.0     1  launch_valid                 -> u_launch.launch_ready
   -83.9  1353  u_launch.read_pointer        -> bank write inputs
   -73.9    32  u_return.register_warp_high  -> u_scheduler is_complete

The beat count no longer appears. The launch port's inputs, which have
381.8 ps after their budget, reach registers that stand in the spine, and
the launch queue's read pointer selects the launch data for all sixteen
banks. Between trees 10 and 11 the same flow gave 48 ps more skew on a
better placement, so the tree's spread is not yet under control: the gate
clones' groups and the leaf clusters follow the placement, and no step
balances an early group against the rest.
