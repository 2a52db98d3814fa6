Scampi-LSC specification
========================

Scampi-LSC is the ray-state store and intra-warp lane compactor of a GPU
ray-tracing core. It holds 64 warps of 16 rays. After every traversal step the
rays of a warp are in mixed phases (node, leaf or done). The block classifies
them, packs node rays into the low lanes and leaf rays after them, sends done
rays to retirement as hit records, and issues the packed warp again, four lanes
per cycle. The GPU holds 128 copies, one per multiprocessor.

The block is one flat ASAP7 level, ``scampi_lsc``, with one clock ``clk`` at
1.125 GHz (888.8 ps), about 50,000 standard cells and 18 SRAM macros. Its
ports and their behaviour are given in the interface chapter. This chapter
gives the structure, the timing and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Note
   * - warps
     - 64
     - address of every bank
   * - ``LANES``
     - 16
     - 12 is the only other legal value
   * - destination groups per warp
     - 4
     - ``LANES/4``
   * - ray state
     - 256 bits
     - one bank word
   * - hit record
     - 128 bits
     - half of the ray state
   * - scan chains
     - 16
     - at most 1,000 flops each

``LANES`` must be a multiple of four because every destination group is four
lanes wide, and values of 13 to 15 would leave lanes that are never issued.
The RTL refuses any value other than 12 or 16 at elaboration.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``scampi_lsc``
     - top level, wiring only
   * - ``warp_scheduler``
     - per-warp state, live and outstanding masks, bank-port arbitration,
       choice of the next warp to compact, launch and retire control
   * - ``compaction_planner``
     - classification, segmented prefix, one-hot selects, next lane map
   * - ``ray_crossbar``
     - staging register in west and east halves, 16:1 selection for four
       slots, replicated select copies
   * - ``ray_bank``
     - one per lane: bank wrapper and write-data select
   * - ``compaction_buffer``
     - one-group compaction write buffer, in the spine
   * - ``issue_port``, ``return_port``, ``launch_port``, ``retire_port``
     - boundary registers, skid buffers, return buffer, retire queue,
       control register
   * - ``lane_map_store``, ``phase_table``
     - logic around the two small memories
   * - ``sram_64x256``, ``sram_128x64``, ``regfile_64x64``, ``clock_gate``,
       ``reset_sync``
     - wrappers

Size
----

The first synthesis of the full-size RTL (ASAP7, slow corner, LVT with SLVT
where needed) gave 86,554 cells, of which 19,923 were flops. That flop count
could not fit 16 scan chains of 1,000, so the sixteen per-lane write buffer
slots were replaced by one shared one-group buffer, the retire queue was cut
to one crossbar beat and the crossbar keeps a 5-bit position per staged lane
instead of queued one-hot selects. The second synthesis gave 78,685 cells, of
which 15,719 are flops. A retry register in the scheduler, which keeps a
refused warp's turn, brought that to 79,091 cells and 15,726 flops. The return
register's decoded warp and group added 20 flops and replaced the 64-way
selects from a binary warp number, which Yosys without ABC had built as long
gate chains, and the count fell to 73,137 cells. The first clock tree showed that the
gates' enables came too late for the gates' own clock advance and setup, so
every gate whose enable missed by less than 100 ps of margin now takes an
early enable from registers, and the launch register and the issue skid
became two-entry queues with their own pointers. That gave the frozen netlist
of 75,174 cells and 15,750 flops.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Netlist
     - Cells
     - Flops
     - Note
   * - first RTL, ``LANES`` = 16
     - 86,554
     - 19,923
     - 9,032 of the cells are synthesis buffers
   * - first RTL, ``LANES`` = 12
     - 71,156
     - 17,010
     - 14 macros
   * - after the flop cut, ``LANES`` = 16
     - 78,685
     - 15,719
     -
   * - scheduler retry, ``LANES`` = 16
     - 79,091
     - 15,726
     -
   * - decoded return warp, ``LANES`` = 16
     - 73,137
     - 15,746
     - first full layout pass
   * - early gate enables, ``LANES`` = 16
     - 75,174
     - 15,750
     - frozen RTL

The statement of work asks for about 50,000 cells, and both lane counts are
well above it. Twelve lanes would come nearer, but they leave the bank ports
no slack. A warp step of 12 lanes is issued in 3 cycles, which gives each bank
3 cycles for its read, its return write and a compaction write whenever a ray
moves into it. The workload that measures the throughput goal moves rays, so
its banks would be busy in every cycle and the return buffer would stall the
reads. At 16 lanes the same work takes 3 of 4 bank cycles. ``LANES`` therefore
stays at 16. The excess over the plan's estimate of 15,000 flops and 36,000
other cells lies mainly in the crossbar's 1,024 16:1 multiplexers and the six
sources of every bank's 256-bit write-data select.

The RTL is frozen at commit f16ae98, with the outline of the Floorplan
section. A later change to the RTL needs a reason from a report, a review
finding or a failing test, given in its commit.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 10 34

   * - Instance
     - Macro
     - Size (um)
     - Ports
     - Contents
   * - bank 0 to 15
     - fakeram7_64x256
     - 33.25 x 46.80
     - 1RW
     - state of lane ``l`` of every warp, address = warp
   * - lane map
     - fakeram7_128x64
     - 16.72 x 21.60
     - 1RW
     - 4-bit original thread of each lane, address = {warp, map select}
   * - phase table
     - fakeregfile_64x64
     - 8.36 x 28.00
     - 1R1W
     - per lane {reserved, valid, phase}, address = warp

The macros have a single typical Liberty view (0.218 ns clock to output,
0.05 ns setup and hold), so every timing figure that involves them is an
estimate, and their delays are derated by 10% in every corner. The kit ships
no usable simulation model for these macros. The project's own models in
``sim/`` read synchronously, return the old word on a read of the address
being written, and give an undefined word after a cycle without a read, so
that no logic can rely on a macro output holding.

The lane map keeps two maps per warp. Compaction reads the current one and
writes the permuted next one on the same single port, then flips the warp's
map select, so compactions start at most every second cycle. A freshly
launched warp has an identity map, held as one bit of per-warp state instead
of a write to the lane map.

Compaction pipeline
-------------------

The bound is 6 cycles from the edge that accepts a warp's last return beat to
the edge that transfers its first issue beat, with ``issue_ready`` high and no
other warp in the way. The pipeline uses 5 and keeps one cycle for a station
that placed timing may call for.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - E0
     - last return beat captured in the return register (south)
   * - E1
     - its four states written to their banks and its phases to the phase
       table; phase table and lane map read for the warp, with the beat's own
       four nibbles bypassed
   * - E2
     - classification and the first half of the prefix registered; every bank
       read at the warp's address
   * - E3
     - read data captured in the staging register; the prefix result loaded
       into the select copies on the same edge
   * - E4
     - crossbar output for group 0 captured in the issue register, and
       written to its new lanes' banks
   * - E5
     - first beat transferred at the north pins

The planner has two stages because classification, the bypass, a 16-lane
prefix and the decode do not fit in one cycle behind the phase table's 240 ps
clock to output. The select copies load with the staging register, so both
belong to one warp for all of its groups (review finding R1). Each one-hot
select drives 256 multiplexer bits, so it is held in one copy per 64-bit slice
and no select net has more than about 70 loads.

Bank ports
----------

Every bank has one port. Each cycle it serves at most one access, granted in
the order: compaction read (all banks at once), compaction write, return
write, launch write. The conditions are these.

- The staging register and the select copies hold while their warp still has
  groups to issue or done rays to queue.
- An all-bank read is granted only when staging will load on the next edge:
  the issue path can take the current warp's last group, and the retire queue
  has room for every done ray still in staging. A read is never issued and
  then dropped.
- No read is granted while the compaction write buffer is occupied or the
  return buffer is full. The buffer holds one group in the spine, and lane
  ``l`` takes slot ``l`` mod 4 of it as one source of its write-data select.
- A warp is complete, and may be read, only when every return slot and launch
  write of that warp has been stored in its bank.

The grants for the four writes are computed without the read, and each bank's
256-bit write-data select follows them directly. The read, which depends on
the planner and the issue credits, gates only the bank's enable and address.
The return register asks for its banks with the beat's raw lane bits. Its
warp's outstanding lanes are looked up in the same cycle, from a decoded copy
of the warp and group captured with the beat, and gate only the enables. A
slot that fails the lookup keeps its bank for that cycle but is not written,
which can delay a launch write by one cycle. A launch packet likewise asks for
its bank before the resident check, which gates only the enable. A packet held
for a resident warp therefore takes its bank only in cycles when no other
write wants it.

At 16 lanes a warp step needs 16 bank reads (one cycle of every bank), at most
16 compaction writes and 16 return writes, which is 48 of the 64 bank cycles
in the four cycles that its issue takes. The all-bank read blocks every write
for a cycle, so a one-group compaction write buffer and a two-beat return
buffer absorb it.

The issue port holds three entries (the output register and a two-entry
skid). The all-bank read is granted two edges before staging loads, and the
warp in staging must be able to push its last two groups in that time without
looking at ``issue_ready``. The retire queue holds one crossbar beat of up to
four records, followed by the output register and a one-record skid.

Clocks, modes and reset
-----------------------

There is one clock, ``clk``, entering on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Mode
     - Period
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - 888.8 ps
     - 0, 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 1, 1
     - scan shift

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets.

``rst_n`` enters a two-stage ``reset_sync`` with asynchronous assertion and
synchronous release, and is then distributed through one more register stage
that is replicated by region. Only control registers are reset, and all of
them synchronously, because ASAP7 scan flops have no asynchronous reset. The
four handshake registers (``ret_ready``, ``launch_ready``, ``issue_valid`` and
``retire_valid``) are cleared from the synchronizer output, one stage ahead of
the distributed reset, so they are low on the first edge at which any other
register is in reset (review finding R7). Gated registers that are reset have
their clock gate forced on during reset. The exact edges and the minimum
length are given in the interface chapter. In ``test_mode`` the synchronizer
is bypassed.

Full scan uses SDFH flops in 16 chains of at most 1,000 flops, stitched by
location after placement. The two synchronizer flops have an asynchronous
clear and no scan twin, so the current netlist gives chains of 982 and 983
flops. Clock gates are ASAP7 ICG cells behind
``clock_gate``, with the test enable on ``scan_en``. The staging register, the
buffers and the per-warp state are gated.

Port timing
-----------

Every output comes from a register and every input goes to a register, with
no path from an input port to an output port. ``issue_ready`` and
``retire_ready`` drive the enables of their port's output registers through
clock gates, because a registered ready would decide one edge too late and
either duplicate or drop a beat. Every other ready is registered before use.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Edge
     - Budget
     - Reason
   * - ``issue_*``
     - north
     - 360 ps
     - the traversal and intersection units are adjacent
   * - ``ret_*``
     - south
     - 400 ps
     -
   * - ``launch_*``, ``retire_*``
     - east
     - 480 ps
     - the multiprocessor logic is farther away
   * - ``clk``, ``rst_n``, scan
     - west
     - 50% of the period
     -

A ready takes the budget of its interface's data in the other direction. Input
minimum delays are 0 ps.

Floorplan
---------

The outline is a 2:1 rectangle with the long sides north and south, sized so
that the synthesized cells with scan and the macros fill 46% of the core. The
utilization is low because the crossbar is wire-bound.

The macros take 25,492.8 um2 (sixteen banks of 1,556.1 um2, the lane map of
361.2 um2 and the phase table of 234.1 um2). The frozen netlist with scan
flops, taps and endcaps has 12,319.0 um2 of cells, so the core must hold
37,811.8 um2 at 46%, which is 82,199.6 um2. With a 2:1 die and a 2.16 um
core margin the core height ``h`` solves ``h (2h + 4.32) = 82,199.6`` on the
row and site grid, which gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 412.02 x 206.01 um (84,880 um2)
   * - core
     - 407.70 x 201.69 um (747 rows)
   * - utilization of the core
     - 45.98%

``make outline`` derives these figures from the netlist. The first full
layout pass was built on the earlier 413.64 x 206.82 um die of the netlist
before the gate enables changed.

Across the width, each wing holds three bank columns of 33.25 um, each with a
16 um pin channel, which is 3 x 49.25 = 147.75 um. The spine runs from about
149.9 to 263.7 um.

- West wing: lanes 0 to 7 in columns of 3, 3 and 2 banks from the west edge
  inwards, all in MY so that their pins face the spine. From the edge
  inwards and north to south the columns hold lanes {6, 3, 7}, {2, 1, 5} and
  {0, 4}.
- East wing: lanes 8 to 15, mirrored, in R0, with columns {13, 8, 12},
  {9, 10, 14} and {11, 15} from the edge inwards.
- Lane ``l`` takes slot ``l`` mod 4 of the return and compaction buses, so the
  two lanes of a slot share a column and its pin channel where possible, and
  slot 0, whose pins are westmost, takes the west wing's inner column.
- The two-bank columns stand against the south edge, which leaves room for
  the keep-out above the west one.
- Spine: issue register and skid at the north end, crossbar and its two
  staging halves in the middle, select copies at the centre, then planner,
  scheduler, phase table and lane map, and the return register and buffer at
  the south end.
- Keep-out: 30 x 20 um on the north edge, centred one third of the die width
  from the west edge (x 122.88 to 152.88 um), for the core's thermal sensor
  and process monitor. It has a hard placement blockage, routing blockages on
  M1 to M7 and no pins. The M9 supply straps pass over it.

Issue pins lie on the north edge east of the keep-out, in slot order from west
to east, which keeps the issue bus out of the west wing. Return pins lie on the
south edge in the same slot order. Launch and retire pins are on the east edge,
and clock, reset and scan on the west edge. Pins use M5 and M7 on the north
and south edges and M4 and M6 on the east and west.

Signals are routed on M1 to M7. A bank blocks M1 to M4, so over a bank only M6
carries horizontal wires. The write-data selects of a wing therefore stand at
its spine side, and each bank needs only its own 256-bit write bus across the
wing (review finding R5). The cut through the innermost west column then
carries the read and write data of the six outer banks and their control,
about 3,100 wires. At the planned 195 um core height that is 3,046 M6 tracks
over the full height (0.064 um pitch) and 2,112 M4 tracks above the two-bank
column (0.048 um pitch over 101.4 um), which is 60% of the 5,158 tracks before
the power grid takes its share. The measured track use per cut waits for the
first global route.

Power grid
----------

The grid uses M1 rails, M8 and M9 straps, and via stacks from each rail to the
M9 straps above it and from the M9 straps to the banks' M4 supply pins.
Supplies stay on M8 and M9 so that M1 to M7 are left to signals. The block is
fed over its M9 straps, which are its supply pins and run the full core
height in VDD and VSS pairs. The M8 straps are 0.08 um wide, lie between
rails and tie the M9 straps together every 21.6 um. They cannot be wider,
because a wider M8 strap covers a rail of the other net and blocks its stack.

The static drop is held to 3% of 0.7 V (21 mV) per rail at the typical
corner, with 4 mW for each bank and 1.5 mW for each small macro. Because the
rails are only fed through the stacks, the strap pitch is set by the M1 rail
and the stack. The values below are the sign-off extraction's.

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
   * - M1 rail, 0.018 um at 1.27 ohm per square
     - 70 ohm per um
   * - stack from M1 to M9, two cuts at each level (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 per cut)
     - 49 ohm

A rail fed by stacks at both ends of a span ``P`` and drawing ``j`` per um drops
``j * 70 * P * P / 8`` along the rail and ``j * 49 * P`` in a stack. The first
sign-off run (route 1) drew 146 mW in the cells, which averages 1.4 uA per um
of VDD rail. In 20 by 10 um tiles the spine reaches 3.5 uA per um, and the
rows of port buffers along the south edge about 12 uA per um, where that run
dropped 45 mV over a 17.7 um span. At 12 uA per um, a pitch of 8.2 um gives
7.1 mV along the rail and 4.8 mV in the stacks, which is 12 mV, and leaves the
rest of the 21 mV to hot spots and to the straps. The wings therefore have six
pairs for every bank column pitch (49.25 / 6 = 8.2 um), with one pair down the
middle of each pin channel, and the spine has an even pitch of no more than
that between the innermost channels (8.0 um). Every rail segment reaches a
stack at both of its ends. The memories' grid keeps a halo of 2.0 um inside
the rows' cut of 2.16 um, so that the rail on the edge of a row beside a bank
keeps its stacks. Each stack is two cuts wide (0.17 um), which costs about
four tracks on each of M3, M5 and M7 at every strap.

The grid is judged before routing with the flow's own drop analysis on the
placed database (``make grid-drop``), with the cells at a uniform toggle rate
that gives about the workload's power. Sign-off then measures the drop with
the workload's own activity on the routed database.

Threshold voltage
-----------------

LVT is the default threshold. SLVT is used only where timing needs it, on at
most 28% of the cells.
