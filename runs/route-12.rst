Route 12: the netlist without the AO/OA masters, through the global route
=========================================================================

Placement 23, tree 14 and route 12 take the netlist of route 11, with the
sixteen masters left out of synthesis and repair, through the flow's stages
at 8 threads with the floorplan of route 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 21, tree 13, route 9
     - Placement 23, tree 14, route 12
   * - placed setup WNS, ideal clocks (ps)
     - -3.7
     - -57.4
   * - placed setup TNS (ns)
     - -0.007
     - -6.45
   * - failing endpoints, placed
     - 4
     - 350
   * - cells placed, utilization
     - 88,232, 48.8%
     - 94,952, 49.9%
   * - setup WNS after the tree and repair, SS (ps)
     - -58.8
     - -97.0
   * - setup TNS after the tree (ns)
     - -2.77
     - -125.0
   * - failing endpoints after the tree
     - 146
     - 3,511
   * - hold after the tree, SS and FF (ps)
     - +14.6, +8.1
     - +10.1, +8.2
   * - hold buffers
     - 3,508
     - 1,957
   * - register skew SS, FF (ps)
     - 60.3, 38.3
     - 63.4, 44.9
   * - mean insertion SS (ps)
     - 416.7
     - 420.5
   * - port flops from the register mean, SS (ps)
     - -27.7 to +18.1
     - -25.2 to +26.6
   * - overflowed gcells after the global route
     - 1
     - 0
   * - setup at the global route before repair, SS (ps)
     - -217.5, TNS -96.6 ns
     - -68.6, TNS -35.0 ns
   * - setup at the global route after repair, SS (ps)
     - -146.7, TNS -11.9 ns, 666 endpoints
     - -9.8, TNS -0.34 ns, 110 endpoints
   * - hold at the global route after repair, SS and FF (ps)
     - +18.4, -1.7
     - -4.6, -6.0 (one endpoint)
   * - cells after the global route's repair
     - 94,644
     - 101,703

After the tree the worst paths run from the launch and retire ports' read
pointers (one flop each) to the bank write data and the retire outputs. The
repair clones buffers of their fan-out trees and places the clones beside
their loads, so that a wire of about 120 ps runs from the driver to each
clone, and 25 clone inputs end over the 320 ps slew limit:

::

   15   17.8   69.2  180.8  899.2 ^ clone62753/Y (BUFx4_ASAP7_75t_L)
   ...
   -110.9   slack (VIOLATED)   u_launch.read_pointer -> gen_lane[14].u_bank.u_sram.u_macro/wd_in[63]

The global route removes most of it. The stage routed without overflow
(final congestion report: 46.1% of M2, 55.6% of M4, no overflow on any layer)
and its repair with the route's parasitics left 110 endpoints within 10 ps,
where route 9 left 666 within 147 ps. The stage took 73.4 minutes. The
global route thus meets the condition for detailed routing, which followed
(route 13).
