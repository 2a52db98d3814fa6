Scampi-LSC specification
========================

Scampi-LSC is the ray-state store and intra-warp lane compactor of a GPU
ray-tracing core. It holds 64 warps of 16 rays. After every traversal step the
rays of a warp are in mixed phases (node, leaf or done). The block classifies
them, packs node rays into the low lanes and leaf rays after them, sends done
rays to retirement as hit records, and issues the packed warp again, four lanes
per cycle. The GPU holds 128 copies, one per multiprocessor.

The block is one flat ASAP7 level, ``scampi_lsc``, with one clock ``clk`` at
1.125 GHz (888.8 ps), 18 SRAM macros and 75,156 standard cells after
synthesis. Its ports and their behaviour are given in the interface chapter.
This chapter gives the structure, the timing and the floorplan.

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
       slots, replicated select copies, registered beat status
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

The planned size is that of the frozen netlist (RTL of commit f16ae98):
75,174 cells after flat synthesis, of which 18 are the memories, 15,750 are
flops and 106 are clock gates. This replaces the statement of work's estimate
of about 50,000 cells. Scan insertion, placement repair and the clock tree add
cells of their own and are not part of this count. The one RTL change after
the freeze (commit dd41325, which takes the port handshakes off the launch,
return and retire clock gates) gives 75,104 cells with the same flops and
clock gates.

The flow leaves seventeen AO and OA masters out of synthesis and repair,
because the router cannot reach their pins without conflicts between them
(``make pin-access``, routes 11 and 15). The RTL of commit d0e36c1 then
synthesizes to 83,121 cells with 15,780 flops and 107 clock gates, as the
AND-OR trees of the crossbar take two smaller cells where one of those
masters served. The copies of the launch and retire read pointers, the
retire full flags' copies, the registered configuration write and the
separate first-beat decode (Port timing, Compaction pipeline) give 83,046
cells with 15,787 flops and 107 clock gates.

The table below splits the netlist of commit 3aa8886 by unit. It was generated
by ``make size-table`` (``scripts/size_table.sh``), which repeats the flow's
synthesis with the units kept as modules and takes cell areas from the Liberty
files. Clock gates, memory wrappers and the reset synchronizer are counted in
the unit that contains them, and the memories are left out of cells and area.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Cell area (um2)
   * - ``ray_bank`` x16
     - 15,536
     - 0
     - 2,070
   * - ``ray_crossbar``
     - 19,936
     - 4,554
     - 3,187
   * - ``warp_scheduler``
     - 17,120
     - 2,325
     - 2,039
   * - ``compaction_planner``
     - 3,324
     - 168
     - 372
   * - ``compaction_buffer``
     - 2,085
     - 1,038
     - 350
   * - ``issue_port``
     - 8,887
     - 3,141
     - 1,384
   * - ``return_port``
     - 6,386
     - 3,140
     - 1,063
   * - ``launch_port``
     - 1,432
     - 542
     - 231
   * - ``retire_port``
     - 2,417
     - 831
     - 382
   * - ``lane_map_store``
     - 123
     - 1
     - 14
   * - ``phase_table``
     - 186
     - 15
     - 21
   * - ``scampi_lsc`` (top and reset synchronizer)
     - 25
     - 2
     - 2
   * - sum of the units
     - 77,457
     - 15,757
     - 11,115
   * - flat netlist
     - 75,086
     - 15,750
     - 10,919

The units add up to 3.2% more cells than the flat netlist, because flat
synthesis shares inverters and select terms across unit boundaries. Eight
units each register the synchronized reset, and flat synthesis merges the
eight flops into one.

Of the 75,086 standard cells of the flat netlist of commit 3aa8886, 17,614 are
multiplexer-like cells (AND-OR and OR-AND cells with at least two groups of
two or more inputs, such as AO22, AO221, OA22 and OA222). 6,733 are
inverters, and 6,338 of them sit on a flop's D or QN pin, because every flop
outside the reset synchronizer is a DFFHQNx1, whose only output is inverted.
Synthesis adds 7,608 buffers. The remaining 27,275 cells, beside the flops and
clock gates, are other logic.

The estimate allowed 15,000 flops and 36,000 other cells. The flops came
within 5% of it, and the other standard cells of the frozen netlist number
59,406. The difference lies in the wide selects and in the registers that
hold whole beats, with the counts of the table:

- The banks' write-data selects choose each of 4,096 bits (16 banks of 256)
  among six sources (the held and compaction slots, three return entries and
  the launch head). They take 15,536 cells, 12,688 of them multiplexer-like,
  and no flops.
- The crossbar selects 1,024 bits (four slots of 256), each from 16 staged
  lanes. Its 4,554 flops are mainly the 4,096-bit staging register and 256
  bits of select copies, and 8,352 of its other 15,382 cells are
  multiplexer-like.
- The scheduler keeps the live and outstanding masks of 64 warps by 16 lanes,
  which are 2,048 of its 2,325 flops, with their per-lane updates and the
  return lookup across all warps. It takes 17,120 cells and 64 of the clock
  gates.
- The issue port holds its output register and a two-entry skid of 1,040 bits
  each (3,141 flops, 8,887 cells). The retire port holds one beat of hit
  records, its output register and a one-record skid (831 flops, 2,417 cells).
- The return port holds the return register and the two-entry return buffer
  of 1,024-bit beats (3,140 flops, 6,386 cells), which are flops and their
  inverters almost entirely.

The inverters on flop pins and the synthesis buffers together make up 13,946
cells that add no function of their own.

The count changed with the RTL as follows.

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
     - one shared compaction buffer, one-beat retire queue, 5-bit crossbar
       positions
   * - scheduler retry, ``LANES`` = 16
     - 79,091
     - 15,726
     - a refused warp keeps its turn
   * - decoded return warp, ``LANES`` = 16
     - 73,137
     - 15,746
     - first full layout pass
   * - early gate enables, ``LANES`` = 16
     - 75,174
     - 15,750
     - frozen RTL

The flop cut was needed because 19,923 flops could not fit 16 scan chains of
1,000. The decoded return warp replaced 64-way selects from a binary warp
number, which synthesis had built as long gate chains. The early
gate enables take every clock gate enable that missed by less than 100 ps of
margin from registers, and turn the launch register and the issue skid into
two-entry queues.

Twelve lanes would come nearer to the estimate, but they leave the bank ports
no slack. A warp step of 12 lanes is issued in 3 cycles, which gives each bank
3 cycles for its read, its return write and a compaction write whenever a ray
moves into it, so a bank whose ray moves is busy in every cycle of the step.
At 16 lanes the same work takes 3 of 4 bank cycles. The 12-lane testbench
(``make bench-lanes12``) sustains 4000 rays per 1000 cycles, also with half of
the rays moving, without a cycle of ``ret_ready`` low. ``LANES`` stays at
16, which keeps a quarter of the bank cycles free.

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
the edge that transfers its first issue beat, with nothing else in the way,
as the interface defines it (Latency and throughput). The pipeline uses 5 and
keeps one cycle for a station that placed timing may call for.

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
       into the select copies and the status of group 0 registered on the
       same edge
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

The selects of the first beat are decoded apart from the lane positions that
the crossbar keeps for later beats. A done ray's position lies behind every
issue beat, and adding that offset is the slowest part of a position, but a
done ray can be in the first beat only when the warp carries no node or leaf
ray. The first-beat decode therefore uses the done ray's rank among the done
rays alone, gated by that condition.

The status of the current beat is registered beside the copies instead of
being decoded from them, because the 16-lane ORs and the group compare would
otherwise stand ahead of the banks' write-data selects. The status registers
load on exactly the edges on which the copies load, and hold while the copies
hold. On a load they are computed from the planner's selects, the group of its
first beat and its leaf mask. On a shift they are computed from the selects of
the next beat, the group behind the current one and the leaf mask in staging.
Each register therefore equals the value that the copies, the beat queue and
the leaf mask give for the current beat, from the first load on. Before that
load the copies are undefined too, and no beat is pushed while the beat count
is zero.

The target register also includes the condition that the current beat is an
issue beat, so that the beat count and the retire queue stay off the banks'
selects as well. That term is computed from the count and retire bit that the
beat queue takes on the same edge. These are the planner's count and first
retire bit on a load, and the count less one and the second retire bit on a
shift. Reset clears the beat count but not the copies or the retire queue, so
reset also clears the target register, and its clock gate is open during
reset. The target is therefore zero whenever the beat count is zero, including
after reset and before the first load. In the table, ``k`` is a slot, ``4g+k``
a bank and ``G`` the group of the current beat.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Register
     - Bits
     - Set when
   * - lanes
     - 4
     - slot ``k`` carries a ray
   * - leaf
     - 4
     - the ray in slot ``k`` is a leaf ray
   * - moved
     - 4
     - slot ``k`` carries a ray from a lane other than ``4G+k``
   * - target
     - ``LANES``
     - bank ``4g+k`` is the new lane of a moved ray in an issue beat (the
       beat count is not zero, the current beat is not a retire beat, ``g``
       equals ``G`` and the moved bit of slot ``k`` is set)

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
- A launch packet for a free slot that has waited 4 cycles at the head of the
  launch port stops the reads and goes ahead of the return writes on its bank
  while the return buffer is not full, until it is stored.

The scheduler chooses the warp of the next compaction by round robin over the
complete warps, counting upward from the warp that was read last. A warp
leaves the complete set when its attempt starts, and the planner requests its
read from the next cycle on. A refused request is held, and asked again in
every cycle until the read is granted, so the warp keeps its turn. The plan
registers load only in the first cycle of the request, because the phase
table and lane map outputs last one cycle. The candidate register loads in
every cycle, and during a request it counts from the requesting warp, so the
reads go round the warps in a single order and each other warp is compacted
at most once ahead of a complete warp. A complete warp therefore waits for at
most 63 other compactions.

A warp of three groups is read three cycles after the warp ahead of it. Its
request starts in the cycle after that warp's read, is refused once while
staging still holds three beats, and is granted in the next cycle, which
would otherwise be the lane map write of the warp ahead. A request that had
to start again after each refusal could start only after that write, so
three-group warps would be read four cycles apart, at three beats in four
cycles.

A launch packet for a free slot can lose its bank in every cycle to reads and
return writes that alternate on it, as when warps of one group traverse in
the low lanes. After it has waited 4 cycles at the head of the launch port,
no read is granted, and it goes ahead of the return writes on its bank while
the return buffer is not full. A full buffer keeps its banks, so the return
port's hold-off bound is unchanged. Without reads, compaction writes come in
at most 5 cycles: the held group and the last group of the warp that leaves
staging in the first of them, then the groups of the warp in staging, each
once. Two of those cycles at most write the packet's bank. A cycle with a
full buffer writes the first entry unless a compaction write takes one of
its banks, and the cycle after it then has a free entry. In a cycle with a
free entry the packet is stored unless a compaction write takes its bank.
So at most 8 cycles are lost after the packet's 4 cycles of waiting, and it
is stored within 13 cycles of reaching the head. A packet accepted behind
another reaches the head at most 12 cycles after its acceptance, and is
stored within 25.

The grants for the four writes are computed without the read, and each bank's
256-bit write-data select follows them directly. A bank's compaction request
is its target bit from the crossbar, qualified only by the issue port's
registered space for one beat (``space_one``), because the target already
contains the rest of the issue push. The read, which depends on the planner
and the issue credits, gates only the bank's enable and address.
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

The budget alone does not keep ``ret_ready`` high when the return stream runs
in step with the issue stream. Each return beat then meets the compaction
write of its own group, and the beat that meets the read waits two cycles, so
after the read both buffer entries hold beats while a new beat enters the
register. The return port therefore looks one cycle ahead. With both entries
full no read and no urgent launch write is granted, so in the next cycle an
entry's banks can be taken only by the held group, by the next crossbar beat
or, for the second entry, by the first entry. The crossbar gives the banks of
the next beat as a superset of its target (the whole group of the first beat
after a load, the group of the next queued beat on a shift, and the current
target while the queue holds). An entry whose banks none of these can take
is sure to be written and is marked as draining, so ``ret_ready`` stays high
and the register's beat may move into that entry in the next cycle. The first
entry is not marked when the beat that would refill it covers a bank of the
second entry, which it would then outrank in every cycle. No entry is marked
while a launch packet for a free slot is urgent or becomes urgent on the next
edge, because the packet needs a cycle in which an entry is empty, as the
launch bound above assumes.

The issue port holds three entries (the output register and a two-entry
skid). The all-bank read is granted two edges before staging loads, and the
warp in staging must be able to push its last two groups in that time without
looking at ``issue_ready``. The retire queue holds one crossbar beat of up to
four records, followed by two output entries that are loaded and presented in
turn.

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

Every pin's transition is held to 227 ps in both modes, the limit that the
memories' Liberty gives as its library default. The timer applies a library
default to output pins only, so the constraints set the limit on the design,
where it also tightens the standard cells' own 320 ps.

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

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in the shift
mode, so the paths that start at its transitions (to every scan input select
and every clock gate's test enable) are timed only in the flow, whose single
SDC leaves it free so that shift paths get hold repair. Those paths are a
multicycle of 6 for setup and 5 for hold. The reason is that the
statement of work defines only the functional mode and the 100 MHz shift
mode, so a test pattern changes ``scan_en`` only between cycles of the 10 ns
test clock, and the capture cycle runs on that clock too. At 6 cycles of
888.8 ps, less the 444.4 ps input budget, the flow leaves 4.89 ns, which is
less than the 5 ns that the 10 ns clock with its 50% input budget gives, so
the flow is not optimistic. The hold check stays at the launching edge.

Clock tree
----------

The tree is built from a BUFx12f root at the clock pin on the west edge with
BUFx4, BUFx8 and BUFx12f buffers, and its wires are estimated on M5. Its
leaves are the clock gates, not the flops. Before the tree is built each
gate is cloned once for every group of at most 24 of its flops within 30 um,
as an ICGx4 that drives its group with no buffer below it. A gate that is
split takes its enable, with all its clones, through a BUFx4f of its own at
their centre, so that an enable's source drives one pin per original gate
rather than every clone (the load strobe reaches 16 staging gates, not their
170 clones). Flops without a
gate sit behind a BUFx4 for each such group, and each memory clock pin behind
a BUFx8 of its own, so that the memories hang on the register tree rather
than on a tree of their own. While the tree is built, each of these heads
stands in it as a flop, so that the builder balances the heads and not the
flops below them. The builder sizes its leaf buffers for the stand-in's
clock pin (0.46 fF), while a gate's is 2.13 fF, so a leaf cluster holds at
most 12 heads within 30 um. A head's own delay still follows its load (an
ICGx4 takes 25.9 ps at SS into one flop and 46.9 ps into 16 fF), so once the
tree is built every head whose flops' mean arrival lies more than 65 ps
before the latest head's gets a BUFx2 in front of its clock pin, one more in
each of up to five passes. The scan chains are then reordered by gate, so
that a scan input rarely crosses from one gate's flops to another's.

The memories take useful skew after the global route, before the detailed
route lays their clock nets. Each memory with a single clock pin whose
inputs have less than 90 ps of setup slack gets a BUFx2 in front of its
clock buffer, one more a pass, while its read paths keep 100 ps and the hold
slack into it at FF keeps 20 ps after the next pad, so that the pads bring
no hold buffers onto the write inputs. The margins cover the drop to
extracted timing, which on route 24 was 86 ps on the bank write inputs,
while the banks' read paths kept 200.5 to 418.4 ps. The register skew and
port targets below apply to the registers. The memories' arrival is reported
beside them by ``make clock-report`` and is deliberately later on the
padded banks. The phase table's memory has a read and a write clock and
takes no pad. On route 26 the FF hold into the banks (3.7 to 44.6 ps) let
only bank 3 take pads, two of them.

After the detailed route the ECO stage only swaps cells between the L and SL
flavours, whose pins and metal are the same, so every wire stays and the
router does not run. The cells on every path within 5 ps of setup take their
SL twins, pass after pass, and a swapped cell on a path that then misses
hold at FF gets its L master back. The SLVT share target applies to the
result. With ``eco_add_cells`` set, the stage can also pad the memories on
the extracted timing (10 ps input margin, 40 ps read margin, 10 ps hold
margin) and repair with new cells, whose nets the router must then lay
again.

Hold repair after the tree and in the ECO stage may use the kit's delay cells
HB1xp67 to HB4xp67, which are barred everywhere else. The return register's
inputs need about 97 ps at SS (minimum input delay 0 from the mean arrival,
the 5% derates, 8 ps of uncertainty and the register's hold time), which took
7,445 BUFx2 on one tree and 3,243 delay cells on the same tree.

.. list-table::
   :header-rows: 1

   * - Figure, at SS and FF
     - Target
   * - port flops (on a path to or from an ``issue_``, ``ret_``, ``launch_`` or ``retire_`` port), offset from the mean register arrival
     - within 44.4 ps (5% of the period)
   * - register skew (latest less earliest register clock pin)
     - at most 88.9 ps
   * - mean insertion delay at SS
     - at most 450 ps

Port budgets count from the mean register arrival, and sign-off allows a
port flop 5% of the period from it. Twice that is the skew target, so that
with the arrivals centred on the mean every register, port flop or not,
stands within the port limit. The insertion target bounds the on-chip
variation, because the 5% derate applies to the tree below the last common
buffer: 450 ps costs at most 45 ps between two registers that share only the
root. ``make clock-report`` measures the three figures on the tree's
database at both corners.

Port timing
-----------

Every input goes to a register, with no path from an input port to an output
port. Every output comes from a register, except the retire outputs, which
are selected from the two retire output entries by a registered read pointer.
That pointer and the two full flags that give ``retire_valid`` are copies,
placed beside the output entries and the east pins, while the originals stand
with the retire queue's logic. Each copy is updated from its own state by the
same terms as its original, so the two never differ and synthesis keeps them
apart. ``issue_ready`` drives the enable of the issue output register through
its clock gate, because a registered ready would decide one edge too late and
either duplicate or drop a beat. ``retire_ready`` reaches eight flops: the
full flags of the two retire output entries and their copies, the read
pointer and its copy, the retire queue's space flag and ``free_valid``. An
entry is loaded only while its full flag is clear, so its clock gate does not
depend on ``retire_ready``. Every other ready is registered before use.

The launch port selects the ray state of its head entry with its own copy of
the read pointer, beside the entries, and the scheduler reads the warp, lane
and last bit through the original. A configuration packet is decoded into a
registered write at the east pins and written to control register 0 on the
next edge, one cycle after it is accepted, which the interface's four-cycle
rule allows.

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
149.9 to 262.1 um.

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
- Spine macros: the lane map and the phase table stand on either side of the
  spine's centre line, level with the row gap between the inner columns'
  banks (origin y 49.68 um), each centred under an M9 strap pair: the lane
  map at x 187.1 to 203.8 um with its pins facing west, the phase table at
  x 223.1 to 231.5 um with its pins facing east. At the spine's edges they
  closed the mouths of both row gaps on M1 to M4, where global routing
  overflowed (76 and 43 gcells after the tree in routes 5 and 6). With the
  lane map's pins facing east, into the launch bus that enters the spine
  from the east row gap, the route of clock tree 12 left 21 overflowed
  gcells, most at those pins (route 8); with the phase table's fewer pins on
  that side it left one (route 9). The two stand 19 um apart because a
  narrower channel between them leaves rails that reach only one supply's
  strap (PDN-0179).
- Keep-out: 30 x 20 um on the north edge, centred one third of the die width
  from the west edge (x 122.34 to 152.34 um), for the core's thermal sensor
  and process monitor. It has a hard placement blockage, routing blockages on
  M1 to M7 and no pins. The M9 supply straps pass over it.

Issue pins lie on the north edge east of the keep-out, in slot order from west
to east, which keeps the issue bus out of the west wing. Return pins lie on the
south edge in the same slot order. Launch and retire pins are on the east edge,
the launch pins in the row gap between the edge's southern two banks (y 49.5
to 79.4 um) and the retire pins in the gap between its northern two (y 127.2
to 155.0 um), so that both buses reach the spine along the row gaps rather
than over three banks on M6. Clock, reset and scan are on the west edge. Pins use M5 and M7 on the north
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
``j * 70 * P * P / 8`` along the rail and ``j * 49 * P`` in a stack. The M9
straps are the block's pins and are fed over their length, so the rails and
stacks take the whole budget. The first sign-off run (route 1) drew 146 mW in
the cells, which averages 1.4 uA per um of VDD rail. In 20 by 10 um tiles the
spine reaches 3.5 uA per um, and the rows of port buffers along the south edge
about 12 uA per um. At 12 uA per um the drop reaches 21 mV at a span of
11.6 um, so the spine has an even pitch of at most 11.6 um between the
innermost channels (11 pairs at 10.7 um). The wings carry banks, pin channels
and repeaters, well under the spine's current, and have four pairs for every
bank column pitch (49.25 / 4 = 12.3 um), with one pair down the middle of each
pin channel. Every rail segment reaches a stack at both of its ends. The
memories' grid keeps a halo of 2.0 um inside the rows' cut of 2.16 um, so that
the rail on the edge of a row beside a bank keeps its stacks.

Each stack is two cuts wide (0.17 um) and takes a horizontal track on M2, M4
and M6 at every rail it meets, as well as about four vertical tracks on M3, M5
and M7 at every strap. Six pairs per column pitch (8.2 um in the wings and
8.0 um across the spine) left 703 overflowed gcells after global routing
(route 3), most of them in columns across the spine. Four pairs in the wings and
ten at 11.6 um across the spine left 23 on a comparable tree (route 4).
The stacks' pads on M2 to M7 stand on the routing tracks of their layers,
because a pad off the tracks also blocks the next track, and the router's
first pass fell by 13% when they were moved onto them (route 15).

The grid is judged before routing with the flow's own drop analysis on the
placed database (``make grid-drop``), with the cells at a uniform toggle rate
that gives about the workload's power. Sign-off then measures the drop with
the workload's own activity on the routed database.

Threshold voltage
-----------------

LVT is the default threshold. SLVT is used only where timing needs it, on at
most 28% of the cells.

Verification
------------

The testbench checks every transfer against the reference model and asserts
the hold-off bound of ``ret_ready`` in every run. Two mutants of the sign-off
draw change nothing that a port can see, and they stay open:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Change
   * - ``compaction_buffer``, slot 0
     - one bit of the held ray inverted
   * - ``warp_scheduler``, warp 23
     - the lane map select set to 1 instead of 0 at launch

A compaction writes only lanes that it issues, and each of them stays
outstanding until its return replaces the stored state. The warp is read again
only when its step is complete, and a return can never leave an outstanding
lane unwritten, so the data of a compaction write is never read. The first
mutant changes only that data.

The lane map select only names which of a warp's two maps is current. A warp
is compacted from the identity map after its launch, without a lane map read,
and that compaction writes the other map and flips the select. Every later
read therefore finds the map written last, whichever value the select started
from, and no thread that leaves the block changes.
