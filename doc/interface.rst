Interface
=========

Scampi-LSC holds the ray state of 64 warps of 16 rays and compacts each warp
after every traversal step. Rays enter on the launch port, leave for the
traversal and intersection units on the issue port, come back on the return
port, and leave for good on the retire port as hit records. This chapter gives
everything that is seen at the ports, in the order in which a ray meets it. It
is the reference for the testbench and the reference model.

All times are in cycles of ``clk``. An edge is a rising edge of ``clk``. A
transfer on a valid/ready interface happens on an edge at which both valid and
ready are high. A source that raises valid keeps it high, with every field
unchanged, until the edge of the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 888.8 ps in functional mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - held at 0 in functional mode, at 1 during scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains
   * - ``issue_valid``, ``issue_ready``
     - out, in
     - 1 each
     - issue handshake
   * - ``issue_ray``
     - out
     - 1024
     - slot ``k`` in bits ``256k+255:256k``
   * - ``issue_warp``, ``issue_group``
     - out
     - 6, 2
     - warp and destination group of the beat
   * - ``issue_lane_valid``
     - out
     - 4
     - bit ``k`` set when slot ``k`` carries a ray
   * - ``issue_phase``
     - out
     - 8
     - slot ``k`` in bits ``2k+1:2k``, node (0) or leaf (1)
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 1 each
     - return handshake
   * - ``ret_ray``
     - in
     - 1024
     - slot ``k`` in bits ``256k+255:256k``
   * - ``ret_warp``, ``ret_group``
     - in
     - 6, 2
     - warp and group that the beat answers
   * - ``ret_lane_valid``
     - in
     - 4
     - bit ``k`` set when slot ``k`` carries a ray
   * - ``ret_phase``
     - in
     - 8
     - slot ``k`` in bits ``2k+1:2k``: node (0), leaf (1), done (2 or 3)
   * - ``launch_valid``, ``launch_ready``
     - in, out
     - 1 each
     - launch handshake
   * - ``launch_data``
     - in
     - 256
     - ray state, or register data in a configuration packet
   * - ``launch_warp``, ``launch_lane``
     - in
     - 6, 4
     - destination warp and lane of the ray
   * - ``launch_last``
     - in
     - 1
     - the warp's final ray
   * - ``launch_config``
     - in
     - 1
     - the packet writes a control register
   * - ``retire_valid``, ``retire_ready``
     - out, in
     - 1 each
     - retire handshake
   * - ``retire_hit``
     - out
     - 128
     - hit record
   * - ``retire_warp``, ``retire_thread``
     - out
     - 6, 4
     - warp of the ray and its original thread
   * - ``retire_last``
     - out
     - 1
     - the warp's final record

Every output is driven from registered state. The retire outputs come from
one of two output entries, chosen by a registered pointer. Outputs other than
the valid bits are undefined while their valid is low, and the ray and phase
fields of a slot are undefined while its ``lane_valid`` bit is low.

Warps and lanes
---------------

A warp slot (0 to 63) is free, loading or resident. It is free after reset.
It is loading from its first launch ray until the ray with ``launch_last``,
and resident from then until its final retire record is transferred. Lane
``l`` of every warp is kept in its own memory bank, so a ray changes bank only
when compaction moves it to another lane.

Each ray keeps its original thread, which is the lane that it was launched
into. The thread travels with the ray through every compaction and comes out
as ``retire_thread``.

The live mask of a warp holds the lanes that carry a ray. Issue, return and
retirement only ever concern live lanes.

Launch
------

A launch packet with ``launch_config`` low is a ray. Its state
(``launch_data``) is stored in lane ``launch_lane`` of warp ``launch_warp``,
and the lane joins the live mask. A second ray for the same lane in the same
loading period replaces the first. The ray with ``launch_last`` set is the
warp's final ray. Once it and every earlier ray of the warp are stored, the
warp is compacted as if every live lane had returned as a node ray: with
compaction enabled the rays are packed into the low lanes in lane order, and
the warp is then issued.

A packet for a warp slot that is resident waits in the launch port until the
slot is freed by the transfer of its ``retire_last`` record. Ray packets
behind it wait too, so the launch port keeps the order of its rays. A
configuration packet is accepted whenever ``launch_ready`` is high, also
while ray packets wait. The launch port accepts at most one packet per
cycle. Into an otherwise idle block a full warp takes one cycle more than
its rays, for its compaction read. With ``LANES`` = 12, a ray's
``launch_lane`` must be below 12.

The launch port holds two ray packets. Outside reset ``launch_ready`` is low
only while both are held. A ray packet for a warp slot that is not resident,
with no packet for a resident slot ahead of it, is stored at most 25 cycles
after the edge that accepts it, whatever the other ports do.

A packet with ``launch_config`` high writes ``launch_data[31:0]`` to the
control register addressed by ``launch_lane``. It does not wait for any warp.
Writes to addresses other than 0 are ignored, and ``launch_warp`` and
``launch_last`` are ignored.

.. list-table:: Control register 0
   :header-rows: 1
   :widths: 10 25 10 55

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - ``compact_enable``
     - 1
     - pack node rays into the low lanes and leaf rays after them; when 0,
       every node and leaf ray keeps its lane
   * - 1
     - ``hit_select``
     - 0
     - hit record is ray state bits 127:0 (0) or 255:128 (1)

A new value applies to every warp step whose completing return beat, or final
launch ray, is accepted at least 4 cycles after the configuration packet. A
warp step completed earlier may use either the old or the new value, for both
fields, but uses one of them for all its rays.

Issue
-----

Each issue beat carries one destination group of one warp: slot ``k`` of
group ``g`` is lane ``4g+k``. The beat gives the warp, the group, the lanes
that carry a ray and each ray's phase. Node rays (phase 0) are meant for the
traversal unit and leaf rays (phase 1) for the intersection unit. Every lane
in ``issue_lane_valid`` becomes outstanding on the edge that transfers the
beat.

The beats of one warp step are issued in ascending group order and are never
interleaved with another warp's beats. A group with no ray is not issued. When
``issue_ready`` is high the block can issue one beat every cycle, also across
warps of two or more groups. Warps of one group take at most one beat every
second cycle.

Return
------

A return beat gives back rays of one warp by group and slot, in the same
layout as the issue beat. Beats may come back in any order relative to each
other. A group may come back whole in one beat or split over several beats
(a group holding both node and leaf rays is served by two units), in which
case each beat marks its own slots in ``ret_lane_valid``.

For each slot with its ``ret_lane_valid`` bit set, if the lane is outstanding
in that warp, the slot's ray state replaces the stored state, the slot's phase
is recorded and the lane stops being outstanding. A slot whose lane is not
outstanding (a beat for a warp with nothing outstanding, a duplicate or a
lane that was never issued) is discarded, and the beat is still accepted. The
return port accepts at most one beat per cycle.

``ret_ready`` is low only while the return register and both entries of the
return buffer hold beats and neither entry is sure to be written in the next
cycle (specification, Bank ports). In functional mode and from edge ``B+3`` of
the last reset on, it is never low for more than 3 consecutive cycles, whatever
the other ports do. A full buffer stops the all-bank read, and the first entry
then yields its banks only to compaction writes. After the last read a bank
takes at most two of them, one for the warp that was being issued (directly or
through the compaction write buffer) and one for the warp that the read loaded,
because a warp step writes each group once. The first entry is therefore
written by the third cycle, and ``ret_ready`` is high on the next.

When no lane of a resident warp is outstanding, its step is complete and the
warp is compacted.

Compaction
----------

A warp step is compacted from the phases returned in that step, over the
live lanes only. Let the node lanes be ``n0 < n1 < ...``, the leaf lanes
``f0 < f1 < ...`` and the done lanes ``d0 < d1 < ...``, and ``N``, ``F`` and
``D`` their numbers. With ``compact_enable`` set, the ray of lane ``ni`` moves
to lane ``i`` and the ray of lane ``fi`` to lane ``N+i``. With it clear, each
node and leaf ray stays in its lane. The new live mask holds exactly the lanes
that received a ray, and the warp is issued from them.

Each done ray gives one retire record, in the order ``d0, d1, ...``. The
record carries the ray's last returned state (bits 127:0 or 255:128, by
``hit_select``), the warp and the ray's original thread. When ``N + F`` is 0
the last record of the step has ``retire_last`` set and the warp slot is freed
when that record is transferred. A step with no done ray gives no record.

The order in which complete warps are compacted is free. No complete warp
waits for more than 64 other compactions. A launched warp is complete once its
final ray and every earlier ray are stored.

Retire
------

The retire port sends one record per cycle while ``retire_ready`` is high.
Records of one warp step come out consecutively in the order above. While
``retire_ready`` is low the retire queue fills, and then the warp being
compacted holds its place until its done rays fit. Its remaining groups are
still issued, but no other warp is compacted, while the launch and return
ports keep accepting until their buffers are full.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a return write and a compaction or launch write for one bank in one
       cycle
     - both are stored; they are for different warps, because a warp with an
       outstanding lane is neither compacted nor launched, so their order is
       free
   * - a compaction and a return beat of the same warp that is still
       waiting for its bank
     - cannot meet: the warp's step is complete only after every returned
       ray is stored, so compaction always sees the returned state
   * - the final launch ray and earlier launch rays of the warp that are
       still waiting for their bank
     - the warp is compacted only after all of them are stored
   * - a launch packet for a resident warp
     - held in the launch port, with every ray packet behind it, until the
       warp's ``retire_last`` record is transferred
   * - a configuration packet in mid-traffic
     - written one cycle after it is accepted, also past ray packets that
       wait in the launch port; applies as given under Launch
   * - a return beat for a warp with nothing outstanding, or a duplicate
       slot
     - accepted and discarded slot by slot
   * - a full retire queue
     - as given under Retire; no record is lost or reordered
   * - two warps complete in the same cycle
     - both are compacted, in a free order

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its minimum low time is two clock periods, which covers the
synchronizer, the distributed reset stage and the skid buffers.

Let edge ``A`` be the first edge at which ``rst_n`` is low. From edge ``A``
on, ``issue_valid``, ``retire_valid``, ``ret_ready`` and ``launch_ready`` are
low, so no transfer completes after ``A`` while the block is in reset. A
transfer on edge ``A`` itself completes on the port, but what it brought into
the block is discarded. From edge ``A+1`` on every other control register is
in reset.

Let edge ``B`` be the first edge at which ``rst_n`` is high again.
``ret_ready`` and ``launch_ready`` rise after edge ``B+2``, so the first
return or launch transfer can complete on edge ``B+3``. ``issue_valid`` and
``retire_valid`` stay low until a warp has been launched and compacted.

The reset frees every warp slot, clears every live mask and outstanding lane,
empties every buffer, queue and output register, and sets control register 0
to its reset value. The memory banks, the lane map and the phase table keep
their contents, which are never used before they are written again.

Beats issued before a reset are not outstanding after it. The traversal and
intersection units must be reset with this block and must never return a
beat issued before the reset, because a stale beat for a warp slot that has
been launched and issued again would be taken as that warp's return.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly, so
the tester controls the reset.

Latency and throughput
----------------------

The compaction latency is the number of cycles from the edge that accepts a
warp's last return beat to the edge that transfers the warp's first issue
beat. It is 5 cycles when ``issue_ready`` is high, no other warp is complete
or being compacted, the issue and retire ports hold nothing, the launch port
holds no ray packet and no return beat of another warp is accepted in
between. The bound is 6.

The block sustains one issue beat per cycle. The throughput figure is the
number of rays transferred on the issue port per 1000 cycles, over a window of
at least 4096 cycles in which all 64 warps are resident, ``issue_ready`` is
always high, every group returns whole after a fixed latency and no ray
finishes. The target is 4000.

Under the same workload the return port accepts one beat per cycle and the
launch port is idle. This also holds when the return stream runs in step
with the issue stream, every group returning in issue order as soon as the
return port takes it, before and after a cycle of ``issue_ready`` low.
