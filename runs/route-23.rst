Route 23: spine macros' pin strips past the macros' ends (placement 31, tree 19, global route)
==============================================================================================

Route 22's first global route left 17 congested gcells, eight of them at the
lane map's south-west corner just below the end of its pin strip, where the
placement reads 51% to 72% cell area against 14% to 29% inside the strip.
The strip's density limit, which keeps the macro's pin face clear (route
4), pushed its cells to its ends. Commit 164156d lets the strips of both
spine macros reach 10 um past the macros' ends (``spine_macro_strip_overhang``)
and raises the stage's repair limit from 8 to 20 congested gcells, since
route 22's repair with 17 ended in about 75 minutes. The RTL is that of
commit c8a7fa6, and every stage from the floorplan on ran again at 8
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 22 (placement 30, tree 18)
     - Route 23 (placement 31, tree 19)
   * - placed setup after repair (ideal clocks)
     - +0.1 ps, no failing endpoint
     - +0.1 ps, no failing endpoint
   * - tree after repair: setup SS; hold SS, FF
     - -15.6 ps, TNS -0.10 ns, 18 endpoints; +10.2 ps, +8.3 ps
     - -7.5 ps, TNS -0.06 ns, 13 endpoints; +12.0 ps, +3.1 ps
   * - tree: register skew, insertion, port flops (SS; FF)
     - 59.6 ps, 410.8 ps, -31.6 to +25.8 ps; 41.6 ps, -20.4 to +19.7 ps
     - 61.4 ps, 403.7 ps, -24.3 to +26.1 ps; 48.4 ps, -19.0 to +23.3 ps
   * - hold buffers at the tree
     - 2,278
     - 2,909
   * - global route: congested gcells, wirelength
     - 17 (20 tracks), 3,098,945 um
     - none, 3,019,698 um
   * - before repair, SS
     - -144.4 ps, TNS -36.8 ns, 1,299 endpoints
     - -18.1 ps, TNS -1.51 ns, 287 endpoints
   * - repair_design
     - 533 nets, 732 buffers
     - 137 nets, 193 buffers
   * - after repair_timing and repair_hold, SS
     - -47.0 ps, TNS -0.59 ns, 53 endpoints; hold +8.4 ps
     - -58.5 ps, TNS -0.51 ns, 28 endpoints; hold +18.3 ps
   * - after repair, FF
     - setup +69.8 ps, hold +10.0 ps
     - setup +132.0 ps, hold +5.8 ps
   * - pins over 227 ps after repair
     - 58, worst 704.5 ps
     - 35, worst 340.3 ps

The global route ends without overflow:

::

   Total         11393444       4730867           41.52%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 01:26:57

Setup repair before the hold repair ended at -0.7 ps on one endpoint (the
retire read pointer's copy). Hold repair then fixed 771 endpoints with 802
buffers, and the incremental route after it put the figure back to -58.5
ps over 28 endpoints, leaving three gcells one track over at the lane map's
north end (x 196 to 204 um, y 75 to 93 um). The hold repair and its route
are therefore the next thing to read on this database: the tree's FF hold
after repair was +3.1 ps (tree 18: +8.3 ps), with 2,909 hold buffers
against 2,278. Read back from the saved database (``make endpoint-classes``),
the figures equal the stage's own, and all but seven failing endpoints are
bank write data, whose wires the last incremental route laid again:

::

   classes slow: setup WNS -58.5 TNS -509.9, hold WNS 18.3 TNS 0.0
   class                                                     count    worst
   gen_lane[*].u_bank.u_sram.u_macro/wd_in[*]                   21    -58.5
   gate_clone_N/ENA                                              3     -1.8
   u_crossbar.beat_target[*]$_SDFFE_PNNP_/D                      2     -1.6
   u_crossbar.beat_moved[*]$_DFFE_PP_/D                          1     -1.4
   u_retire.read_pointer_copy$_SDFF_PNN_/D                       1     -0.7

This global route is the current flow's best starting point for detailed
routing: no overflow on the first route, three single-track gcells after
repair, and setup within 7% of the period. Detailed routing has not been
started from it.
