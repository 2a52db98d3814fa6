Clock trees 6 to 8: leaf buffers loaded by the gates
=====================================================

Clock tree 6 is the tree of clock tree 5 on placement 16. It came out with
114 ps of register skew at SS and six port flops beyond 44.4 ps of the mean,
and its repair ended at -174.3 ps. The worst bank write shows why:

::

   24   71.5  124.8  115.6  391.0 ^ clkbuf_leaf_53_clk/Y (BUFx8_ASAP7_75t_L)
   15   13.0   47.6   63.6  454.7 ^ gate_clone_444/GCLK (ICGx4_ASAP7_75t_L)
                48.0    2.2  456.8 ^ u_crossbar.beat_group[0]$_DFF_P_/CLK
   ...
    7   24.2   47.2   51.1 1181.4 ^ clkbuf_leaf_71_clk/Y (BUFx8_ASAP7_75t_L)
    1   25.5   49.1   53.0 1234.4 ^ memory_clock_buffer_13/Y (BUFx8_ASAP7_75t_L)

The launching leaf buffer drives 24 gate clones with 71.5 fF at a 125 ps
slew and takes 116 ps, while the memory's leaf with seven loads takes 51 ps,
so the write loses 84 ps to skew alone. The tree is built with a flop
(DFFHQNx1, 0.46 fF at its clock pin) standing in for each gate and clock
buffer, and the tree builder sizes its leaves for that load, but the gate's
clock pin is 2.13 fF. A cluster of 24 stand-ins is therefore about 51 fF of
pins instead of 11 fF. Smaller clusters give the leaf buffers the load that
they were sized for.

.. list-table::
   :header-rows: 1

   * - Tree
     - 6
     - 7
     - 8
   * - cluster size, diameter (um)
     - 24, 40
     - 8, 40
     - 12, 30
   * - leaf buffers
     - 81
     - 185
     - 164
   * - register mean and skew at SS (ps)
     - 403.6, 113.9
     - 388.1, 97.1
     - 392.1, 92.0
   * - register skew at FF (ps)
     - 72.1
     - 59.3
     - 52.6
   * - port flops from the mean at SS (ps)
     - -79.3 to +27.9, 6 beyond 44.4
     - -38.3 to +26.9
     - -30.6 to +22.7
   * - setup WNS after repair, SS (ps)
     - -174.3
     - -137.5
     - -129.1
   * - setup TNS after repair, SS (ns)
     - -349.5
     - -224.8
     - -214.6
   * - hold after repair, SS and FF (ps)
     - +11.0, +9.9
     - +10.7, +9.4
     - +10.3, +9.6
   * - hold buffers
     - 5,224
     - 4,345
     - 4,065

Tree 8 is the flow's setting from now on. Register skew at SS still misses
its 88.9 ps target by 3.1 ps. The earliest registers are the live lanes of
warp 46 under one gate clone, about 20 ps ahead of the next group. Every port
flop is within the limit at both corners.

The hold buffers do not serve the ports' neighbours alone. Of tree 6's 5,224,
2,732 drive further hold buffers, 796 end at the return port's registers and
257 at the scheduler. The return inputs have a minimum delay of 0 from the
mean clock, so a return register clocked after the mean needs the difference
and the hold margin in buffers, and the chains are those. Clocking the
return register a little ahead of the mean would remove most of them, since
its inputs have 461 ps of setup budget. That was not tried.

The setup repair after the tree still works on the worst path only. Trees 6
to 8 therefore differ mainly in the tree. Clock tree 9 repairs with a TNS
target.
