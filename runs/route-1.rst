Route 1: first global and detailed route
========================================

Global and detailed routing of clock tree 1 (placement 10, commit 3cb80ae),
with the stages of commit 1cdeae2. Signals use M2 to M7 and the clock M4 to
M7. The global router's capacity was reduced by 0.3 on M2, 0.2 on M3 and 0.1
on M4 to M7.

Global route
------------

The first 15 extra iterations brought the overflow down from 180 congested
gcells at iteration 5 to 30 at iteration 10. The router then took the
non-default rule off one gated clock net and ran 15 more. The final report
has no overflow on any layer:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scheduler.gen_warp\[25\].u_cg_warp.gated_clk
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1656506        755053           45.58%             0 /  0 /  0
   M3             2125384        961275           45.23%             0 /  0 /  0
   M4             1785727        975721           54.64%             0 /  0 /  0
   M5             2047716        676234           33.02%             0 /  0 /  0
   M6             2027203        908158           44.80%             0 /  0 /  0
   M7             1873047        346362           18.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2940510 um
   [INFO GRT-0303] Global routing runtime = 00:36:33

The congested gcells at iteration 5 lay at the inner edge of the west wing
(x 100 to 120 um, y 0 to 80 um, beside the two-bank column) and at the east
spine edge (x 240 to 280 um, y 40 to 80 um), and 141 of the 180 were
horizontal. These are the cuts that review finding R5 names. The bus plan's
cut count on this route (doc/bus_plan.rst) puts the busiest cut at 58.5% of
its M6 tracks. The antenna check found no violation, because the kit has no
antenna rules.

With global-route parasitics, the slow corner has -400.0 ps of setup and
-126.2 ps of hold, and the fast corner -14.1 ps and -114.9 ps, on 5,679 setup
and 4,096 hold endpoints. The causes are those of clock tree 1.

Detailed route
--------------

The first detailed route was started with ten passes. Its first pass took
52 minutes at 8 threads (34.8 GB peak) and ended with 113,800 markers:

::

   [INFO DRT-0199]   Number of violations = 113800.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1096      0   1073      0    594      0    709      0
   EOL                  0      0   4883      0   2340      0   1128      0    332      0    241      0    133
   Metal Spacing       12      0   3084      0   4541      0   2070      0   1855      0   6225      0    525
   Recheck             16      0   6433      0   3742      0   1331      0    507      0    183      0     20
   Short                0      3   9829    739   8236     81   2916    168   1308     70   2151    206    725
   eolKeepOut           0      0  25341      0   7354      0   5765      0   2407      0   2772      0    610
   [INFO DRT-0267] cpu time = 06:47:44, elapsed time = 00:52:23, memory = 32310.41 (MB), peak = 34805.99 (MB)

Each further pass would have taken a similar time, so the run was stopped
in its second pass. More than half of the markers are on M2 and M3, where the
cells' pins are reached (end-of-line keep-out, shorts and spacing), although
the global route used only 46% of M2 and 45% of M3. The global router's M2
and M3 reductions of 0.3 and 0.2 do not leave the detailed router enough room
for pin access at this cell density, which the 15,320 hold buffers raised to
103,580 cells. Routing closure starts there: a larger reduction on M2 and M3,
and fewer hold buffers from a better tree.

The route was then run again with the first pass and one repair pass only,
so that the flow reaches a GDS and the complete sign-off shows every other
class of violation. The first pass repeated the same 113,800 markers in 46
minutes, and the repair pass took 67 minutes (37.3 GB peak) and left 46,676:

::

   [INFO DRT-0199]   Number of violations = 46676.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    785      0    629      0    243      0    102      0
   EOL                  0   2196      0   1304      0    828      0    198      0     94      0     20
   Metal Spacing       13   1180      0   2807      0    803      0    471      0   1832      0    104
   Short                0   3607    242   5996     34   1384     26    333      8    709      3    221
   eolKeepOut           0   9879      0   4139      0   4194      0   1027      0    515      0     60
   [INFO DRT-0267] cpu time = 14:41:49, elapsed time = 01:53:21, memory = 33225.54 (MB), peak = 37344.29 (MB)
   detailed route: 34612 DRC markers

The last line counts the entries of the router's DRC report, which merges
markers that the router's own count keeps apart. The routed database has
2,683 mm of signal wire and 1.90 million vias, and the antenna check finds
nothing. Fill took a minute and added 1,245,095 filler cells, and the GDS was
streamed from the DEF with the memories as empty cells. That database and
GDS are the ones that the first complete sign-off run judged. The gate-level
scan flush passes on its final netlist, every chain of 984 flops.

Sign-off
--------

The complete ``signoff run`` on this GDS (both modes, SS, TT and FF) ended
in SIGNOFF FAIL and was recorded in ``runs/signoff.csv``. Function, logic,
power, grid, placement, macros and the constraint checks pass: the bench at
gate level, equivalence with the synthesized netlist and the RTL match all
hold. The misses, each a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 45,627 router markers, 9,451 shorts
   * - drc
     - 3,763 judged markers (127,002 more in rules that stock blocks break too)
   * - lvs
     - 1,602 shorted nets
   * - ir
     - VDD 6.4% (44.9 mV), VSS 29.5% (207 mV)
   * - slack
     - setup -420 ps SS, -183 ps TT, -49 ps FF; hold -107 ps SS, -111 ps FF
   * - clocks
     - port skew 93 ps, clock slew 146 ps
   * - electrical
     - 643 pins over the slew limit at SS, worst 711 ps
   * - structure
     - four constant issue phase bits, since listed as allowed

The worst setup and hold path at SS and FF are in ``route-1-paths.txt``
beside this record. Most routing and DRC markers lie beside the supply
grid's via stacks from the M1 rails to the M9 straps (the VDD and VSS entries
at x 204.9, 222.5 and 247.4 um), which block every layer in between. The
VSS drop peaks at the east edge (411.2, 77.8 um), beyond the last M9 strap.

A congestion excerpt from the fifth global-route iteration, at the west
wing's inner edge:

::

   violation type: Horizontal congestion
   	comment: capacity:22 usage:23 overflow:1
   	bbox = (105.4500, 58.7100) - (106.0200, 59.2800) on Layer -
