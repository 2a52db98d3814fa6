Placement 14: the grid with six strap pairs per bank column pitch
==================================================================

The flow of placement 12 (RTL of commit dd41325, write selects placed
freely) on the grid that the specification's power grid section derives: six
M9 strap pairs for every bank column pitch in the wings (8.2 um) and an even
8.0 um across the spine, with the memories' grid halo inside the rows' cut.
This database is the start of clock tree 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 12
     - Placement 14
   * - setup WNS, ideal clocks (ps)
     - -36.6
     - -37.7
   * - setup TNS (ns)
     - -6.2
     - -8.8
   * - failing endpoints
     - 471
     - 617
   * - cells
     - 89,593
     - 89,572
   * - placed utilization
     - 49.2%
     - 49.2%
   * - drop at uniform toggle rate 0.15, VDD and VSS
     - 3.3%, 3.9%
     - 3.25%, 3.24%

::

   -37.7  u_crossbar.gen_slice[0].copy[23]$_DFFE_PP_/QN    gen_lane[5].u_bank.u_sram.u_macro/wd_in[162]
   -36.0  retire_ready                                     u_retire.out_record[10]$_DFFE_PP_/D

The compaction write into a west bank and the retire output register's hold
multiplexer, which now takes ``retire_ready`` in its data path instead of its
clock gate, lead the list. Both are within 5% of the period before the tree.

The drop analysis (``make grid-drop``) with 185 mW in all reads 22.7 mV at
worst, 3.25% against the 3% limit. It is the flow's estimate with a uniform
toggle rate, which weights idle wide buses as heavily as busy ones, so it is
no sign-off figure. Most 20 x 10 um bins stay under 15 mV. The bins over
20 mV lie in the south half of the spine, at 20 to 50 um from the south edge,
where the return register, its buffer and the scheduler sit. The grid left
no rail without a stack and the east edge is fed, so the 29.5% of route 1
is gone. A finer pitch in the spine would take the last 3 mV and is not in
this run, because pdngen refused a spine pitch of 6.1 um (PDN-0179, a channel
between the spine macros that it could not repair).
