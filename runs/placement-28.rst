Placement 28: repeaters by wire length in placement's repair
============================================================

Route 19 left the bank write data as the leading class, with one BUFx24
driving lane 10's `wd_in[62]` over a 46.6 fF wire at the global route (on
route 16's database). On route 19's database (`make net-spans`,
scripts/net_spans.tcl) the nets that reach the banks' `wd_in` pins span 97.2 um
on average (half perimeter of their pins) and 273.6 um at most; 282 of the
4,096 span more than 150 um and 164 more than 200 um.

Placement 28 repeats placement 27 (flow of commit bdfdbd4, 8 threads) with
one change in the repair stage, in a copy of the flow: `repair_design
-max_wire_length 200`.

::

   [INFO RSZ-0037] Found 13 long wires.
   [INFO RSZ-0038] Inserted 653 buffers in 62 nets.

   placement 28: setup WNS -69.8 ps, TNS -12724.3 ps, failing endpoints 535, cells 96,001
   placement 27: setup WNS -69.8 ps, TNS -12.7 ns,    failing endpoints 536, cells 95,998

Placement's repair finds only 13 wires over 200 um: with placement's
estimate the bank writes' last stages are short enough, and their length
appears only when the global route lays them. The setting changes nothing at
placement and is not taken. A wire-length repair would have to act on the
global route's wires (the global route stage's repair_design), or the write
data would need the station before the wing that the bus plan places.
