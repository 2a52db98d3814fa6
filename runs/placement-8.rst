Placement 8: group selected ahead of the warp
=============================================

The flow of placement 7, unchanged, on the RTL of commit 198b2ad (80,064
synthesized cells). The arrival lookup now takes each warp's group slice by
``ret_group`` and then selects the warp. ``placement-8-report.txt`` beside
this record is an excerpt of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - -439.0
     - -117.3
     - weighted congestion 1.2842
   * - repair
     - -180.3
     - -0.7
     -
   * - detailed placement
     - -178.9
     - -0.7
     - 4 failing endpoints, hold +20.0 ps ideal

::

   -178.9  ret_group[0]                                   u_return.register_slots[2]$_DFFE_PP_/D
     0.3   u_crossbar.gen_slice[0].copy[22]$_DFF_P_/QN    gen_lane[13].u_bank.u_sram.u_macro/wd_in[41]

Every path inside the block now meets timing, and only the four qualified
slot registers fail, from the return pins. The change moved the load instead
of removing it: ``ret_group`` now sat at the leaves of the select and fed
1,024 inputs through six buffers (224 ps), and Yosys without ABC built both
selects as chains of OA211 and OR3 gates rather than trees. The fix predecodes
warp and group into 8, 8 and 4 lines of about 64 loads each and selects the
slots through a balanced AND-OR of 256 terms (placement 9).

Placed cells are 92,578, with 15,261.4 um2 of cell area, 5.5% SLVT and 49.2%
placed utilization.
