Route 28: the return port's look-ahead laid out from synthesis
=============================================================

The return port's look-ahead (commits 3fc7b29 and 46b1da5, design review S7
and S8) changes the RTL that route 26 was built from, so every stage from
synthesis on ran again, on the flow of commit e1a9184: 8 threads, and 14
for the detailed route. The only change of the flow is that the ECO swaps
flavours alone (``eco_add_cells`` 0), because on route 26's database the
swaps reached -28.2 ps at SS with every wire kept, while the cells and the
full route after them ended route 27 at -133.1 ps after 2 h 46 min of
routing. The stages through placement were started once on commit 3fc7b29
and stopped in the placement's repair when S8 was found; nothing of that
start is used. The run's placement is placement 33 and its tree is tree 21.

The RTL adds two flops and about 120 cells (71,410 cells after synthesis
against route 26's 71,289). The new path into ``ret_ready`` runs from the
return register's decoded warp through the outstanding lookup, the move
into a buffer entry and the entries' bank masks, 25 cells deep: placed with
ideal clocks it met setup at SS by 2.2 ps, and ``drain[0]`` by 8.4 ps (a
timing session on ``3_place.odb``, not a flow stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 26 (RTL of 8bb3d2b)
     - Route 28 (RTL of 46b1da5)
   * - cells and flops after placement
     - 97,015 cells, 15,785 flops, SLVT 4.7%
     - 97,361 cells, 15,787 flops, SLVT 5.7%
   * - placed setup after repair (ideal clocks, ``make report``)
     - -0.7 ps, one endpoint
     - -49.9 ps, TNS -1.61 ns, 196 endpoints, the launch port's read
       pointer copy to bank write data (14, 5, 12 and 13)
   * - clock pads in front of early heads
     - 2,579
     - 513
   * - tree before repair, SS
     - -215.0 ps, TNS -49.0 ns, 2,689 endpoints; hold -73.3 ps
     - -258.7 ps, TNS -57.5 ns, 2,187 endpoints; hold -91.7 ps
   * - tree after repair: setup SS; hold SS, FF
     - -26.1 ps, TNS -0.12 ns, 18 endpoints; +14.5 ps, +9.5 ps
     - -50.3 ps, TNS -2.40 ns, 214 endpoints; +15.1 ps, +1.6 ps
   * - hold buffers at the tree
     - 2,614
     - 3,061
   * - global route: congested gcells, wirelength
     - none, 2,953,537 um (42.5 minutes)
     - none, 2,965,903 um (38.9 minutes)
   * - before repair, SS
     - -16.2 ps, TNS -0.48 ns, 139 endpoints; hold -9.3 ps SS, -14.6 ps FF
     - -40.4 ps, TNS -4.38 ns, 514 endpoints; hold +0.9 ps SS, -10.6 ps FF
       (56 endpoints)
   * - repair_design
     - 80 nets, 96 buffers
     - 99 nets, 146 buffers
   * - memory clock pads
     - 2, both on bank 3
     - 6
   * - setup repair
     - 681 resized, 17 buffers, 3 clones
     - 955 resized (899 flavour swaps)
   * - hold repair
     - 487 buffers for 500 endpoints
     - 1 buffer
   * - after repair and the incremental routes: SS; FF
     - +12.8 ps, hold +17.4 ps; setup +150.6 ps, hold -1.8 ps (4 endpoints)
     - +9.5 ps, hold +16.2 ps; setup +134.7 ps, hold +4.5 ps, no failing
       endpoint

The global route ends without overflow, and after its repair both setup and
hold are met at both corners:

::

   M4             1763639        980703           55.61%             0 /  0 /  0
   M6             2006965        929694           46.32%             0 /  0 /  0
   Total         11394022       4661037           40.91%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:38:53
   repaired slow: setup WNS 9.5 TNS 0.0, hold WNS 16.2 TNS 0.0
   repaired fast: setup WNS 134.7 TNS 0.0, hold WNS 4.5 TNS 0.0

Placement and the tree read worse than route 26's, mostly on the launch
port's bank write data, whose bus runs to every bank. The RTL change does
not touch that bus, so the difference is the placement's response to a
changed netlist; it was not traced further.

Detailed route
--------------

The detailed route ran at 14 threads, 1 h 46 min for its eight passes, with
a peak of 40.6 GB:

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
   * - markers after the pass, route 26
     - 90,210
     - 38,161
     - 40,191
     - 8,109
     - 4,331
     - 3,481
     - 3,155
     - 3,016
   * - markers after the pass, route 28
     - 93,992
     - 44,625
     - 47,429
     - 11,831
     - 6,328
     - 4,765
     - 4,185
     - 3,926
   * - minutes, route 28
     - 18.1
     - 24.1
     - 20.3
     - 16.0
     - 9.3
     - 6.7
     - 5.8
     - 5.2

The 3,926 markers left lie mostly on M6, as on route 26:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     12      0      4      0    223      0    110      0
   EOL                  0     10      0      9      0     10      0     19      0     67      0     27
   Metal Spacing       15     11      0      9      0     13      0    217      0    837      0     74
   Recheck              0      1      0      2      0      0      0      0      0      0      0      0
   Short                0     50      5     40      1     13      0     89      5   1113     20    207
   eolKeepOut           0     39      0     34      0     29      0    104      0    478      0     29

M6 holds 2,495 of them (1,113 shorts, 837 spacing, 478 end-of-line
keep-outs), against 1,981 on route 26, and the last three passes took 4,765
only to 3,926, so more passes alone would not clear them. Where they stand
was not mapped on this run.

ECO
---

The ECO stage (``flow/eco.tcl``, 8 threads) read the detailed route's
extraction at both corners and swapped cells to their SL twins on the paths
within 5 ps of failing setup at SS, adding no cell:

::

   routed slow: setup WNS -137.6 TNS -101564.5, hold WNS 5.1 TNS 0.0
   routed fast: setup WNS 109.4 TNS 0.0, hold WNS -6.4 TNS -36.3
   routed: failing endpoints, setup 2999, hold 11
   flavour swap pass 0: 13299 cells, setup WNS -95.4 ps, TNS -11957.7 ps, 615 endpoints
   flavour swap pass 5: 3 cells, setup WNS -95.4 ps, TNS -11307.3 ps, 563 endpoints
   flavour swap: 13642 cells, 0 back for hold, SLVT 20.4% of 104118 cells
   eco: 0 nets to route again

Every wire stayed, so the ECO route stage ran no router, and its own
extraction read the same figures. From the global route's +9.5 ps at SS,
extraction lost 147.1 ps (route 26: 127.6), and the swaps took back 42.2
(route 26: 86.6). Hold is met at SS (+5.2 ps) and misses at FF by 6.4 ps
on 11 endpoints (route 26: -14.9 ps on 66).

The clock report of tree 21 (``make clock-report`` on ``4_cts.odb``) meets
every clock target: register skew 61.8 ps at SS and 49.7 ps at FF against
88.9, mean insertion 396.7 ps against 450, and the port flops within -27.1
to +28.3 ps of the mean at SS and -20.6 to +20.0 ps at FF. The scan flush of
the final netlist passes on all 16 chains, and its crossed chain fails.

Worst paths
-----------

``make endpoint-classes`` on the ECO's database with its extraction groups
the 561 failing endpoints at SS:

::

   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                                507    -95.4
   u_phase_table.u_regfile.u_macro/ren_in                                      1    -36.9
   u_phase_table.bypass_phase[*]$_DFFE_PP_/D                                   8    -20.4
   retire_valid                                                                1    -16.1
   u_scheduler.gen_warp[*].is_complete$_SDFFE_PPNP_/D                         34    -11.8

Sign-off's worst paths start at the launch port's read pointer copy (banks
9, 8 and 12, down to -95.4 ps) and at the return buffer's slot state (bank
3, -72.4 ps), on the launch and return write buses that run to every bank
(750 and 468 um of path in the bus plan). None of them passes through the
return port's new look-ahead. These endpoints need cells (repeaters or
stronger drivers) before the detailed route; flavour swaps alone took back
42.2 ps here against 86.6 ps on route 26.

Sign-off
--------

Sign-off read route 28's GDS in six runs of a few checks each, started
together with 2 to 4 cores each (``signoff run --only``, each with
its own ``--out``), because one complete run had taken 2 h 31 min on route
26. The function checks (lock, design, bench, coverage, mutants) ran on the
same RTL and testbench before the layout (commit 183f9eb).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass; bench 15 of 15, coverage 100% of lines and 99.4% of branches,
       mutants 93.3% and 100% of control (two survivors)
   * - size, structure, equiv, crossings, rtl, gatesim
     - pass (82,173 synthesized cells; one of 53,028 compare points rests on
       20,000 random cycles)
   * - placement, macros, grid, power, goals
     - pass (power 229.0 mW); goals with bench and placement in a run of
       their own, since a run without them measures none of its figures
   * - corners, parasitics
     - pass
   * - slack
     - setup at SS -95.4 ps, 562 of 38,008 endpoints, TNS -11.31 ns; TT, FF
       and the shift mode met; output setup at SS -0.2 ps on
       ``retire_valid``; hold met at SS and TT, -6.4 ps at FF on 11
       endpoints (scan links from the retire queue into the crossbar), the
       same in the shift mode
   * - electrical
     - 1,258 pins over 227 ps at SS (worst 395 ps, bank 8's ``wd_in[44]``),
       832 at TT, 875 at FF
   * - routing
     - 4,008 markers in 33 rules (1,178 M6 shorts, 850 M6 spacing, 484 M6
       end-of-line keep-outs, 223 V5 cut spacing), 1,332 shorts; no open net
   * - drc
     - 18 rules that stock blocks keep fail with 1,072 markers on the 177 of
       882 windows that the deck ran on (338 M7.W.2, 238 M8.S.1, 82 M6.S.1,
       72 M7.AUX.3); 169,029 markers in 22 rules that stock blocks break too
       are not judged
   * - lvs
     - 181 shorted nets, among them VDD to VSS
   * - ir
     - VDD 3.44% (24.0 mV at a clock buffer at x 112.0, y 51.6 um), VSS
       4.48% (31.3 mV), against 3%
   * - clocks, sdc, constrained, exceptions
     - not read: the run had not ended when these figures were taken

The pending rows for hold at SS and TT had nothing left under them and are
gone; a row for the output setup of ``retire_valid`` is new. The figures of
this run were not written to ``runs/signoff.csv``, which keeps those of
route 26's complete run, and the ``record`` check did not run.

Not run on this database: the hand-off views and their read-back, and a
map of the router markers by place.
