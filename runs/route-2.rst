Route 2: larger global-route reductions, stopped
================================================

Global routing of clock tree 4 (placement 11, RTL of commit f16ae98) with
the reductions raised to 0.5 on M2, 0.4 on M3, 0.2 on M4 and M6, 0.15 on M5
and 0.1 on M7, in the order of route 1's markers per millimetre of wire
(117 on M2, 49 on M3, 24 on M6, 22 on M4). The aim was fewer markers at pin
access in detailed routing.

The router did not converge. Its congestion reports list 4,319 congested
gcells after five extra iterations and 2,611 after ten, against 180 and 30 in
route 1, mostly horizontal gcells carrying bank read data along the wings:

::

   violation type: Horizontal congestion
   	comment: capacity:23 usage:24 overflow:1

After 15 extra iterations the router dropped the clock root's non-default
rule and began a second round, and the run was stopped after about 70
minutes. The reductions went back to those of route 1. The markers of route 1
lie mostly beside the supply grid's via stacks, so the grid, not a uniform
reduction, is the next thing to change.
