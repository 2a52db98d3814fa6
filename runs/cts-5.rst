Clock tree 5: the change after the freeze
==========================================

The tree and repair of clock tree 4 on placement 14, that is on the RTL of
commit dd41325, whose launch, return and retire gates take no port
handshake, and on the grid derived in the specification. The 106 gates were
cloned to 1,285 heads of at most 24 flops, 83 free-running flops sit behind
18 buffers, and the scan reorder moved 11,973 scan inputs.
``make clock-report`` now also measures the port flops and holds the tree to
the targets of the specification's clock tree section.

.. list-table::
   :header-rows: 1

   * - Corner, pins
     - Tree 4 mean (ps)
     - Tree 4 skew (ps)
     - Tree 5 mean (ps)
     - Tree 5 skew (ps)
   * - slow, registers
     - 413.1
     - 92.4
     - 399.9
     - 93.6
   * - slow, memories
     - 410.4
     - 92.8
     - 398.4
     - 94.9
   * - fast, registers
     - 259.8
     - 64.4
     - 252.2
     - 67.5
   * - slow, port flops from the register mean
     - -45.9 to +20.6
     - 
     - -44.1 to +34.3
     - 
   * - fast, port flops from the register mean
     - not measured
     - 
     - -26.0 to +26.3
     - 

Every port flop stands within 44.4 ps (5% of the period) of the mean at both
corners. Register skew at SS misses its 88.9 ps target by 4.7 ps, with the
issue output register latest, and insertion (399.9 ps) is within 450 ps.

.. list-table::
   :header-rows: 1

   * - After repair
     - Slow setup WNS (ps)
     - Slow setup TNS (ns)
     - Fast setup WNS (ps)
     - Hold WNS, SS and FF (ps)
     - Failing setup
     - Hold buffers
     - Cells
   * - tree 4
     - -227.9
     - -193.4
     - -68.0
     - +9.2, +9.1
     - 4,717
     - 3,436
     - 94,392
   * - tree 5
     - -111.5
     - -165.9
     - +43.0
     - +13.1, +4.4
     - 5,309
     - 7,003
     - 98,285

The port handshakes are off the gates: no gate enable leads the list, and the
worst failing gate enable is -32.5 ps. Failing endpoints at SS, by their
worst path:

::

   -111.5    139  u_retire.out_record     from retire_ready, through its 140-way hold select
    -84.2      1  u_lane_map ce_in
    -82.5  3,239  bank write inputs       from the crossbar's select copies
    -77.1  1,160  u_scheduler.gen_warp
    -74.6    491  u_scheduler.gen_return_row
    -70.4    212  u_crossbar.gen_slice    select copies
    -62.8     22  u_launch control
    -56.7     26  u_phase_table bypass
    -21.2      1  rst_n to the test-mode reset bypass, a bound of one period

The retire output register now holds by a multiplexer whose select is
``retire_ready``. Its 480 ps budget leaves 362 ps for a buffer tree to 140
selects, and the tree and repair gave it 375 ps, with the register clocked
66 ps before the mean under 5% OCV at SS. The setup repair after the tree
works on the worst path only (``cts_repair_tns`` 0) to keep the stage
short, so most of the 5,309 endpoints were not tried. They are left to the
ECO stage on extracted parasitics, which repairs with a TNS target.

The ``rst_n`` bound was written as one period from the port, but its
arrival counts from the mean register clock, 400 ps after the clock at the
port, plus its 444.4 ps budget, so no layout could meet it. The same path
failed route 1's sign-off by 25 ps. The bound is now two periods from that
edge, which leaves the clear one period from its arrival (constraints,
interfaces). This tree was built with the old bound.

Hold buffers doubled against tree 4 (7,003 against 3,436), and the fast
corner ends with 4.4 ps of hold margin against the 10 ps asked for. Not
checked: the reason for the extra hold buffers.
