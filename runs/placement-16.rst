Placement 16: four strap pairs per column pitch
===============================================

Placement 15 with four M9 strap pairs per bank column pitch (12.4 um in the
wings and 11.6 um across the spine), to win back the routing capacity that
the grid of placement 14 took at its stack columns (route 3). This database
is the start of clock trees 6 to 9 and of route 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 15 (six pairs)
     - Placement 16 (four pairs)
   * - setup WNS, ideal clocks (ps)
     - -141.2
     - -76.7
   * - setup TNS (ns)
     - -100.0
     - -30.3
   * - failing endpoints
     - 3,241
     - 1,364
   * - cells
     - 88,923
     - 88,247
   * - placed utilization
     - 49.4%
     - 49.3%

The drop analysis (``make grid-drop``, uniform toggle rate 0.15, 181 mW)
reads 34.2 mV on VDD and 34.9 mV on VSS at worst, 4.88% and 4.99%, against
3.25% for the six pairs of placement 14. The average drop is 1.6 mV. Of
96,451 VDD pins, 220 are over 21 mV, and of VSS pins 372, nearly all in the
south half of the spine (x 160 to 200 um, y 10 to 30 um), where the return
register and buffer sit:

::

   VDD 34.2 mV  place46453  M1  183.681  18.630
   VSS 34.9 mV  u_crossbar.gen_west[7].u_cg_stage.u_icg  M1  167.292  42.660

At the rail and stack resistances of the specification's power grid section,
34 mV over the 11.6 um span means about 20 uA per um of rail in those rows
at the uniform toggle rate, against 12 uA per um that route 1's sign-off run
gave the hottest rows. This estimate is not a sign-off figure. Sign-off has
not measured this grid.
