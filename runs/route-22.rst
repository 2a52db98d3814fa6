Route 22: port control beside the east pins and a shallower first-beat decode (placement 30, tree 18, global route)
===================================================================================================================

Route 20's repaired global route was read by start and end point
(`find_timing_paths` over every failing endpoint at SS, folded by name):

::

   u_retire.read_pointer -> retire_warp[*]                              5   -84.1
   u_planner.plan_node_count[*] -> u_crossbar.gen_slice[*].copy[*]     96   -72.5
   launch_lane[*] -> u_launch.compact_enable                            1   -64.0
   u_planner.plan_node_count[*] -> u_crossbar.beat_moved[*]             4   -60.7
   u_planner.plan_node_count[*] -> u_crossbar.beat_target[*]           16   -57.3
   launch_lane[*] -> u_launch.hit_select                                1   -54.1
   u_launch.read_pointer -> gen_lane[*].u_bank.u_sram.u_macro/wd_in   189   -51.9

Three causes stand behind most of them. The retire port's read pointer and
the launch port's read pointer are each one flop that both the scheduler's
side (west of the spine) and the port's entries (east edge) read, and global
placement put them beside the scheduler, so each select crossed the block
twice. The launch port decoded a configuration write from east-edge inputs
into registers that stand beside their readers, 260 um from the pins. The
planner decoded the selects of the first beat from full lane positions, whose
slowest part is the done rays' offset behind every issue beat.

Commit c8a7fa6 gives the retire output mux, `retire_valid` and the launch head
data their own copies of the pointers and full flags, registers the
configuration write at the pins and writes control register 0 one cycle
later (inside the interface's four-cycle rule), and decodes the first beat's
selects without the done rays' offset, which a done ray needs only when the
warp carries no other ray. A Yosys equivalence proof of the planner against
the previous RTL holds and fails once the carried-ray condition is left out.
The bench, coverage and mutants pass as before, and seven hand mutants of
the new lines each fail the bench's random run.

Placement, the tree and the global route ran again at 8 threads on this RTL
(flow of commit c8a7fa6, whose routing stages are those of route 20):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 20 (placement 29, tree 17)
     - Route 22 (placement 30, tree 18)
   * - synthesized cells, flops
     - 83,121, 15,780
     - 83,046, 15,787
   * - placed setup after repair (ideal clocks)
     - -52.2 ps, TNS -0.32 ns, 49 endpoints
     - +0.1 ps, no failing endpoint
   * - tree before repair, SS
     - -577.0 ps, TNS -182.7 ns, 3,671 endpoints
     - -143.8 ps, TNS -76.2 ns, 2,620 endpoints
   * - tree after repair: setup SS; hold SS, FF
     - -71.1 ps, TNS -72.1 ns, 2,209 endpoints; +11.1 ps, +8.7 ps
     - -15.6 ps, TNS -0.10 ns, 18 endpoints; +10.2 ps, +8.3 ps
   * - tree: register skew, insertion, port flops (SS; FF)
     - 63.4 ps, 412.4 ps, -30.2 to +24.1 ps; 40.4 ps, -18.8 to +18.6 ps
     - 59.6 ps, 410.8 ps, -31.6 to +25.8 ps; 41.6 ps, -20.4 to +19.7 ps
   * - global route: congested gcells, overflow, wirelength
     - 2 gcells, 2 tracks, 3,101,945 um
     - 17 gcells, 20 tracks, 3,098,945 um
   * - before repair, SS
     - -248.0 ps, TNS -126.9 ns, 3,750 endpoints
     - -144.4 ps, TNS -36.8 ns, 1,299 endpoints
   * - repair_design
     - 276 nets, 376 buffers
     - 533 nets, 732 buffers
   * - after repair_timing and repair_hold, SS
     - -84.1 ps, TNS -8.69 ns, 471 endpoints; hold +11.6 ps
     - -47.0 ps, TNS -0.59 ns, 53 endpoints; hold +8.4 ps
   * - after repair, FF
     - setup +34.5 ps, hold +2.8 ps
     - setup +69.8 ps, hold +10.0 ps
   * - pins over 227 ps after repair
     - 85, worst 508.1 ps
     - 58, worst 704.5 ps (lane 3's ``wd_in[205]``)

The tree's clock report meets every target at both corners. The first
global route left 17 congested gcells, more than the stage's limit of 8, so
the stage stopped without repair (FLW-0041):

::

   Total         11393727       4821865           42.32%             4 /  3 / 20
   [ERROR FLW-0041] global route leaves 17 congested gcells; saved without repair

Eight of them lie at the lane map's south-west corner (x 185 to 188 um, y 42
to 51 um), four at the phase table's corners, three at lane 11's bank top
corner and one at the lane map's east edge, each one to three tracks over.
The cell area just below the lane map's pin strip reads 51% to 72% against
14% to 29% inside the strip, whose density limit pushes cells to its ends.
Route 23 extends the strips past the macros' ends.

To judge the RTL at the global route, the stage was run again with the
limit raised to 20 (the tree and the first route repeated exactly). Its
repair ended in about 75 minutes. Read back from the saved database
(``make endpoint-classes``), the figures equal the stage's own:

::

   classes slow: setup WNS -47.0 TNS -581.5, hold WNS 8.4 TNS 0.0
   class                                                     count    worst
   u_scheduler.gen_warp[*].is_complete$_SDFFE_PPNP_/D           23    -47.0
   u_retire.space$_SDFF_PNN_/D                                   1    -31.7
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                   16    -31.5
   u_launch.config_pending$_SDFF_PNN_/D                          1    -30.4
   u_retire.read_pointer$_SDFF_PNN_/D                            1    -29.4
   u_retire.full[*]$_SDFF_PNN_/D                                 2    -23.9

The classes of route 20 are gone: `retire_warp`, the select copies (one
endpoint at -2.5 ps), `compact_enable` and the launch pointer's bank write
data. What is left are the return register's warp to the scheduler's
completion flags, the east inputs to the launch and retire control flops
(`retire_ready` and `launch_valid` into flops placed beside the scheduler),
and 16 bank write data pins. The global route's incremental routes leave 58
pins over the 227 ps limit, most of them bank write data, which the ECO
stage's repair_design is to take. Detailed routing was not started from
this database, since the route still overflows.
