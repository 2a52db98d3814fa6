Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. Findings R1 to R9 come from the first
round. S1 to S3 come from a second reading of the plan against the
requirements, in which nothing was run. S4 is different: it lists the hazards
that the port copies, added for placement after the RTL freeze, could bring,
and the runs that cover them. A separate reading of that change worked each
case cycle by cycle and found no failing one. S5 to S7 are faults seen at
the ports of the laid-out RTL, each with a run that fails before its fix. A
separate reading of the S5 and S6 fixes, worked cycle by cycle, found one
more case: a launch packet that has waited 4 cycles refuses a compaction
read, so a warp completed beside it is issued after 6 cycles instead of 5.
The latency of 5 cycles is now stated with an empty launch port. A separate
reading of the S7 fix, with simulations of its own, found S8, whose run also
fails before its fix. No requirement was eased.

The test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At one group per cycle, warp B's selects replace warp A's while A's
       group 3 is still being built, so group 3 is issued and written back
       with B's routing. Delaying B instead gives 3,200 rays per 1,000 cycles.
     - high
     - Two-stage planner. The select copies load on the same edge as the
       staging register, and latency stays at 5 cycles.
     - ``permute``, and ``rays_per_kcycle`` from ``workload``
   * - R2
     - Rays that finish in low lanes leave valid nibbles in the phase table
       and old copies in the upper banks, so the next step issues and
       retires them twice. A relaunch with fewer lanes, or a random phase
       table after power-up, does the same.
     - high
     - A live mask per warp, set at launch and replaced at each compaction.
       Only live lanes are classified.
     - ``sparse`` (gate simulation from random starts is not run yet)
   * - R3
     - A warp's last beat waits in the return buffer while its all-bank read
       goes ahead, so compaction reads the previous step's state and the late
       write lands on the compacted lanes.
     - high
     - A warp is complete only when every return slot and launch write of it
       is stored in its bank.
     - ``contention``
   * - R4
     - With ``issue_ready`` low for 50 cycles, staging is reloaded with
       warp B while warp A's group 3 is still to be built.
     - high
     - Staging and the select copies hold while their warp has groups or done
       rays. A read is granted only when staging will load on the next edge.
     - ``stall``
   * - R5
     - Banks block M1 to M4, so the cut through the two-bank column needs 94
       to 119% of its tracks when every bank has its own write-data select
       in its channel.
     - high
     - The write-data selects of a wing stand at its spine side, so each bank
       needs one 256-bit write bus. The cut needs about 60% of its tracks.
     - first global route (congestion map and overflow), and the bus plan's
       track use per cut, both not run yet
   * - R6
     - Five one-group warps finish on consecutive edges. The second
       compaction write meets the next read with the write buffer full and
       is lost. The lane map needs two accesses per compaction on one port.
     - medium
     - No read while the compaction write buffer is occupied or the return
       buffer is full. Compactions start at most every second cycle.
     - ``late``
   * - R7
     - The synchronously reset handshake registers clear one edge after the
       rest, so a beat is accepted into logic that is being cleared.
     - medium
     - The four handshake registers are cleared from the synchronizer output,
       one stage ahead of the distributed reset.
     - ``reset`` and the four-state check after reset
   * - R8
     - ``LANES`` of 13 to 15 leaves lanes that are never issued.
     - medium
     - Only 12 and 16 elaborate.
     - elaboration check in the RTL, and every run at 16 lanes
   * - R9
     - Three columns with 18 um channels and an 88 um spine need 395.5 um in
       a 388 um core, and the write buses run up to 247 um.
     - medium
     - 16 um channels and a spine of 94.5 um in a 390 um core. The bus plan
       allows up to 250 um for both write buses.
     - the floorplan check (macro placement), and the bus plan's routed
       lengths (not run yet)
   * - S1
     - A group with one node ray and three leaf rays goes to both units,
       which answer in two beats. Treating each beat as the whole group
       overwrites the other unit's lanes and starts compaction early.
     - high
     - Returns are tracked per lane. Each beat writes only its own valid
       slots, and a warp is complete when no lane is outstanding.
     - ``random`` (split returns on every mixed group)
   * - S2
     - With ``issue_ready`` registered before use, the output register
       cannot know on edge n whether beat A was taken, so it duplicates or
       drops a beat.
     - high
     - ``issue_ready`` drives the enable of the issue output register
       directly, timed within the port budget. ``retire_ready`` clears the
       full flag of one of two retire output entries, which take turns at the
       port, so no enable waits for it. Only the ready passed inward is
       registered.
     - ``stall`` and ``random`` (ready toggled at random), and the
       ``issue_ready`` and ``retire_ready`` input paths at placement
   * - S3
     - A beat still in the traversal unit across a reset returns with tags
       that match a relaunched and reissued warp.
     - medium
     - The units must be reset with the block and drop earlier beats (an
       integration rule). The block discards every slot whose lane is not
       outstanding.
     - ``reset`` (outstanding beats across a reset, and a stale beat)
   * - S4
     - The copies of the retire and launch read pointers and of the retire
       full flags could differ from their originals after a reset in
       mid-transfer, so that the port presents one entry while the queue
       frees the other. Writing control register 0 a cycle after acceptance
       could split one warp step between the old and the new value.
     - medium
     - Each copy is reset by the same reset as its original and updated by
       the same terms, so both hold the same value on every edge. Both fields
       of control register 0 change on one edge, and the interface lets a
       step completed within four cycles of the packet use either value.
     - ``reset`` (resets in mid-transfer), ``stall`` and ``random`` (ready
       toggled at random), ``config`` (both fields toggled in mid-traffic),
       and mutants
   * - S5
     - Warps of four rays traverse in lanes 0 to 3 and return two cycles
       after issue, so reads and return writes alternate on banks 0 to 3. A
       launch packet for lane 0 to 3 of a free slot never gets its bank, and
       ``launch_ready`` stays low for as long as the returns go on.
     - high
     - After 4 cycles at the head of the launch port the packet stops the
       reads and goes ahead of the return writes on its bank while the
       return buffer is not full. It is stored within 25 cycles of its
       acceptance, and the return port's hold-off bound stands.
     - ``launch`` (three traffic variants), the launch bound in every run,
       and ``make bench-lanes12``
   * - S6
     - A warp of three groups is refused its read once while staging still
       holds three beats, and its retry can start only after the lane map
       write of the warp ahead, so such warps are read four cycles apart:
       3,000 rays per 1,000 cycles at ``LANES`` = 12.
     - high
     - A refused request holds until it is granted, with the plan that its
       first cycle loaded.
     - ``rate`` (12 rays per warp at ``LANES`` = 16), and ``make
       bench-lanes12`` (the throughput workload at ``LANES`` = 12)
   * - S7
     - All 64 warps are resident and every group returns whole, in issue
       order, as soon as the return port takes it, with lane 0 turning leaf
       so that every ray moves. After one cycle of ``issue_ready`` low each
       return beat meets the compaction write of its own group, and the beat
       that meets the read waits two cycles. ``ret_ready`` is then low in
       every 13th cycle, and the issue port carries 12 beats in 13 cycles
       (3,692 rays per 1,000 cycles).
     - high
     - ``ret_ready`` looks one cycle ahead. With both entries full, an entry
       whose banks neither the held group nor the next crossbar beat can
       take is sure to be written, so ``ret_ready`` stays high and the register
       may move into that entry.
     - ``lockstep``, at ``LANES`` = 16 and in ``make bench-lanes12``
   * - S8
     - With the look-ahead of S7, every warp but one is issued, and then
       group 0 of warps 2 to 62 returns back to back. Each beat refills the
       first buffer entry on the edge that writes it, so the second entry,
       which the first outranks, waits while the buffer stays full for about
       60 cycles. Reads and urgent launch writes are refused, and a packet
       for the free warp 63 is stored 26 cycles after its acceptance, against
       the bound of 25.
     - high
     - The first entry is not refilled by a beat that covers a bank of the
       second, and no entry is refilled while a launch packet is urgent or
       becomes urgent on the next edge.
     - ``starve``, at ``LANES`` = 16 and in ``make bench-lanes12``, and the
       launch bound in every run
