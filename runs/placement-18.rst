Placement 18: the retire entries and the registered beat status
================================================================

The flow of placement 17 on the RTL of commit 9134813, with the retire
port's two output entries and the crossbar's registered beat status and
bank targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 17
     - Placement 18
   * - setup WNS, ideal clocks (ps)
     - -103.0
     - -130.5
   * - setup TNS (ns)
     - -62.1
     - -19.1
   * - failing endpoints
     - 2,432
     - 1,241
   * - cells
     - 88,598
     - 88,755
   * - flops, clock gates
     - 15,750, 106
     - 15,780, 107
   * - placed utilization
     - 49.3%
     - 49.0%

``retire_ready`` and the beat group have left the list of failing classes.
The new worst path is the retire port's read pointer to the retire outputs,
through a select tree of 139 loads and the output multiplexers:

::

   -130.5     6  u_retire.read_pointer        -> retire_warp
    -57.5   113  u_retire.read_pointer        -> retire_hit
    -49.8    16  u_planner.plan_node_count    -> u_crossbar.beat_target
    -46.8   168  u_launch.read_pointer        -> bank write inputs
    -43.3   149  u_planner.plan_node_count    -> u_crossbar copies
    -38.5   631  u_issue.space_one            -> bank write inputs

   44.1   u_retire.read_pointer$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
   69.6   place53178/Y (BUFx12f_ASAP7_75t_SL)
   74.5   rebuffer55927/Y (BUFx6f_ASAP7_75t_SL)
   69.1   place47796/Y (BUFx12f_ASAP7_75t_SL)
  512.3   retire_warp[1] (out), against 381.8 required

Three wire segments of about 70 ps each show that the output multiplexers
stand between the spine and the east pins, away from both the pointer and
the pins. The entries' inputs come from the retire queue with a whole cycle,
while the outputs have 381.8 ps after the 480 ps budget, so the entries,
the pointer and the multiplexers belong at the east edge. The planner's
select count now reaches the new status and target registers as well as the
copies, at about -45 ps.

A trial that held the retire entries, their full flags and the read pointer
(281 cells) in a region of 40 by 24.5 um between the east edge's banks, next
to the retire pins, stopped in global placement: the region's overflow stayed
at 1.098 through the timing-driven passes and the placer diverged
(GPL-0305). It is not in the flow.
