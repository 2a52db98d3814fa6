Placement 15: the fairness fix on the grid of placement 14
===========================================================

The flow of placement 14 on the RTL of commit 1b4c896, whose scheduler keeps
its round robin on one pointer, with the grid of six strap pairs per bank
column pitch. It is the first placement on that RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 14
     - Placement 15
   * - setup WNS, ideal clocks (ps)
     - -37.7
     - -141.2
   * - setup TNS (ns)
     - -8.8
     - -100.0
   * - failing endpoints
     - 617
     - 3,241
   * - cells
     - 89,572
     - 88,923
   * - placed utilization
     - 49.2%
     - 49.4%

::

   -141.2  retire_ready  u_retire.out_record[119]$_DFFE_PP_/D
     ...
   wire57241  place57320/Y (BUFx12f_ASAP7_75t_SL)   72.4 ps
              place54860/Y (BUFx12f_ASAP7_75t_SL)   87.4 ps

The scheduler change is a few gates, yet the placement moved enough to cost
100 ps. The retire output register's 140-way hold select leads the list,
with two wire segments of 72 and 87 ps between the ``retire_ready`` pin and
the register. Behind it, by class: the return register's warp to the
scheduler's completion flags (-117 ps, 64 endpoints) and the crossbar's beat
group to the bank writes (-109 ps, 1,312 endpoints).

The clock tree on this placement stopped in the tree stage (ODB-0440): one of
the 1,589 stand-ins for the gates was left without a net by the tree builder,
and reconnecting its gate failed. The tree stage now connects such a gate to
the leaf net of the nearest stand-in and warns (FLW-33). The run went no
further, because placement 16 was better on every count.
