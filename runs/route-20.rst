Route 20: a design-wide transition limit (placement 29, tree 17, global route)
===============================================================================

On route 19's database the worst bank write pin, lane 8's `wd_in[41]`, was
driven by one BUFx6f at x 171 um over 63.9 fF of wire to the pin at x 377 um:
262.5 ps of wire and a slew of 587.4 ps. The global route stage's
`report_check_types -max_slew` listed six standard-cell pins and none of
the memories' inputs. The memories' Liberty gives its limit only as the
library's `default_max_transition : 0.227`, and OpenSTA applies a library
default to output pins only, so every memory input had no slew limit and
repair_design never split those wires.

Commit 25aa118 sets `set_max_transition 227` on the design in a file of its
own, sourced by the flow SDC and by both mode SDCs (constraints, design
rules). The timer takes the smaller of the design's limit and a cell's own,
so the standard cells go from 320 ps to 227 ps as well. Synthesis reads only
the clock period from the SDC, so its stamp was renewed without a rerun, and
placement, the tree and the global route ran again at 8 threads on the RTL of
commit d0e36c1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 19 (placement 27, tree 16)
     - Route 20 (placement 29, tree 17)
   * - placement repair: slew violations, buffers
     - 59 nets, 650 buffers
     - 71 nets, 892 buffers
   * - placed setup after repair (ideal clocks)
     - -71.7 ps, TNS -12.97 ns, 547 endpoints
     - -52.2 ps, TNS -0.32 ns, 49 endpoints
   * - tree: setup, hold after repair
     - -63.8 ps, TNS -22.8 ns, 1,084 endpoints; +10.2 ps SS, +7.7 ps FF
     - -71.1 ps, TNS -72.1 ns, 2,209 endpoints; +11.1 ps SS, +8.7 ps FF
   * - tree: register skew, insertion, port flops (SS; FF)
     - 59.5 ps, 403.1 ps, -21.3 to +35.4 ps; 53.1 ps, -18.7 to +31.7 ps
     - 63.4 ps, 412.4 ps, -30.2 to +24.1 ps; 40.4 ps, -18.8 to +18.6 ps
   * - global route: overflow, wirelength
     - 4 tracks in 1 gcell, 3,149,365 um
     - 2 tracks in 2 gcells (M2, M6 at x 187 um, y 44 and 49 um), 3,101,945 um
   * - before repair, SS
     - -180.1 ps, TNS -57.4 ns, 2,135 endpoints
     - -248.0 ps, TNS -126.9 ns, 3,750 endpoints
   * - after repair_design
     - -164.3 ps, 1,804 endpoints (446 nets, 510 buffers)
     - -150.1 ps, TNS -72.0 ns, 2,967 endpoints (276 nets, 376 buffers)
   * - after repair_timing and repair_hold, SS
     - -157.4 ps, TNS -36.6 ns, 1,384 endpoints; hold +10.2 ps
     - -84.1 ps, TNS -8.69 ns, 471 endpoints; hold +11.6 ps
   * - after repair, FF
     - setup -36.1 ps, hold +3.9 ps
     - setup +34.5 ps, hold +2.8 ps

The tree's clock report (scripts/clock_report.tcl on 4_cts.odb) meets every
clock target. Before repair the global route reads worse than route 19, but
repair ends far better: TNS falls by a factor of four and the bank write data
drop from 969 endpoints at -157.4 ps to 235 at -51.9 ps. Read back from the
saved database (`make endpoint-classes`), the figures equal the stage's own:

::

   classes slow: setup WNS -84.1 TNS -8681.7, hold WNS 11.6 TNS 0.0
   classes fast: setup WNS 34.5 TNS 0.0, hold WNS 2.8 TNS 0.0
   class                                                         count    worst
   retire_warp[*]                                                    5    -84.1
   u_crossbar.gen_slice[*].copy[*]$_DFFE_PP_/D                     102    -72.5
   u_launch.compact_enable$_SDFFE_PNNP_/D                            1    -64.0
   u_crossbar.beat_moved[*]$_DFFE_PP_/D                              4    -60.7
   u_crossbar.beat_target[*]$_SDFFE_PNNP_/D                         16    -57.3
   u_launch.hit_select$_SDFFE_PNNP_/D                                1    -54.1
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                      235    -51.9

The stage's own check still lists 85 pins over 227 ps, 41 of them banks'
write data (the worst lane 14's `wd_in[6]` at 508.1 ps) and four the phase
table's write mask: repair_design fixed each net on the first route's
parasitics, and the incremental routes after it laid some of them again on
other layers. These are not repaired again before detailed routing.

The launch and retire classes have one cause. Their ports' control registers
stand at the west side of the spine, beside the scheduler (mean x 107 um),
while the pins and data entries are at the east edge (launch entries at mean
x 346 um, retire output entries at 389 um): `retire_warp` runs from the
retire port's read pointer across the block to the east pins (128.8 and
112.5 ps in its last two stages), the launch read pointer reaches its 512
entry selects over about 300 ps of buffers, and `compact_enable` is decoded
from east-edge inputs at x 153 um. The crossbar's select copies are a
logic-depth path from the planner's node count (22 cells). None of these is
addressed in this run.

The global route was kept, since it is the nearest of the current flow, and
detailed routing was started from it to measure the first pass and the repair
passes on the current flow, although setup is not near met.

Detailed route
--------------

The flow's detailed route stage (commit 25aa118, 8 threads, pinned to nine
cores while a CI run took the other six for its first 75 minutes) finished
its first pass in 1 h 29 min with a peak of 37.3 GB:

::

   [INFO DRT-0199]   Number of violations = 86732.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    839      0   1061      0    491      0    512      0
   EOL                  0      0   1887      0   1849      0   1223      0    490      0    707      0    167
   Metal Spacing     2154      0   1988      0   1729      0    581      0   1516      0   5224      0    968
   Recheck             28      0   6569      0   4271      0   2316      0    994      0    993      0    311
   Short                0      2   6022    564   4531     46   2349    107   1047     48   2063    224    945
   eolKeepOut           0      0  10669      0   5862      0   6079      0   2620      0   4351      0    334

Route 13's first pass on the previous netlist left 99,122. M2 end-of-line
keep-outs (10,669) and M2 and M3 shorts (10,553) lead, as before, and M6
spacing (5,224) comes next. The wire is 2,815,005 um, of which 427,602 um on
M2 and 580,887 um on M3. The repair passes had not finished when the session
closed, so the stage was stopped and no routed database was saved.

The stage was run again later from the same global route (8 threads, pinned to
eight cores). The first pass repeated exactly, 86,732 markers, in 1 h 14 min
with a peak of 37.3 GB. The first repair pass read 72,673 markers at 40% after
45 min, so a repair pass takes about two hours on this machine. The stage was
stopped there, because the port and planner changes of route 22 met setup
after the tree on the same flow, which makes that route's database the one to
route.
