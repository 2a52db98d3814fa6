Placement 11: early gate enables on the frozen outline
======================================================

The flow of placement 10 on the RTL of commit f16ae98 (75,174 synthesized
cells, 15,750 flops), whose clock gates take early enables from registers,
on the outline that this netlist gives at 46%: a die of 412.02 x 206.01 um
(commit 59eb95d). ``placement-11-report.txt`` beside this record is an
excerpt of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - not recorded
     - not recorded
     - weighted congestion 1.3279
   * - repair
     - -43.9
     - not recorded
     -
   * - detailed placement
     - -45.4
     - -8.8
     - 764 failing endpoints, hold +19.7 ps ideal

::

   -45.4  u_launch.read_pointer$_SDFF_PN0_/QN              gen_lane[12].u_bank.u_sram.u_macro/wd_in[98]
   -41.5  u_crossbar.beat_group[1]$_DFF_P_/QN              gen_lane[3].u_bank.u_sram.u_macro/wd_in[114]
   -39.8  u_crossbar.gen_slice[0].copy[57]$_DFFE_PP_/QN    gen_lane[3].u_bank.u_sram.u_macro/wd_in[106]

Placed timing stays within about 5% of the period. The launch queue's read
pointer now selects the launch data ahead of the bank write selects and
heads the list by 4 ps, and the compaction write into the outer banks
follows as before. No gate enable is among the worst paths with ideal
clocks, which was the aim of the change; its effect after the tree is in
clock tree 4.

Placed cells are 89,004 (86,239 in placement 10), with 15,086.1 um2 of cell
area, 8.3% SLVT and 49.3% placed utilization of the smaller core.
