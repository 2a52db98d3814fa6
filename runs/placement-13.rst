Placement 13: write-data selects held beside their wings
=========================================================

Placement 12 found every bank's write-data select in the middle of the spine.
This run (commit bf8fc83, whose grid has the wings' 12.3 um strap pitch
across the spine too) placed the design once, then moved each side's
selects into a 21.8 um strip beside its innermost bank column (x = 136.3 to
158.1 um in the west, 254.0 to 275.8 um in the east), kept each cell's
height, held them fixed and placed the rest again. A fence region was tried
first and stopped the placer:

::

   [INFO GPL-0019] Utilization:                   -44.168 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

because the placer counts the banks that touch the fence's edge as fixed area
inside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 12
     - Placement 13
   * - setup WNS, ideal clocks (ps)
     - -36.6
     - -64.5
   * - setup TNS (ns)
     - -6.2
     - -8.8
   * - failing endpoints
     - 471
     - 769
   * - cells
     - 89,593
     - 98,397
   * - buffers
     - 22,078
     - 30,879
   * - densest 20 um bin
     - 59%, 14.4 pins per um2
     - 95%, 24.4 pins per um2

The selects took their heights from the first pass, which crowded them into
the middle third of each strip. The second pass then pulled the crossbar's
logic towards them, emptied the centre of the spine (10 to 30%) and packed
the strips' bins to 83 to 95% with 20 to 24 pins per um2. The worst path now
runs from a west staging register through three repeaters to the crossbar
multiplexer, four more to the strip and into bank 1, 440 ps of the 888.8 ps
in wire. The change was taken out. Selects beside their wings need their
sources (the crossbar output, return buffer and launch data) placed with
them, which this flow does not do, so they stay where the placer puts them.
