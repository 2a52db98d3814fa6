Clock tree 4: frozen RTL, gates as leaves
=========================================

The tree and repair of clock tree 3 on placement 11, that is on the frozen
RTL of commit f16ae98 with its early gate enables and on the frozen outline
(stages of commit 59eb95d). The gates were cloned to 1,580 (1,474 clones),
83 free-running flops sit behind 19 buffers, and the scan reorder moved
12,434 scan inputs.

.. list-table::
   :header-rows: 1

   * - Corner, pins
     - Tree 3 mean (ps)
     - Tree 3 skew (ps)
     - Tree 4 mean (ps)
     - Tree 4 skew (ps)
   * - slow, registers
     - 398.9
     - 136.5
     - 413.1
     - 92.4
   * - slow, memories
     - 397.4
     - 102.5
     - 410.4
     - 92.8
   * - fast, registers
     - 257.2
     - 101.7
     - 259.8
     - 64.4
   * - fast, memories
     - 262.1
     - 68.0
     - 263.3
     - 58.6

.. list-table::
   :header-rows: 1

   * - After repair
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
     - Failing setup, hold
     - Hold buffers
     - Cells
   * - tree 3
     - -239.5
     - +9.3
     - -30.2
     - +7.0
     - 4,456, 0
     - 7,832
     - 96,043
   * - tree 4
     - -227.9
     - +9.2
     - -68.0
     - +9.1
     - 4,717, 0
     - 3,436
     - 94,392

Failing gate enables fell from 744 of 1,593 to 163 of 1,580. Every one that
is left is driven by a port handshake, grouped here by the startpoint of its
worst path:

::

   -227.9   33 gates  retire_ready
   -226.2   65 gates  launch_valid
   -107.4   46 gates  ret_valid
    -17.9    7 gates  u_planner.load_valid
    -11.9   12 gates  issue_ready

A port's budget (480 ps of the 888.8 ps period for launch and retire, 400 for
return) leaves a gate about 350 ps, less its 48 ps of enable setup and the
gate's lead on its flops. The worst path runs from ``retire_ready`` through
two buffers on a long spine wire into a retire output gate clocked 130 ps
before the register mean. The next endpoints are bank write inputs
(-133.5 ps from the crossbar's select copies). Hold is met at both corners.

These figures gave the reason for the change after the freeze in commit
that follows this record: the launch queue, the return register and the
retire output register, skid and free register take enables without the
port handshake. Its bench, coverage and mutant runs pass; its tree was not
built in this session. Not checked: the tree was not routed.
