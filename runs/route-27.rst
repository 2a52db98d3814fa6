Route 27: the ECO with cells on route 26's routed database
==========================================================

Route 27 starts from route 26's routed database (``5_route.odb`` and its
extraction, RTL of commit 8bb3d2b, stages of commit 127f3b0 up to the
detailed route), whose build folder was kept. Only the ECO and the stages
after it ran again, on the flow of this record's commit, at 8 threads for
the ECO and 14 for the ECO route.

What changed against route 26's ECO:

- ``eco_add_cells`` is 1, so the ECO adds cells: memory clock pads, repair
  of slew, setup and hold, and stronger clock gates (below).
- Clock gates: on route 26, 487 clock pins read over sign-off's 60 ps at TT,
  all under 26 gate clones (ICGx4) that drive 24 flops each with no buffer
  below them. A timing session at TT on sign-off's own extraction (not a
  flow stage) put an ICGx6p67DC in place of one such gate: its flops went
  from 62.8 to 40.3 ps, and 12 ps earlier; an ICGx5 gave 53.2 ps. At SS the
  26 gates read 85.5 to 98.4 ps, so the ECO gives the stronger gate to every
  gate whose flops read over 75 ps at SS (about 52 ps at TT).
- A DRT-1231 stop starts the router again in a process of its own, as
  below.
- The ECO route first held the global route's guides of every net that
  kept its wires out of the router, since track assignment would otherwise
  lay those nets again (route 25). That route was stopped (below), and the
  stage now lays every net again from its guides.

ECO
---

``flow/eco.tcl`` ran 12 minutes at 8 threads::

   routed slow: setup WNS -114.8 TNS -65856.9, hold WNS -1.1 TNS -1.1
   routed fast: setup WNS 114.9 TNS 0.0, hold WNS -14.9 TNS -362.1
   eco: 77 clock gates to ICGx6p67DC
   gates strengthened slow: setup WNS -114.8 TNS -65160.9, hold WNS 4.5 TNS 0.0
   gates strengthened fast: setup WNS 118.8 TNS 0.0, hold WNS -16.2 TNS -415.7
   memory skew: 19 BUFx2_ASAP7_75t_L in front of memory clock buffers
   skewed slow: setup WNS -98.4 TNS -31232.5, hold WNS 4.5 TNS 0.0
   [INFO RSZ-0038] Inserted 268 buffers in 332 nets.
   [INFO RSZ-0051] Resized 1914 instances: 141 up, 0 up match, 0 down, 1773 VT
   [INFO RSZ-0032] Inserted 369 hold buffers.
   eco: 208 cells sized to another footprint, 105055 locked
   eco: 1827 nets to route again
   eco: 5391 nets without wires
   repaired slow: setup WNS -5.3 TNS -49.8, hold WNS 13.3 TNS 0.0
   repaired fast: setup WNS 117.1 TNS 0.0, hold WNS 10.0 TNS 0.0
   repaired: failing endpoints, setup 20, hold 0

The 77 stronger gates took hold at SS from -1.1 to +4.5 ps and at FF from
-14.9 to -16.2 ps (79 endpoints). The worst setup endpoint left is the
phase table's read enable. The incremental global route ended with no
overflow. Of the 5,391 nets without wires, 1,827 are nets whose pins the
ECO changed or moved; the rest lost their wires through the resizer's link
to the global router when their cells changed flavour (route 25).

ECO route
---------

The first start counted no marker at 10% of its first pass and stopped at
DRT-1231 on ``u_planner.plan_node[12]``'s scan enable (net ``net63636``).
The stage then started the router again in the same session, as it did on
route 25, and that start counted 30,773 markers at 30% of its first pass
with 40.5 GB in use; it was stopped. Route 25's record had seen the same
carry-over (21,733 markers) without reading its cause. The stage now runs
each start as a process of its own, which loads the ECO's database and
destroys the wires of the nets that earlier starts named:

::

   eco route: start 0, 0 nets of earlier starts routed again
   eco route: 5391 nets without wires
   eco route: 1367973 guides of 106026 nets with wires held out
   [ERROR DRT-1231] Pin u_planner.plan_node\[12\]$_DFF_P_/SE does not have access point
   eco route: start 1, 1 nets of earlier starts routed again
   [ERROR DRT-1231] Pin u_scheduler.gen_return_row\[13\].row\[10\]$_SDFF_PN0_/SE does not have access point
   eco route: start 2, 2 nets of earlier starts routed again

Both pins are scan enables on nets that had kept their wires (21 and 24
pins, each driven by a BUFx16f of the earlier slew repair). Track assignment
then laid 130,927 wires for the 5,393 nets, not the whole block, and the
total wire length after the first pass was 2,738,729 um against route 26's
2,730,300. Yet the first pass of start 2 (23.9 minutes, 40.8 GB peak)
counted as many markers as a first route, in every layer:

::

   [INFO DRT-0199]   Number of violations = 96310.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1948      0   2295      0   1794      0   1735      0
   EOL                  0    711      0   1647      0   1329      0    887      0    931      0    202
   Metal Spacing      181   1138      0   1553      0    721      0    925      0   2039      0    421
   Recheck              1   1001      0    945      0   1361      0    890      0    553      0    101
   Short                0   7232    682   8245     96   7341    339   3966    219  12074    160   3337
   eolKeepOut           0   4548      0   5818      0   6928      0   4754      0   4611      0    646

So holding the guides out does not keep the first pass's markers local, and
tracks laid twice were not their cause. Why the router counts about 96,000
markers among wires on which route 26's last pass had left 3,016 was not
read. Pass 1, which the router runs incrementally on a database with wires
(as pass 2) and which rips up only the nets without wires, ended at 17,686
markers (20.1 minutes). Pass 2 of start 2 then stopped at once on a third
DRT-1231, at ``u_issue.entry[1609]``'s data input (net ``net51809``, which
had kept its wires), and start 3 repeated passes 0 and 1 (96,618 and 17,587
markers). It was stopped in its pass 2, after 2 h 6 min of the stage over
the four starts.

For this block that settles route 25's open question in practice: an ECO
route on the routed database repairs about as many markers as a first
route, and its incremental passes cannot repair the kept nets. The stage now
destroys the wires of every net once the ECO has changed any, and lays the
whole block again from its guides with the detailed route's passes (0 to
7); every pin then gets its access points, as on the detailed route. The
stage of the ECO ran again first, since its settings file changed, and
repeated the figures above.

ECO route, every net laid again
-------------------------------

The stage (commit a6f6092) destroyed the wires of the 106,026 nets that had
kept them and laid all nets from their guides at 14 threads: track
assignment laid 657,811 vertical and 512,267 horizontal wires, as on a first
route. No start stopped on DRT-1231.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers after the pass
     - 93,503
     - 39,822
     - 42,769
     - 9,839
     - 5,468
     - 4,375
     - 3,998
     - 3,837
   * - minutes
     - 26.8
     - 42.3
     - 32.2
     - 21.3
     - 16.3
     - 11.5
     - 8.1
     - 7.7
   * - route 26's markers
     - 90,210
     - 38,161
     - 40,191
     - 8,109
     - 4,331
     - 3,481
     - 3,155
     - 3,016

The eight passes took 2 h 46 min with a peak of 41.2 GB, against route
26's 1 h 55 min, and end with 3,837 markers, against route 26's:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      2      0      1      0    269      0     95      0
   EOL                  0      3      0      1      0      4      0     31      0     61      0     15
   Metal Spacing        6      4      0      0      0      6      0    208      0    797      0    105
   Recheck              0      1      0      1      0      0      0      0      0      0      0      0
   Short                0     10      1      8      0      1      0    103     10   1152     23    241
   eolKeepOut           0     15      0      3      0      5      0    161      0    473      0     21

Of the 3,837, 1,592 involve a supply net (route 26: 1,314 of 3,016). M6
holds 2,483 (route 26: 1,981): 720 in the west wing, 597 in the spine and
1,166 in the east wing (route 26: 747, 404 and 830), in the same columns,
most at x 270 to 310 um, the east inner column's pin channel (1,007, route
26: 656), and at x 220 um in the spine (280, route 26: 128). The ECO's
buffers and resized cells add to the wings' bank pin channels, and the
passes after pass 3 cleared fewer markers than route 26's (pass 4: 5,468
against 4,331).

Extracted timing
----------------

The stage's own extraction of the routed database, at both corners:

::

   eco route slow: setup WNS -133.1 TNS -3368.6, hold WNS 11.0 TNS 0.0
   eco route fast: setup WNS 112.3 TNS 0.0, hold WNS -4.0 TNS -4.0
   eco route: failing endpoints, setup 245, hold 1

Setup at SS misses by 133.1 ps over 245 endpoints (TNS -3.37 ns), against
the ECO's -5.3 ps over 20 before the route, and route 26's -114.8 ps over
2,287 endpoints (TNS -65.9 ns) extracted before its ECO. Hold meets at SS
(+11.0 ps) and misses at FF by 4.0 ps on one endpoint, against route 26's
-14.9 ps over 66. The wires laid again are not those that the ECO repaired
against, so paths that it had closed within its 5 ps margin can miss again;
which paths miss was not read. A flavour-swap ECO on this database
(``eco_add_cells`` 0), which keeps every wire, was not run.

Final database
--------------

``make final`` and ``make layout-picture`` wrote ``6_final.odb``, its GDS
and the layout picture (``doc/layout.png``). The final netlist has 105,932
cells without fill and taps, 7.7% of them SLVT (the resizer's 1,773 flavour
swaps; route 26's flavour-only ECO had reached 16.9%). ``make bus-plan`` on
the final database measured all 1,024 bits of the three crossbar segments
and at most 64.6% of the M4 and M6 tracks of any cut (M4 at the east spine
edge); ten of the measured pins are reached by no wire (doc/bus_plan.rst).

Not run
-------

No sign-off run has read route 27's GDS: the stage took until 6 hours into
the session, and the complete run takes 2 h 31 min. Not run on this
database either: ``make clock-report``, ``make scan-shift`` and ``make
views``. ``make bus-plan`` ran on the final database (below).

Seen and left alone
-------------------

- Which paths miss setup by up to 133.1 ps after the ECO route was not read;
  the flavour-only ECO, which keeps every wire, would take the L cells on
  them to SL.
- The markers of the east inner column's pin channel grew from 656 to 1,007
  on M6; whether the ECO's new cells there are the cause was not read.
- Why an incremental route counts about 96,000 markers on a database whose
  last pass left 3,016 was not read.
