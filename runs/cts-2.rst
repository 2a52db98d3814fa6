Clock tree 2: sliced clock gates and windowed memory taps
=========================================================

The flow of clock tree 1, on branch clock-gate-slices (commit 76046b7, not
merged), on RTL in which every gated register of 256 flops or more has one
gate per slice of 64 flops (65 in the issue port). The netlist has 275 clock
gates instead of 106, the same 15,746 flops and 77,617 cells (73,137 before),
because ABC maps the load multiplexers of each slice on its own. The tree was
built twice on the same placement, first with the memory taps of clock tree 1
and then with the tap rule described below.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 10
     - Sliced gates
   * - setup WNS (ps), ideal clocks
     - -41.5
     - -24.1
   * - setup TNS (ns)
     - -10.8
     - -0.9
   * - failing setup endpoints
     - 755
     - 143
   * - hold WNS (ps), ideal clocks
     - +19.6
     - +19.6
   * - cells
     - 86,239
     - 92,109
   * - buffers
     - 20,907
     - 22,192
   * - cell area (um2)
     - 14,711.1
     - 15,056.1
   * - SLVT share
     - 6.3%
     - 7.0%
   * - utilization
     - 48.5%
     - 48.9%

The worst placed paths now run from the planner's node counts into the
crossbar's select copies (-24.1 ps), and the compaction write into an outer
bank follows at -14.4 ps.

Memory taps
-----------

With the old rule the first tree fed the south-west corner bank from the
buffer at the clock input, the only tree net within 60 um, so the bank was
clocked 393 ps ahead of the register mean:

::

   memory clock gen_lane\[7\].u_bank.u_sram.u_macro/clk: on net59334, 35.0 um from its driver, 33.2 ps
   memory clock gen_lane\[6\].u_bank.u_sram.u_macro/clk: on clknet_2_0_0_clk_regs, 201.1 um from its driver, 449.7 ps

The worst setup paths after repair then ended on that bank's write inputs
(-383.9 ps at ``gen_lane[7]/wd_in[20]``), and hold repair stalled on its
read data into the staging register (-119.6 ps). The north-west bank, 201 um
from its tap, reached 603 ps. The tap is now chosen by its estimated arrival
at the pin, that is the driver's arrival plus 45 ps for the pin's buffer and
0.45 ps per um of wire, both fitted to the taps of the build with the old
rule. The estimate must lie between the register mean and 60 ps before it,
and the search widens until a tap qualifies. The farthest tap is now 142 um
away.

Tree and repair
---------------

Insertion delay and skew from ``scripts/clock_report.tcl`` on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Corner, pins
     - Tree 1 mean (ps)
     - Tree 1 skew (ps)
     - Old taps mean (ps)
     - Old taps skew (ps)
     - New taps mean (ps)
     - New taps skew (ps)
   * - slow, registers
     - 421.1
     - 219.6
     - 459.5
     - 130.3
     - 431.6
     - 137.9
   * - slow, memories
     - 460.6
     - 292.1
     - 448.6
     - 474.1
     - 421.3
     - 51.6
   * - fast, registers
     - 269.2
     - 135.5
     - 296.8
     - 91.9
     - 286.5
     - 87.3
   * - fast, memories
     - 295.2
     - 192.5
     - 289.6
     - 316.3
     - 281.8
     - 30.1

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
     - Failing setup, hold
     - Hold buffers
   * - tree 1, after the tree
     - -375.1
     - -137.3
     - -68.1
     - -116.3
     - 5,070, 6,439
     -
   * - tree 1, after repair
     - -283.1
     - -120.3
     - -35.7
     - -108.7
     - 5,269, 2,442
     - 15,320
   * - old taps, after the tree
     - -438.1
     - -191.7
     - -128.7
     - -68.3
     - 4,427, 5,365
     -
   * - old taps, after repair
     - -383.9
     - -115.3
     - -103.0
     - -40.5
     - 3,921, 204
     - 18,952
   * - new taps, after the tree
     - -428.5
     - -77.6
     - -126.8
     - -68.3
     - 5,207, 4,597
     -
   * - new taps, after repair
     - -312.7
     - -42.7
     - -84.9
     - -48.3
     - 5,222, 98
     - 15,017

Hold repair ended with ``RSZ-0064`` in every run. After repair with the new
taps the design has 111,236 cells, of which 7.2% are SLVT.

Slicing took 80 ps off the register skew at the slow corner, and with the new
taps the memories lie within 52 ps of each other, 10 ps ahead of the register
mean. Hold endpoints fell from 2,442 to 98 and the worst hold is now -42.7 ps,
on a scan link into the launch skid. Slow setup TNS after repair is -231.6 ns
against -582.1 ns in clock tree 1.

The new taps cost setup on the bank writes. Banks that the old rule had
clocked late (the west-wing banks 0, 4 and 6 at 526 to 603 ps) lost that
margin, and 3,641 of the 5,222 failing setup endpoints are now bank inputs,
against 2,561 with the old taps. The worst bank write misses by 122.4 ps
(``gen_lane[7]``) and the other banks by 41 to 111 ps. A later bank clock
would help these writes but would add hold buffers at the banks' inputs, which
ask 50 ps of hold.

The clock gates still miss. Their clock pins stay in the top tree, which is
balanced apart from the registers (``CTS-0011 Clock net "clk" for macros has
277 sinks``), so a gate's pin still arrives about 150 ps ahead of the register
mean:

::

   549.3  clock network delay, u_launch.head_valid (launch)
   283.9  clock network delay, u_launch.gen_head[3].u_cg_head.u_icg/CLK (capture)
  -244.7  slack (VIOLATED)

The worst gate enables are the launch register's slices (-244.7 ps), the
retire output register and skid, which placement cloned (-219.2 ps), and the
per-warp gates (-203.0 ps, -283.1 ps in tree 1). The setup WNS at both corners
(-312.7 ps slow, -84.9 ps fast) is on the paths from ``rst_n`` to the
handshake registers described in clock tree 1, which count from the later
register mean of this tree.

Closure needs the gates' clock pins fed from the register tree, near their
own flops, rather than from the top tree. The four gated groups of 139 to 167
flops that were not sliced (the retire output register and skid, the
crossbar's warp and positions, the planner's plan registers) are unchanged.
Routing and sign-off were not run on this tree.
