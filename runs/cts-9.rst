Clock tree 9: setup repair with a TNS target
=============================================

Clock tree 7 repaired after the tree with ``cts_repair_tns`` 100 instead of
0, so that repair works on every failing endpoint instead of the worst one.
The repair took 25 minutes at 8 threads against about 3 for the worst path
alone, and removed more buffers than it added:

::

   [INFO RSZ-0099] Repairing 5416 out of 5416 (100.00%) violating endpoints...
   [INFO RSZ-0059] Removed 426 buffers.
   [INFO RSZ-0040] Inserted 50 buffers.
   [INFO RSZ-0051] Resized 915 instances: 228 up, 0 up match, 0 down, 687 VT
   repaired slow: setup WNS -139.4 TNS -77175.8, hold WNS 10.7 TNS 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 7
     - Tree 9
   * - setup WNS, SS (ps)
     - -137.5
     - -139.4
   * - setup TNS, SS (ns)
     - -224.8
     - -77.2
   * - failing endpoints, SS
     - 5,362
     - 2,472
   * - setup WNS, FF (ps)
     - +8.4
     - +4.9
   * - hold, SS and FF (ps)
     - +10.7, +9.4
     - +10.7, +9.4
   * - SLVT share
     - 7.4%
     - 8.0%

The worst path is the retire output register's hold select from
``retire_ready``, which repair cannot mend. By class after the repair:

::

   -171.2   139  retire_ready            -> u_retire.out_record
   -140.8  1227  u_crossbar.beat_group   -> bank write inputs
   -124.7     1  launch_lane             -> u_launch.compact_enable
   -115.7     1  launch_valid            -> u_launch.launch_ready
    -68.2   126  launch_data             -> u_launch.entry_data
    -68.1   233  u_crossbar copies       -> bank write inputs
    -50.0   200  u_issue.space_one       -> bank write inputs
    -37.4   251  u_crossbar.beat_group   -> u_scheduler live lanes

(These lines come from the project's own listing of failing endpoints on the
tree database, whose estimate reads some 30 ps worse than the stage's own
report.) The retire path and the beat group's share of the bank writes are
RTL structure. The TNS target is the flow's setting from now on.
