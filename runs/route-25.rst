Route 25: the ECO on route 24's database, with useful skew at the memories
===========================================================================

Every run here starts from route 24's routed database (``5_route.odb``, 8,791
router markers) and its extracted parasitics, at SS -144.4 ps, TNS -164.7 ns
over 4,659 endpoints, hold +13.1 ps SS and -5.1 ps FF on 6 endpoints.

The ECO's incremental global route
----------------------------------

On route 24 the ECO's ``global_route -end_incremental`` had not ended after
75 minutes. A trial on the routed database (not a flow stage: 2,648 cells
moved by one site, their nets' wires destroyed) showed why. The
``-start_incremental`` call sets the router's congestion iterations, and with
no option it sets 50; the routed wires take their tracks, so 901 rerouted
nets started with an overflow of 1,091; and without ``-allow_congestion`` the
router then adds every net through a congested gcell and routes again, up to
30 times. With 10 iterations given at the start and the overflow kept, the
same 901 nets routed in 49 s with 177 left over (commit 24f0aa8). In the
stage, the repairs' 1,300 nets then routed in about 3 minutes, from 2,972 to
743 overflow.

First ECO: cells move
---------------------

The ECO of commit 24f0aa8 repeated route 24's repairs exactly: repair_design
buffered 379 nets (264 buffers, 19 resized), repair_timing reached -51.8 ps,
TNS -7.27 ns over 602 endpoints, and 287 hold buffers left hold at +22.3 ps
SS and +10.0 ps FF. The repairs resized 2,678 cells, and the detailed
placement that legalized them moved 3,021 cells (max 19.1 um); 6,576 nets
lost their wires. The stage took 31 minutes.

Its route (14 threads) stopped once on DRT-1231 after 13.5 minutes::

   [ERROR DRT-1231] Pin u_return.register_ray\[75\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_return.gen_buffer\[1\].ray\[586\]$_DFF_P_/SE does not have access point
   eco route: no access point at u_return.register_ray\[75\]$_DFF_P_/SE, net net65856 routed again
   eco route: no access point at u_return.gen_buffer\[1\].ray\[586\]$_DFF_P_/SE, net net66074 routed again

so the stage's loop destroyed those two scan-enable nets' wires and started
the router again, as designed. The second start's first pass then counted::

   Completing 20% with 50916 violations.
   Completing 70% with 86610 violations.
   Completing 90% with 86844 violations.

against 8,791 markers before the ECO. The moved cells' pins now lie under
other nets' wires, which passes 0 to 2 do not rip up, so the marker repair
would have started from about as many markers as route 24's first pass
(90,949), which took three repair passes and 2 h 18 min to bring to 8,791.
The run was stopped at 90% of that pass.

Diagnosis and changes (commit d630c90)
--------------------------------------

- A cell sized only between the kit's L and SL flavours keeps its footprint:
  the pins and metal of all 212 cell pairs in the two abstracts are the same
  (checked by script on the kit's LEFs; only the threshold implant layers
  differ). Such a cell now keeps its site and its nets their wires; only
  cells sized to another footprint and new cells are legalized, with every
  other cell locked. The flow's ``-match_cell_footprint`` cannot express this,
  since the kit's Liberty has no footprint attributes.
- Useful skew at the memories. With extracted parasitics the banks' write
  inputs missed setup by up to 144.4 ps, while the read paths that the banks
  launch kept 200.5 to 418.4 ps (a trial session on route 24's database, not
  a flow stage). The hold slack into the banks at FF was 5.0 to 61.7 ps, so
  the shift is bounded by hold. The ECO puts BUFx2 pads in front of the
  clock buffer of each single-clock memory whose inputs miss setup, one more
  a pass, while its read paths keep 40 ps and its FF hold keeps 10 ps after
  the next pad (``flow/memory_skew.tcl``, specification, Clock tree).
- The router's pass 0 visits every window (about 30 minutes at 14 threads),
  later passes only windows with markers, so the ECO's nets and the marker
  repair are one router run (passes 0 to 10) followed by extraction; the
  separate repair stage would have visited every window twice.

Second ECO (commit d630c90)
---------------------------

Memory skew, 32 pads in four passes:

.. list-table::
   :header-rows: 1

   * - Memory
     - Input setup before (ps)
     - Input setup after
     - Read paths after
     - FF hold after
     - Clock at SS after
   * - bank 0
     - -52.3
     - -52.3
     - 214.3
     - 10.6
     - 428.0
   * - bank 1
     - -84.1
     - -84.1
     - 239.8
     - 24.9
     - 413.2
   * - bank 2
     - -76.9
     - -34.7
     - 210.2
     - 17.7
     - 463.8
   * - bank 3
     - -118.1
     - -118.1
     - 209.6
     - 24.8
     - 409.2
   * - bank 4
     - -73.1
     - -73.1
     - 233.5
     - 12.9
     - 429.8
   * - bank 5
     - -90.2
     - -28.6
     - 161.0
     - 21.4
     - 481.9
   * - bank 6
     - -66.0
     - -3.6
     - 129.3
     - 20.2
     - 482.4
   * - bank 7
     - -144.4
     - -82.8
     - 137.9
     - 19.4
     - 483.9
   * - bank 8
     - -143.0
     - -80.4
     - 266.5
     - 23.9
     - 473.6
   * - bank 9
     - -97.1
     - -82.6
     - 309.6
     - 19.8
     - 409.6
   * - bank 10
     - -84.3
     - -54.0
     - 312.7
     - 20.7
     - 424.4
   * - bank 11
     - -35.2
     - -35.2
     - 418.4
     - 5.0
     - 401.5
   * - bank 12
     - -121.1
     - -59.4
     - 231.0
     - 15.8
     - 481.2
   * - bank 13
     - -103.3
     - -72.4
     - 242.4
     - 22.5
     - 428.4
   * - bank 14
     - -109.3
     - -45.9
     - 250.0
     - 20.3
     - 462.9
   * - bank 15
     - -79.7
     - -79.7
     - 226.7
     - 12.6
     - 411.6

A pad is about 23 ps at SS there (three took bank 7's clock from 414.0 to
483.9 ps). Banks 0, 3, 4, 11 and 15 got none, since their FF hold was
already within a pad of the margin. The lane map's memory meets setup; the
phase table's memory has a read and a write clock and is left alone (a first
attempt padded its read clock for the misses of its write inputs, and was
stopped and corrected before its repairs). After the pads SS read -118.1 ps,
TNS -84.1 ns over 3,272 endpoints (from -144.4 ps, -164.7 ns, 4,659).

Repairs, from the same settings as before:

- repair_design: 379 nets, 264 buffers, 19 resized.
- repair_timing: 1,837 resized (1,669 to the other flavour, 168 up), 9
  buffers to split loads, 14 clones, 58 pin swaps: -29.6 ps, TNS -0.36 ns
  over 73 endpoints at SS (first ECO: -51.8 ps, -7.27 ns, 602).
- repair_hold: 297 hold buffers; hold +22.3 ps SS, +10.0 ps FF.
- 154 cells sized to another footprint moved, 105,776 stayed locked; 1,706
  nets lost their wires. The incremental global route rerouted 1,266 nets
  and ended with no overflow.

The stage took 25 minutes at 8 threads.

The ECO route (commit d630c90)
------------------------------

The route ran at 14 threads with passes 0 to 10 in one run. It stopped on
DRT-1231 at 40% of pass 0 (after 13.5 minutes), on the same two scan-enable
pins as the first ECO's route, whose nets this ECO's repair_design had
buffered. The loop started the router again, which passed that point as
before. Pass 0 then ended after 38.5 minutes (42.6 GB peak) with::

   [INFO DRT-0199]   Number of violations = 86015.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1240      0   1216      0   1619      0   1112      0
   EOL                  0    755      0   1465      0    951      0    655      0    702      0    239
   Metal Spacing      703   1166      0   1379      0    431      0    980      0   3364      0    585
   Short                0   7069    565   8115     76   4993    208   2644    179  11110    200   2982
   eolKeepOut           0   4838      0   5473      0   6060      0   3867      0   5047      0    754

The router's count carries 21,733 markers over from the stopped first
start. So with only 154 cells moved and 1,706 nets to lay, the first pass
counts as many markers as the first ECO's, in every layer and not only
around the changed cells: the moves were not their main cause.

A second hypothesis was tried and refuted. Track assignment had laid every
net of the block, as in a first route (686,944 and 540,178 wires), so the
nets that keep their wires were given no guides. Track assignment then laid
61,961 and 49,891 wires, but the first pass still counted 27,173 markers at
20% (21,386 before), and DRT-1231 stopped it at 30% on the same pin. The
run was stopped and the change was not kept.

The router's own check of the saved database (``drt::check_drc``, a trial
session, not a flow stage) ran out of memory over the whole block (killed at
44 GB). In one window of the spine, x 160 to 190 um and y 90 to 120 um, it
found 389 markers in 46 s, against 309 of route 24's final marker report in
the same window. So the saved wires are about as route 24's last pass left
them, and the ECO route's markers come from its own first pass.

That pass had more to lay than the stage counted. The incremental global
route destroys the wires of every net that the repairs touched, flavour
swaps included (found on the flavour-only ECO below, where the stage's own
count was 0 and 6,702 nets had no wires). In the trial without guides,
107,016 nets kept their wires, so about 7,900 nets were laid again rather
than 1,706. Whether the 86,015 markers come from laying those nets among the
kept wires, or from a first pass that lays the whole block again as the
sign-off tool's notes (``signoff help closing``) say of any ECO on a routed
block ("reruns the router's first passes"), is not settled. Either way,
on this block an ECO route would take about as long as the detailed route
(3 hours).

What follows for the flow:

- The memory pads and the repairs that add cells belong before the detailed
  route, at the tree or the global route, with margins set from the gap
  between the global route's and the extracted timing (route 23 read -58.5
  ps after repair where route 24 read -144.4 ps extracted). Not yet done.
- An ECO after the detailed route should not need the router: swaps between
  the L and SL flavours keep every wire if the incremental global route does
  not run (below).
- The two DRT-1231 pins have no access point once their scan-enable nets are
  laid again; the restart passed on both runs, but the reason is not known.

Flavour-only ECO
----------------

The ECO stage now adds no cells (``eco_add_cells`` 0): setup is repaired by
``repair_timing -sequence vt_swap`` alone, a cell whose footprint changes
gets its old master back, and the ECO route runs the router only when a net
has lost its wires. A first run on route 24's database swapped 3,222 cells
to SLVT and reached -83.5 ps, TNS -23.8 ns over 1,199 endpoints at SS (from
-144.4 ps, -164.7 ns, 4,659), with hold unchanged (+13.1 ps SS, -5.1 ps FF
on 6 endpoints); but one hold delay cell (HB4xp67) became a BUFx4 of another
footprint. The stage now gives such a cell its master back. Its rerun had
no footprint change, but the ECO route then found 6,702 nets without wires
and started the router, which was stopped: the incremental global route had
destroyed the wires of the swapped cells' nets. A run that did not start
the incremental global route crashed in the first swap
(``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``), so
the stage starts it in any case and ends it only when it adds cells, and
without cells a net without wires stops the stage. Its run at commit 17acc0c
stopped so::

   eco: 1 cells given back their footprint
   eco: 0 nets to route again
   eco: 6702 nets without wires
   [ERROR FLW-0044] eco: 6702 nets lost their wires without eco_add_cells

so the swapped cells' nets lose their wires during the repair itself, not
at the end of the incremental route. The flavour-only ECO therefore cannot
yet run on a routed database: the swaps must be made without the resizer's
link to the global router, for example by swapping the masters of the
cells on the failing paths by script, each swap checked by the timer. Until
then the ECO stage, and so ``make signoff``, stops here rather than lay
7,000 nets again.

Sign-off of route 24's layout
-----------------------------

To read the current layout's sign-off classes, route 24's routed database
(before any ECO, setup -144.4 ps extracted) went through the flow's fill
script and GDS command by hand in a scratch checkout of commit 2a12bb3
(``flow/finish.tcl`` on ``5_route.odb``, then the ``gds`` rule's KLayout
command), and ``signoff run signoff/scampi_lsc.toml -j 4`` ran on it without
``--record``. It is not the ``make signoff`` run, whose chain includes the
ECO. Results read when this record was written, with timing, drop,
routing, electrical and the clock checks still running when the session
ended the run:

- PASS: lock, size, structure, design, equiv (scan enable and test mode
  at 0), bench, coverage, rtl, gatesim, placement, crossings, mutants (the
  four known survivors), power, and grid (7 of 7 items, read 95 minutes
  in).
- LVS (OPEN): 567 shorted nets traced in the GDS, VDD to VSS among them,
  against 1,602 on route-1.
- DRC (OPEN): 19 of 22 rule items fail in the 177 of 882 windows that the
  deck ran on, with 416 M7.W.2, 222 M8.S.1, 156 M6.S.1, 116 M7.AUX.3, 70
  M4.S.2, 42 M6.AUX.3, 28 M6.S.2, 26 M5.S.2, 18 M5.AUX.3, 8 M7.S.2 and 2
  each of M3.W.1 and M5.W.3 among them (route-1: 3,700 markers in 27 rules).
