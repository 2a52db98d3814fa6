Clock tree 10: the tree and repair of the flow on placement 18
==============================================================

The clock tree stage with leaf clusters of 12 heads within 30 um and the
setup repair with a TNS target, on placement 18 (RTL of commit 9134813). It
meets every clock tree target of the specification at both corners:

::

   clock clk at the slow corner, cts-10.odb, in ps
   group        pins      min     mean      max     skew  latest pin
   registers   15780    375.3    417.2    447.5     72.2  u_launch.head_valid$_SDFF_PN0_/CLK
   memories       19    367.3    414.7    430.5     63.3  gen_lane[8].u_bank.u_sram.u_macro/clk
   register skew 72.2 ps against 88.9
   mean insertion 417.2 ps against 450.0
   ports        2617    -32.6              30.2           offset from the register mean
   port flops beyond +-44.4 ps of the mean: 0

At the fast corner register skew is 50.8 ps and the port flops lie within
-20.5 and +22.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 9 (placement 16)
     - Tree 10 (placement 18)
   * - setup WNS, SS (ps)
     - -139.4
     - -111.0
   * - setup TNS, SS (ns)
     - -77.2
     - -60.4
   * - failing endpoints, SS
     - 2,472
     - 2,013
   * - setup WNS, FF (ps)
     - +4.9
     - -4.6
   * - hold, SS and FF (ps)
     - +10.7, +9.4
     - +10.8, +9.3
   * - hold buffers
     - 4,348
     - 7,421
   * - SLVT share
     - 8.0%
     - 9.5%
   * - cells
     - 94,149
     - 98,260

By class at SS after the repair, from the project's listing of failing
endpoints (which reads some 25 ps worse than the stage's report):

::

   -136.8     6  u_retire.read_pointer       -> retire_warp
   -101.0   211  u_planner.plan_node_count   -> u_crossbar copies
    -97.5  1844  u_crossbar.beats_left       -> bank write inputs
    -73.6   282  u_launch.read_pointer       -> bank write inputs
    -65.6   123  u_retire.read_pointer       -> retire_hit
    -59.2    16  u_planner.plan_node_count   -> u_crossbar.beat_target
    -55.6    60  u_return.register_warp_high -> u_scheduler is_complete

The beat count now limits the bank writes, as expected once the group
compare left the path: the compaction request is the issue push, built from
the count, the retire flag of the beat and the issue space, ahead of the
selects of every bank. The retire outputs are limited by where the output
multiplexers stand (placement 18). Three pins remain over the 320 ps slew
limit after repair, the worst at 346.5 ps.

Hold buffers rose to 7,421, and 5,019 of them end at the return port's
registers or feed other hold buffers there. The return inputs have a minimum
delay of 0 from the mean clock, so every return register clocked after the
mean needs the difference, its hold time and the 8 ps uncertainty in delay.
Not tried: clocking the return register ahead of the mean, where its 461 ps
of setup budget leaves room, and the platform's hold cells (HB*xp67), which
the flow's list of barred cells leaves out.
