Placement 10: return slots looked up behind the register
========================================================

The flow of placement 8, unchanged, on the RTL of commit 3cb80ae (73,137
synthesized cells, 15,746 flops). The return register asks for its banks with
the beat's raw lanes, and its qualified slots gate only the bank enables, as
in placement 6. The warp and group are kept decoded in the register, so the
outstanding row is selected by a two-input AND and a balanced OR tree. The
launch packet's resident check gates only the enable, as since placement 7.
``placement-10-report.txt`` beside this record is an excerpt of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Note
   * - global placement
     - -198.6
     - -188.2
     - weighted congestion 1.3000
   * - repair
     - -44.9
     - -12.5
     -
   * - detailed placement
     - -41.5
     - -10.8
     - 755 failing endpoints, hold +19.6 ps ideal

::

   -41.5  u_crossbar.gen_slice[0].copy[52]$_DFF_P_/QN   gen_lane[3].u_bank.u_sram.u_macro/wd_in[150]
   -41.2  u_crossbar.gen_slice[0].copy[6]$_DFF_P_/QN    gen_lane[12].u_bank.u_sram.u_macro/wd_in[151]

Placed timing is within 5% of the period (-44.4 ps), the trial target. The
return and launch lookups no longer appear among the worst paths. What is
left is the compaction write, from the crossbar's select copies through the
16-way crossbar and the bank's write select into an outer bank. Half of its
margin is lost on the last wire: a BUFx12 in the spine drives 54 fF over
about 120 um into ``wd_in`` (203 ps, 460 ps slew), which repair did not split.
That wire is for the tree and route stages to buffer. The smaller netlist
also gave 7,700 fewer synthesized cells, because the decoded lookups replace
the chains of OA gates that Yosys had built for the 64-way selects.

Placed cells are 86,239, with 14,711.1 um2 of cell area, 6.3% SLVT and 48.5%
placed utilization.
