Placement 7: return beats checked at the pins
=============================================

The flow of placement 6, unchanged, on the RTL of commit e114e92 (79,811
synthesized cells, 15,726 flops). The launch packet now asks for its bank
before the resident check, which gates only the enable, and a return beat is
checked against its warp's outstanding lanes as it arrives, so that the return
register holds qualified slots. ``placement-7-report.txt`` beside this record
is an excerpt of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - -250.6
     - -136.1
     - weighted congestion 1.2766
   * - repair
     - -151.3
     - -4.1
     -
   * - detailed placement
     - -152.8
     - -4.4
     - 496 failing endpoints, hold +19.6 ps ideal

::

   -152.8  ret_warp[0]                            u_return.register_slots[3]$_DFFE_PP_/D
    -27.5  u_return.register_warp[0]$_DFF_P_/QN   u_lane_map.u_sram.u_macro/ce_in
    -25.8  u_launch.head_warp[1]$_DFF_P_/QN       u_scheduler.gen_warp[42].live_lanes[4]$_SDFFE_PN0P_/D

Inside the block the worst path is now -27.5 ps, and the bank write paths are
no longer the worst. The new arrival lookup misses by 152.8 ps from the
return pins. After the 400 ps input budget, ret_warp took 236 ps of buffering
to reach 1,024 multiplexer inputs (64 warps of 16 lanes), then the 64-way
select and the group select and bypass in series (355 ps). The fix selects
each warp's group slice by ret_group in parallel, so that ret_warp selects
among 256 bits, and compares the bypass's warp and group beside the lookup
(placement 8).

Placed cells are 92,427, with 15,207.8 um2 of cell area, 6.9% SLVT and 49.1%
placed utilization.
