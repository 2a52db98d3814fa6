Clock tree 1: first tree and repair at both corners
===================================================

The first clock tree, on placement 10 (commit 3cb80ae), with the stages of
commit 1cdeae2: ``clock_tree_synthesis`` with BUFx12f at the root, BUFx4 to
BUFx12f in the tree, sink clusters of 24 within 40 um and the clock wire
estimated on M5. The 19 memory clock pins were taken off the net before the
tree and each was given a BUFx8 at its pin, fed from the latest free-running
tree net within reach that arrives before the register mean. Repair after the
tree sourced the flow SDC again, repaired design rules, gave setup repair 150
iterations on the worst path and then repaired hold at both corners with a
10 ps margin.

Insertion delay and skew from ``scripts/clock_report.tcl`` on ``4_cts.odb``
(placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - slow, registers
     - 15,746
     - 336.1
     - 421.1
     - 555.8
     - 219.6
   * - slow, memories
     - 19
     - 326.2
     - 460.6
     - 618.3
     - 292.1
   * - fast, registers
     - 15,746
     - 219.8
     - 269.2
     - 355.3
     - 135.5
   * - fast, memories
     - 19
     - 210.9
     - 295.2
     - 403.4
     - 192.5

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
     - Failing setup, hold
   * - after the tree
     - -375.1
     - -137.3
     - -68.1
     - -116.3
     - 5,070, 6,439
   * - after repair
     - -283.1
     - -120.3
     - -35.7
     - -108.7
     - 5,269, 2,442

Hold repair inserted 15,320 buffers (``RSZ-0032``) and stopped with
``RSZ-0064 Unable to repair all hold checks within margin``. Cells grew from
86,239 to 103,580, of which 6.5% are SLVT.

The tree is the cause of both misses. The tool treats the 106 clock gates as
sinks of a top tree and builds their branches below them, so a gate's clock
pin sits about 250 ps ahead of the flops that drive its enable:

::

   573.2  clock network delay, u_issue.space_one (launch)
   254.7  clock network delay, u_scheduler.gen_warp[24].u_cg_warp.u_icg/CLK (capture)
  -283.1  slack (VIOLATED)

Every worst setup group after the tree ends on a clock gate's enable or runs
through the issue credits (``space_one``, ``space_two``) into the bank enables,
and 220 ps of register skew at the slow corner is also what leaves 2,442 hold
endpoints. The worst hold path is a scan link between two registers whose
clocks differ by 214 ps. Three paths from ``rst_n`` to the handshake
registers also fail by up to 258 ps in the flow: the flow SDC leaves
``test_mode`` free, so the synchronizer bypass is timed, and the port's input
delay counts from the mean register arrival, which ``-ignore_clock_latency``
does not remove. Sign-off holds ``test_mode`` at 0 in the functional mode,
where the path does not exist.

The gates are large. Six of them each clock about 1,040 flops spread over the
spine (the return register, the three issue entries and the two return buffer
entries), the retire queue's gate clocks 539, and 24 more clock 256 each, so
their branches need most of the tree's depth below the gate. Closure needs
smaller gates near the leaf level, one for each slice of 64 or so flops with
the enable fanned out to them, and memory taps nearer their pins (the corner
banks are fed over up to 231 um). This run was
carried on to routing unchanged, so that routing and sign-off show every
other class of violation.
