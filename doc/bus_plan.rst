Bus plan
========

Scampi-LSC moves most of its data on wide buses between the sixteen banks in
the two wings and the logic in the spine. Every bank reads 256 bits into the
staging register and is written with 256 bits from its own write-data select,
which stands at the spine side of its wing. The crossbar, the issue register,
the compaction buffer and the return register and buffer sit in the spine. The
launch and retire ports are on the east edge, so their buses cross the east
wing. This section lists every bus of 64 bits or more, gives its planned length
and the track budget of the wings, and describes how both are measured on a
routed database.

Buses
-----

Planned lengths are for the farthest bit, from the anchors in the next
section, rounded up to 5 um. A sum gives the segments on either side of a
station or of the write-data select.

.. list-table::
   :header-rows: 1
   :widths: 14 9 17 17 15 10 18

   * - Bus
     - Bits
     - From
     - To
     - Stations
     - Layer pair
     - Planned length (um)
   * - bank read data
     - 16 x 256
     - bank ``rd_out`` pins
     - staging register
     - none
     - M6/M7
     - 245
   * - bank write data
     - 16 x 256
     - write-data select
     - bank ``wd_in`` pins
     - none
     - M6/M7
     - 115
   * - crossbar halves
     - 2 x 2,048
     - staging register and select copies (256)
     - slot multiplexers
     - none
     - M4/M5
     - 60
   * - planner to crossbar
     - 144
     - planner
     - position and thread registers
     - none
     - M4/M5
     - 60
   * - issue
     - 1,040
     - slot multiplexers
     - north pins
     - issue register, two-entry skid when stalled
     - M4/M5
     - 150 + 15
   * - compaction write
     - 1,024
     - slot multiplexers
     - bank ``wd_in`` pins of four lanes per slot
     - compaction buffer, or none on the direct write
     - M4/M5
     - 145 + 115
   * - return
     - 1,024
     - south pins
     - return register
     - none
     - M4/M5
     - 15
   * - return write
     - 3 x 1,024
     - return register and buffer
     - bank ``wd_in`` pins of four lanes per slot
     - two-entry return buffer, or none from the register
     - M4/M5
     - 240 + 115
   * - launch
     - 256
     - east pins
     - bank ``wd_in`` pins of all lanes
     - two-entry launch queue
     - M6/M7
     - 10 + 350 + 115
   * - retire
     - 512 to 128
     - slot multiplexers
     - east pins
     - retire queue, two output entries
     - M6/M7
     - 60 + 310 + 10
   * - phase table
     - 64
     - phase table read port
     - planner
     - none
     - M4/M5
     - 60
   * - lane map
     - 64
     - lane map read port
     - planner
     - none
     - M4/M5
     - 60

The layer pair is the one that carries the long run. Over a bank only M6 is
free for horizontal wires, so the bank buses use M6/M7 across the banks and
M4/M5 in the pin channels and above the two-bank columns. The issue and return
pins are on M5 and M7, and the launch and retire pins on M4 and M6. The phase
table carries 32 read bits and 48 write and mask bits that are not constant,
and it is listed because its ports are 64 bits wide.

Review finding R9 allows up to 250 um for the write buses. The bank write data
stays well inside it. The return and launch writes to the northern banks of the
outer columns (lanes 6 and 13) exceed it already in this plan, because their
registers stand at the south end of the spine and at the east edge. Their
routed paths are the ones to compare against that figure and against the
failing return and launch bank-write timing.

Anchors
-------

The anchors come from the floorplan in ``flow/macros.tcl`` and
``flow/pins.tcl`` and from the spine order in the specification. A length is
the Manhattan distance between anchors.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Anchor
     - x (um)
     - y (um)
   * - bank pin edge, west columns from the edge
     - 35.4, 84.9, 134.1
     -
   * - bank pin edge, east columns from the edge
     - 376.5, 327.2, 278.0
     -
   * - bank rows, south to north (bottom edge)
     -
     - 2.2, 79.9, 157.7
   * - ``rd_out`` pins of a bank
     -
     - bottom + 0.0 to 12.3
   * - ``wd_in`` pins of a bank
     -
     - bottom + 19.5 to 31.8
   * - spine, and write-data selects at its edges
     - 150.1 to 262.0
     -
   * - crossbar, slot multiplexers and retire queue (spine centre)
     - 206.9
     - 103.4
   * - staging halves, centres
     - 178.5 west, 235.3 east
     - 103.4
   * - issue register, north end
     - its pin
     - 195
   * - return register and buffer, south end
     - its pin
     - 10
   * - issue and return pins, slot ``k``
     - 157.2 + 26.6 ``k`` to 183.8 + 26.6 ``k``
     - 206.8 and 0
   * - launch pins and register, east edge, row gap of the south half
     - 412.0
     - 49.5 to 79.4
   * - retire pins and output entries, east edge, row gap of the north half
     - 412.0
     - 127.2 to 155.0
   * - lane map and phase table, either side of the spine's centre line
     - 187.1 to 203.8 and 223.1 to 231.5
     - 49.7 to 71.3 and 49.7 to 77.7

The farthest bank read is from a south-row bank of an outer column, 143.1 um
across and 101.2 um up to the middle of the spine. The bank write runs straight
across the wing from the spine edge to the outer column, 114.7 um. Lane 6
(slot 2) is the farthest write, 177.2 to 189.5 um above the return register and
on the far side of the spine from its slot's pins. The launch queue must
cross 261.9 um of east wing and spine to reach the west selects.

Track budget
------------

Horizontal wires use M4 (0.048 um pitch) and M6 (0.064 um pitch). The die
height of 206.01 um gives 4,292 M4 and 3,219 M6 tracks. A bank is 46.8 um high
and blocks 975 M4 tracks. The keep-out blocks 20 um on both layers (417 M4 and
313 M6 tracks) on the west spine edge cut only. Each bank needs 512 data wires
and 8 address and enable wires, which is 520 at every cut between the bank and
the spine.

.. list-table:: Planned use per cut, west wing
   :header-rows: 1
   :widths: 28 12 14 14 16 16

   * - Cut
     - Banks cut
     - M4 free
     - M6 free
     - Banks outside
     - Use
   * - outer column, centre
     - 3
     - 1,367
     - 3,219
     - 0
     - scan and reset only
   * - outer channel, centre
     - 0
     - 4,292
     - 3,219
     - 3
     - 1,560 of 7,511 (21%)
   * - middle column, centre
     - 3
     - 1,367
     - 3,219
     - 3
     - 1,560 of 4,586 (34%)
   * - middle channel, centre
     - 0
     - 4,292
     - 3,219
     - 6
     - 3,120 of 7,511 (42%)
   * - inner column, centre
     - 2
     - 2,342
     - 3,219
     - 6
     - 3,120 of 5,561 (56%)
   * - spine edge
     - 0
     - 3,875
     - 2,906
     - 8
     - 4,160 of 6,781 (61%)

Every west cut also carries about 36 clock, reset and scan wires from the west
edge. The east wing is the mirror image without the keep-out, so its spine edge
has 7,511 tracks. Every east cut also carries the 256-bit launch write and the
139-bit retire record to the edge, about 400 more wires. The tightest cut is
the west inner column, as in review finding R5. The power grid takes its share
of these tracks through the via stacks on M5 and M6, which the measurement
counts separately.

Measurement
-----------

``scripts/bus_plan.tcl`` measures the buses and cuts on a routed database. It
is run as ``make bus-plan``, which reads ``$(BUILD)/6_final.odb`` unless
``ROUTED_ODB`` names another database. It prints the tables and writes
``reports/bus_plan_segments.csv`` and ``reports/bus_plan_cuts.csv`` in the
build folder.

Each bus is split into segments, and each segment is given by a source and a
sink in netlist terms (bank pins, register names, ports or bus net names).
Synthesis flattened the design, so the names follow the RTL hierarchy. The
crossbar's output, ``beat_ray``, is driven through buffers in the synthesis
netlist, and the placement's ``remove_buffers`` keeps each buffer's input
net, so that name is gone from the layout: its bits are the gates that drive
those buffers in the synthesis netlist (``SYNTH_NETLIST``, by default
``1_synth.v`` of the build folder), whose names the layout keeps. A bit
is one source pin. From it the script follows the nets through buffers and
inverters to the sinks. For the segments that end at the bank pins it also
passes through the gates of the write-data select, at most six deep. Loads
that reach no sink, such as the scan input of the next flop, are left out.
Stations are the registers named for each bus, counted in the netlist.

The figures per segment are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Meaning
   * - bits
     - source pins that reach at least one sink
   * - min, mean, max
     - routed wire of a bit from its source to its sinks, over the bits
   * - path max
     - longest routed path from a source pin to one of its sinks
   * - reach max
     - Manhattan distance between pin centres, summed through the repeaters
   * - layers
     - share of the routed wire on each layer

On a database with detailed routing the wires are decoded from the routed
shapes and cut where another wire or via lands on them. The wire of a bit is
the union of its shortest paths to its sinks. On a database with only a global
route the lengths come from the route guides, centre to centre of the end
gcells of every guide, for whole nets, and no path is given. The script says
which of the two it used. The bus plan is checked against detailed routing
only.

The cuts are vertical lines through each wing at the centre of every bank
column and pin channel and at the spine edge. A track is lost when a wire on
it would come within the layer spacing of a bank obstruction, the keep-out or
a power-grid shape where the cut crosses them. The used count is the number of
horizontal signal segments on the layer that cross the line, or of guides
whose end gcell centres lie on either side of it. The percentage is used over
available tracks.

The script stops with an error when the database or the synthesis netlist
cannot be read, when a bus segment or station matches nothing in the netlist,
or when the database has neither routed wires nor guides. ``make
bus-plan-cases`` runs ``tests/cases/bus_plan/run.sh``, in which a bus name
that the netlist does not have, the placed database, a missing database and a
missing synthesis netlist must each fail with their own message.

Measured lengths and track use
------------------------------

The tables are generated from the CSV files that ``make bus-plan`` writes.
They come from route 28, pass 7 of the detailed route on the current netlist
and floorplan, which still has 3,926 router markers, so the lengths are those
of a route that is not clean. Every cut through both wings uses at most
66.1% of its available M4 and M6 tracks (M4 at the east spine edge), so the
wings carry their horizontal buses, as review finding R5 required. The
lengths are farther from the plan. The bank write data runs up to 466.7 um
of wire against the 115 um planned (the west outer column), which shows that
placement does not keep the write-data selects at each wing's spine side.
The compaction writes reach the banks over up to 541 um of path from the
crossbar and 474 um from the compaction buffer, the return writes over 477
um from the register and 468 um from the buffer, and the launch queue over
750 um. The retire bus ends in the two output entries, which the read
pointer selects at the east pins. On route 27's ECO route (3,837 markers)
the cuts used at most 64.6% and the bank write data ran up to 423.8 um; on
route 14's first pass (99,122 markers) the cuts used at most 67.3% and the
bank write data ran up to 447.0 um; on route 1 (previous netlist, one repair
pass) the cuts used at most 58.7%, the bank write data ran up to 441.6 um
and the launch register reached the banks over 763 um.

.. include:: bus_plan_measured.rst
