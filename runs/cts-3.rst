Clock tree 3: clock gates as the tree's leaves, scan reordered by gate
======================================================================

The placement of placement 10 (commit 3cb80ae) with the tree built by the
stages of commit 108b85d. Three trials on the same placement came first, and
their figures decided the change.

Diagnosis
---------

The tree builder treats every clock gate as a macro sink whose insertion
delay is the tree below it, and balances a macro tree of the gates against a
register tree of the 79 free-running flops with a chain of delay buffers:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 702 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 79 sinks.
    16.7  ^ delaybuf_75_clk/Y (BUFx12f_ASAP7_75t_L)      (17 such buffers, 290 ps)

Cloning the gates per group of 24 flops alone left the gates' clock pins
spread from 290 to 532 ps, because the macro tree was balanced coarsely, and
the register skew stayed at 220 ps. Turning off the delay-buffer derate or
clustering the gates as macros changed nothing.

Change
------

- Every gate of more than 24 flops is cloned per compact group of its flops
  (at most 24 within 40 um, half perimeter), and every gate is an ICGx4 that
  drives its group with no buffer below it. The 106 gates become 1,593.
- The 79 free-running flops sit behind 27 buffers in the same groups, and
  each memory clock pin behind a BUFx8 of its own, placed at the pin. The
  tap search after the tree is gone.
- While the tree is built, each gate and buffer on the clock net stands in
  it as a flop at its place, so the builder makes one register tree whose
  leaves reach the gates.
- After the tree, each scan chain keeps its flops and ends, but the flops
  under one gate follow each other. The 16 chains hold 2,803 gate groups,
  and 12,292 scan inputs moved. The gate-level scan flush passes on the
  reordered database.
- The flow SDC holds ``test_mode`` at 0, as the functional mode does.

Results
-------

Insertion delay and skew from ``scripts/clock_report.tcl`` on ``4_cts.odb``
(placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Corner, pins
     - Tree 1 mean (ps)
     - Tree 1 skew (ps)
     - Tree 3 mean (ps)
     - Tree 3 skew (ps)
   * - slow, registers
     - 421.1
     - 219.6
     - 398.9
     - 136.5
   * - slow, memories
     - 460.6
     - 292.1
     - 397.4
     - 102.5
   * - fast, registers
     - 269.2
     - 135.5
     - 257.2
     - 101.7
   * - fast, memories
     - 295.2
     - 192.5
     - 262.1
     - 68.0

.. list-table::
   :header-rows: 1

   * - After repair
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
     - Failing setup, hold
     - Hold buffers
     - Cells
   * - tree 1
     - -283.1
     - -120.3
     - -35.7
     - -108.7
     - 5,269, 2,442
     - 15,320
     - 103,580
   * - leaves, chains as stitched
     - -260.9
     - +9.4
     - -30.2
     - -14.8
     - 4,684, 79
     - 13,677
     - 101,879
   * - leaves, scan reordered
     - -239.5
     - +9.3
     - -30.2
     - +7.0
     - 4,456, 0
     - 7,832
     - 96,043

Before the reorder, 7,591 of the 13,677 hold buffers drove scan inputs and 23
drove memory pins. Hold is now met at both corners.

Setup still fails on gate enables. 744 of the 1,593 gates miss, the worst by
239.5 ps from the return register's decoded warp. A gate's clock pin now
arrives only its own delay (24 to 73 ps) ahead of its flops, but the enable
setup of the gate is 53 ps against a flop's 27 ps, and the enables themselves
are the late results of grants and hits. The RTL must supply earlier enables.
The worst other endpoint is a bank input at -121.8 ps.

Not checked: the tree was not routed, and the clone count (1,593 gates) was
not tuned against the enable nets' fanout.
