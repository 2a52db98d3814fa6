Placement 6: bank write select without the read grant
=====================================================

The flow of placement 5, unchanged, on the RTL of commit 7b3f129 (78,069
synthesized cells, 15,726 flops). In placement 5 every worst path ran from the
return register's warp number through the 64-entry outstanding lookup, and
from the read grant, into the 256-bit write-data select of each bank. The
select now follows the write grants alone. The read gates only the enable and
the address, and the return register asked for its banks with its raw lanes,
its lookup gating only the enable. ``placement-6-report.txt`` beside this
record is an excerpt of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - -217.8
     - -319.7
     - weighted congestion 1.2906
   * - repair
     - -44.0
     - -11.3
     -
   * - detailed placement
     - -45.9
     - -12.6
     - 1,003 failing endpoints, hold +17.8 ps ideal

::

   -45.9  u_launch.head_warp[0]$_DFF_P_/QN     gen_lane[8].u_bank.u_sram.u_macro/wd_in[98]
   -36.0  u_return.register_warp[0]$_DFF_P_/QN  gen_lane[7].u_bank.u_sram.u_macro/we_in

Placed cells are 91,537, with 15,358.8 um2 of cell area, 5.6% SLVT and 49.3%
placed utilization. The run gained 94 ps and a thirtieth of the failing
endpoints. What is left is two lookups of one bit per warp. The launch head's
warp selects its resident bit (240 ps) ahead of the launch select, and the
return register's warp selects its outstanding lanes ahead of the bank
enables. Both lookups moved in the next commit: the resident bit gates only
the enable, and the return beat is checked as it arrives (placement 7).
