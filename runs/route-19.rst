Route 19: a buffer for each split gate's enable (tree 16 and its global route)
==============================================================================

Route 17's worst class was the staging gates' enables: the tree's gate
cloning hung every clone of a lane's staging gate on the load strobe's
repair chain, eight stages long. In route 19 each split gate and its clones
take their enable through one BUFx4f of their own at the clones' centre
(flow/gate_clones.tcl, commit 19dbf67), so that the chain drives one pin
per original gate. The tree stage gave 104 buffers for the 104 gates it
split into 2,121 clones.

Placement 27 was kept (its stage does not change), and the tree, its repair
and the global route ran at 8 threads with the flow of commit 19dbf67. The
tree stage's figures match tree 15 closely: setup -63.8 ps, TNS -22.8 ns,
1,084 endpoints (tree 15: -63.8 ps, -22.9 ns, 1,104), hold +10.2 ps SS and
+7.7 ps FF after 2,370 hold buffers. The clock report (scripts/clock_report.tcl
on the tree's database) reads register skew 59.5 ps at SS and 53.1 ps at FF,
mean insertion 403.1 ps at SS and 264.4 ps at FF, and port flops from -21.3
to +35.4 ps at SS and -18.7 to +31.7 ps at FF of the mean: every clock target
met, as on tree 15, since the buffers sit on the enables only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 17 (tree 15)
     - Route 19 (tree 16)
   * - overflow, congested gcells, wirelength
     - 6 tracks in 6 gcells, 3,123,360 um
     - 4 tracks (M2 2, M3 1, M5 1) in 1 gcell at x 185 um, y 43 um, 3,149,365 um (routing 56 min 53 s)
   * - setup at SS before repair
     - -250.0 ps, TNS -91.9 ns, 2,950 endpoints
     - -180.1 ps, TNS -57.4 ns, 2,135 endpoints
   * - setup at FF before repair
     - -15.1 ps
     - +39.1 ps
   * - hold SS, FF before repair
     - -23.4, -21.1 ps
     - -1.8, -7.8 ps
   * - after repair_design
     - -187.8 ps, 2,658 endpoints, 453 buffers
     - -164.3 ps, 1,804 endpoints, 510 buffers
   * - after repair_timing and repair_hold, SS
     - -89.5 ps, TNS -18.8 ns, 669 endpoints (hold repair not finished)
     - -157.4 ps, TNS -36.6 ns, 1,384 endpoints; hold +10.2 ps
   * - after repair, FF
     - not read
     - setup -36.1 ps (TNS -0.07 ns), hold +3.9 ps

Before repair the change is better on every timing figure, and the
congestion report keeps one gcell of six, by lane 8's bank write data on the
spine's west side; the wirelength grew by 0.8%. After repair it is worse: repair_timing worked for 30
minutes on lane 8's bank write data (`wd_in[41]`), where it ended at
-157.2 ps, while route 17's repair had brought the bank writes below
-89.5 ps. The repair does not converge on the same classes from run to run,
and the bank writes are now the class that decides.

Classes on the saved database (`make endpoint-classes`; reading the saved
guides back gives -157.4 ps, TNS -38.1 ns, 1,447 endpoints at SS and hold
-11.8 ps SS, -12.9 ps FF, a little worse than the stage's own figures from
its incremental route):

::

   class                                                         count    worst
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                      969   -157.4
   u_launch.compact_enable$_SDFFE_PNNP_/D                            1   -127.5
   u_launch.hit_select$_SDFFE_PNNP_/D                                1   -127.1
   u_crossbar.gen_slice[*].copy[*]$_DFFE_PP_/D                      97   -100.4
   u_phase_table.bypass_phase[*]$_DFFE_PP_/D                         8    -66.7
   u_crossbar.beat_moved[*]$_DFFE_PP_/D                              4    -66.6
   gate_clone_N/ENA                                                176    -61.7
   gen_lane[*].u_bank.u_sram.u_macro/ce_in                           3    -61.3
   u_scheduler.gen_warp[*].u_cg_warp.u_icg/ENA                      25    -59.6
   retire_hit[*]                                                    82    -35.9

The gate enables went from -250.0 ps before repair (route 17) to -61.7 ps
after it; the bank write data leads with 969 of the 1,447 endpoints. On
route 16's database the worst of them is one BUFx24 that drives lane 10's
`wd_in[62]` over a single wire of 46.6 fF: 193.1 ps of wire and a slew of
435.5 ps at the pin, against the memory's 227 ps limit. The compaction
write still reaches the bank over one unrepeated wire from the spine, the
class that the bus plan measured at 447.0 um against 115 um.

The stage's database was kept as the flow's global route of commit 19dbf67
(the next stage, detailed routing, starts from it), but timing is not near
enough to start detailed routing. The bank write data comes next: repeaters
by wire length on those nets before routing (repair_design's
`-max_wire_length`, not used by the flow so far), or the station before the
wing that the bus plan puts at each wing's spine side.
