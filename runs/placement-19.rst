Placement 19: the bank target with the issue beat
==================================================

The flow of placement 18 on the RTL of commit d0e36c1, in which each bank's
registered compaction target also carries the queued issue beat, so that a
compaction request is one gate from two registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 18
     - Placement 19
   * - setup WNS, ideal clocks (ps)
     - -130.5
     - -25.3
   * - setup TNS (ns)
     - -19.1
     - -1.5
   * - failing endpoints
     - 1,241
     - 171
   * - cells
     - 88,755
     - 88,591
   * - SLVT share
     - 8.6%
     - 9.3%
   * - placed utilization
     - 49.0%
     - 48.8%

::

   -25.3  retire_ready                           u_retire.read_pointer$_SDFF_PN0_/D
   -23.8  u_launch.read_pointer$_SDFF_PN0_/QN    gen_lane[3].u_bank.u_sram.u_macro/wd_in[195]
   -22.9  u_planner.plan_node_count[3]$_DFF_P_/QN u_crossbar.beat_lanes[0]$_DFFE_PP_/D
   -21.7  u_planner.plan_leaf_count[1]$_DFF_P_/QN u_crossbar.beat_target[14]$_SDFFE_PN0P_/D
   -20.9  u_retire.read_pointer$_SDFF_PN0_/QN    retire_warp[1]

Placed setup is within 5% of the period for the first time since placement
14, with every class under 26 ps. The retire outputs read -20.9 ps here
against -130.5 ps in placement 18, so that path moves with the placement as
much as with the RTL, and the change of this commit took the bank writes'
count path out of the list. The launch queue's read pointer to the bank
writes, the planner's counts to the crossbar's status registers and
``retire_ready`` to the retire read pointer remain.
