Route 17: global route of route 16 with repair, stopped before detailed routing
===============================================================================

Route 17 takes the stages of route 16 (placement 27 and tree 15, flow of
commit a8136a0 on the RTL of commit d0e36c1) and runs the flow's global route
stage at 8 threads with the repair limit raised from five congested gcells to
eight (commit af1a69e). The limit is read by the global route stage alone,
so the tree's databases were kept: their stamps were written again over the
same files instead of building them a second time.

The route repeats route 16 exactly: 3,123,360 um, the same six gcells
overflowed by one track each (two on M2, two on M5, one each on M6 and M7),
49 min 40 s of routing. The repair then ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Setup at FF
     - Hold SS, FF
   * - global route, before repair
     - -250.0 ps, TNS -91.9 ns, 2,950 endpoints
     - -15.1 ps
     - -23.4 ps, -21.1 ps (84 endpoints)
   * - after repair_design (406 slew violations, 453 buffers)
     - -187.8 ps, TNS -74.4 ns, 2,658 endpoints
     - not read
     - not read
   * - after repair_timing (1,026 resized, 61 buffers in, 62 out, 21 clones)
     - -89.5 ps, TNS -18.8 ns, 669 endpoints
     - not read
     - 384 endpoints to repair

Route 12, on the netlist before the first-pass changes, went from -68.6 ps
(TNS -35.0 ns) to -9.8 ps (TNS -0.34 ns) through the same steps. At -89.5 ps
over 669 endpoints the route is not near enough to start detailed routing,
so the stage was stopped during hold repair and saved no database.

Classes
-------

`make endpoint-classes` (scripts/endpoint_classes.tcl) groups the failing
endpoints by name with the route's own parasitics. On route 16's saved
database, which is route 17's before repair (same slacks to the picosecond),
against route 14's repaired database:

::

   route 16 (= route 17 before repair)                        count    worst
   gate_clone_N/ENA                                             121   -250.0
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                  1055   -184.6
   gen_lane[*].u_bank.u_sram.u_macro/addr_in[*]                  26   -175.4
   gen_lane[*].u_bank.u_sram.u_macro/ce_in                        8   -123.9
   gen_lane[*].u_bank.u_sram.u_macro/we_in                       10   -120.0
   u_planner.plan_done_count[*]$_DFF_P_/D                        12   -112.7
   u_crossbar.gen_slice[*].copy[*]$_DFFE_PP_/D                  146    -97.4
   retire_hit[*]                                                128    -95.2
   u_scheduler.gen_return_row[*].row[*]$_SDFF_PNN_/D            119    -91.2
   u_scheduler.gen_warp[*].live_lanes[*]$_SDFFE_PNNP_/D        1004    -48.6

   route 14 (route 12 repeated), after repair                 count    worst
   retire_hit[*]                                                 94     -9.8
   u_crossbar.beat_moved[*]$_DFFE_PP_/D                           1     -7.7
   u_crossbar.beat_target[*]$_SDFFE_PNNP_/D                       6     -4.3
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                     5     -2.4

The worst class is the staging registers' clock gates. The crossbar's load
strobe (`u_planner.load_valid`) enables sixteen staging gates, one per lane,
and also selects hundreds of status and beat bits. Placement's repair buffered
it as one chain, and the tree's gate cloning (104 of 107 gates split into
2,121 clones) hung every clone of a lane's gate on the chain stage that fed
the gate. The worst of them at the route:

::

   u_planner.load_valid$_SDFF_PN0_/QN (SDFHx4)      fanout 8         502.3
   _074434_/Y (INVx5)                               fanout 15        560.5
   place58694/Y (BUFx8)                             fanout 19        621.8
   load_slew62239/Y (BUFx24)                        fanout 20        692.8
   load_slew62233/Y (BUFx24)   input slew 235.6     fanout 52        836.3
   wire62232/Y (BUFx24)        input slew 170.6     fanout 28        957.8
   load_slew62231/Y (BUFx24)   input slew 158.4     fanout 38       1074.9
   wire62230/Y (BUFx24)        input slew 123.9     fanout 25       1171.5
   wire62229/Y (BUFx24)        input slew 166.4     fanout 36       1291.8
   gate_clone_451/ENA (ICGx4)  input slew 239.8                     1371.4
   gate clock 315.6 ps (registers' mean about 433 ps), setup 71.1 ps: slack -250.0

Eight stages, each driving 20 to 52 pins over 30 to 75 um, and each wire
laid mostly on M2 and M3. With placement's estimate on the tree's database,
the worst gate enable at the end of the same chain read -57.8 ps. The gate's clock comes about 115 ps before its registers', as a
gate sits above its leaves, and the slow slew at its enable costs it 71 ps
of setup.

Layers
------

`make guide-layers` (scripts/guide_layers.tcl) sums the guides by layer
(um, one gcell side per guide box):

.. list-table::
   :header-rows: 1

   * - Layer
     - Route 14, all nets
     - Route 16, all nets
     - Route 14, nets over 12 pins
     - Route 16, nets over 12 pins
   * - M2
     - 719,519
     - 814,869
     - 169,715
     - 193,002
   * - M3
     - 702,516
     - 786,247
     - 133,928
     - 164,452
   * - M4
     - 618,787
     - 649,251
     - 26,704
     - 14,180
   * - M5
     - 398,802
     - 467,460
     - 14,347
     - 9,673
   * - M6
     - 594,244
     - 505,656
     - 22,778
     - 8,806
   * - M7
     - 235,173
     - 202,000
     - 15,555
     - 9,312

On the current flow the route lays 13% more on M2 and 12% more on M3, 15%
less on M6 and 14% less on M7, and the nets of more than 12 pins use M4 to
M7 about half as much, while M6 and M7 stay at 43% and 20% of their
capacity. Route 14's database is after repair and route 16's before, which
moves a few thousand nets of some 108,000. The first pass of route 15 judged
the stacks on the tracks by router markers only; what moves the route off the
upper layers is not yet shown.

What follows
------------

Three changes, each judged at the global route against route 17:

- routes 18a and 18b, global route only, from tree 15: M2 and M3 reduced by
  a further 0.1 (0.4 and 0.3) to move long nets up, and timing-critical
  nets (10%) given precedence in the router;
- route 19, from placement 27: each split gate's enable reaches the gate and
  its clones through a buffer of its own at their centre, so that the chain
  drives one pin per lane instead of a lane's eleven clones.
