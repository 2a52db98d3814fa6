Route 24: detailed route of route 23, and the first ECO on it
=============================================================

The detailed route stage ran on route 23's global route (placement 31, tree
19, no overflow, -58.5 ps at SS) with the stages of commit 164156d and the
RTL of commit c8a7fa6, at 14 threads. It saved the routed database after the
first pass and three repair passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Rip-up
     - Markers after the pass
     - Time
     - Peak memory
   * - first
     - every net
     - 90,949
     - 44.7 min
     - 37.7 GB
   * - first repair
     - every net in each window
     - 37,201
     - 56.7 min
     - 41.5 GB
   * - second repair
     - every net in each window
     - 37,396
     - 47.1 min
     - 41.5 GB
   * - third repair
     - nets at markers
     - 8,791
     - 34.1 min
     - 41.5 GB

The stage took 3 h 3 min. Passes 1 and 2 rip up every net in their windows
and differ only in the windows' offset, and the second of them gained
nothing, as on route 13. The marker repair proper starts with pass 3. After
it:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    112      0     76      0    336      0    136      0
   EOL                  0     97      0    122      0     85      0     51      0     88      0     35
   Metal Spacing      368     97      0    124      0     32      0    269      0   1257      0    125
   Short                0    438     46    533      7    185      4    154     11   1287     23    266
   eolKeepOut           0    441      0    414      0    475      0    230      0    665      0     18

By region, 4,526 markers lie in the spine (x 150 to 262 um), mostly on M2 to
M4, and 1,919 and 2,346 in the west and east wings, where 2,752 of them are
on M6. The wing markers stand in columns at the bank pin channels (x 50 to
65, 100 to 115, 275 to 305 um). Of the M6 markers there, 1,016 are shorts
between signal nets and 947 are spacing to the supply, so the channels'
M6 carries the read and write buses beside the M9 straps' via stacks.
Antenna check: 0 nets, 0 pins.

Timing on the routed database
-----------------------------

Read with the stage's extracted parasitics, the route is far from the
global route's figures:

::

   routed slow: setup WNS -144.4 TNS -164691.1, hold WNS 13.1 TNS 0.0
   routed fast: setup WNS 89.3 TNS 0.0, hold WNS -5.1 TNS -13.4
   routed: failing endpoints, setup 4659, hold 6

Bank write data is 2,920 of the failing endpoints (worst -144.4 ps), and the
scheduler's live lanes 1,015 (-51.1 ps). The worst path starts at the return
buffer's group field, which selects every bank's write data through a
BUFx24 of 37 loads. It launches 445.6 ps after the clock edge and its bank
captures at 359.8 ps. ``make clock-report``, which now reads a routed
database's parasitics (``CLOCK_SPEF``), gives the tree after routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 19 (placement parasitics)
     - Route 24 (extracted)
   * - register skew, SS
     - 61.4 ps
     - 102.5 ps (limit 88.9)
   * - mean insertion, SS
     - 403.7 ps
     - 395.7 ps
   * - port flops from the mean, SS
     - -24.3 to +26.1 ps
     - -31.6 to +44.9 ps, six beyond 44.4 ps
   * - register skew, FF
     - 48.4 ps
     - 78.5 ps
   * - port flops from the mean, FF
     - -19.0 to +23.3 ps
     - -27.5 to +34.5 ps

By unit, the late arrival at SS averages 440.8 ps in the return buffer and
438.9 ps in the return register (2,064 and 1,024 flops), 436.0 ps in the
issue register and 433.9 ps in the compaction buffer, against 408.1 ps at
the banks and 402.8 ps in the scheduler. The large register arrays at the
block's ends are clocked about 30 ps later than the tree's estimate put
them, and the bank write paths that they start lose that on top of their
own wire delay.

ECO
---

The ECO stage of commit 676063c read these parasitics and repaired:

::

   [INFO RSZ-0034] Found 379 slew violations.
   [INFO RSZ-0038] Inserted 264 buffers in 379 nets.
       final |       0 |    2678 |       12 |     13 |   294 |    +0.0% |  -51.759 |    -3167.7 |    -7272.2 |    816 | gen_lane\[7\].u_bank.u_sram.u_macro/wd_in[202]
   [INFO RSZ-0032] Inserted 287 hold buffers.

Setup at SS went from -144.4 ps over 4,792 endpoints to -51.8 ps over 816
(TNS -7.3 ns), with 2,678 cells resized, and hold to +10.0 ps. The ECO's
route then read 28,786 markers at 30% of its first pass, against 8,791
before it, and stopped after 12 minutes:

::

   [ERROR DRT-1231] Pin u_return.register_ray\[75\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_return.gen_buffer\[1\].ray\[586\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 93 DRT-1231

Three faults of the stage showed here, and commit 31f0e5d fixes each:

- The capture of DRT-1231 looked for the words "No access point for", but
  the router writes "Pin INST/TERM does not have access point", so the
  error ended the stage instead of rerouting the two scan enable nets.
- A resized cell keeps its name, place and pin names, so the nets of the
  2,678 resized cells kept wires drawn to the old master's pins. Those
  account for the jump from 8,791 markers to 28,786. The touched-net test
  now compares each pin's master as well.
- The process held 44 GB of the machine's 47 with the ECO's parasitics
  loaded beside the router. The repair now saves its database with the
  rerouted nets' guides (``eco``, 8 threads), and the route runs in a stage
  of its own without parasitics (``eco_route``, 14 threads).

The marker repair after the ECO route is a stage of its own as well
(``route_repair``, passes 3 to 10), since the detailed route alone takes
three hours and a stopped stage keeps nothing.

The repair stage of commit 31f0e5d repeated these figures exactly through
the hold repair and marked 6,576 nets for routing, the resized cells' nets
now among them. Its incremental global route of those nets, on one or two
threads, had not ended after 75 minutes when the run was stopped, so no
ECO database was saved. That route's time is the next thing to read.

Not run on this database: the ECO route, the repair passes after it,
finish, GDS and sign-off. The first ECO's log was overwritten by the
rerun of the repair stage, so the figures above are the lines kept from it.
