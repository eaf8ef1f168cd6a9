Culcairn-EMBC design review
===========================

The plan of the cluster was reviewed before any design work by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case
were kept. The plan was fixed for every one, and *Culcairn-EMBC
specification* carries the fixes. Rows R1 to R11 come from the first review
and rows S1 to S4 from a second review of the fixed plan.

The last column names the testbench run (``+test=NAME``), the protocol model
or the layout run that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Key K is admitted to way 2 of set 9 and its fill is under way. An
       invalidate of K clears the pending tag, so a miss of another key in
       set 9 picks way 2 and its fill writes the same row-store words as
       K's. A valid way with a queued hit, invalidated and refilled, is
       overwritten the same way.
     - high
     - A victim is neither pending, reserved nor busy, whatever its valid
       bit. An invalidate turns a pending tag into reserved, which matches
       no key and is no victim until the stale fill's replays have read it.
     - ``model/embc_messages.m``, ``+test=invalidate_race``
   * - R2
     - A bag's first contribution in a bank is a streamed beat 0. With one
       touched bit for each slot, a later hit of the bag adds its beats 1 to
       7 to the previous bag's partials, or to unknown data after reset.
     - high
     - A touched bit for each ``{slot, beat}``, tested as each beat issues
       and cleared by the drain. The combine leaves untouched beats out.
     - ``model/embc_pipeline.m``, ``+test=slot_reuse``
   * - R3
     - An admitted fill's last beat arrives in cycle 0 and the tag turns
       valid in cycle 3. A lookup of the same key reads the pending tag in
       cycle 1, and its request reaches the miss queue in cycle 4. It then
       allocates a second fetch and way, or merges after the replays left
       and its bag never completes.
     - high
     - An admitted entry answers retry from its last beat and retires on
       the bank's acknowledgement, sent on the miss channel after the tag
       is written. A request from a pending match never allocates.
     - ``model/embc_messages.m``, ``+test=duplicates``
   * - R4
     - After reset every miss is admitted and 32 new keys fill the miss
       queue. Every bank's next miss gets retry and its lookup queue fills.
       Replays routed through the lookup queue can never enter it, so no
       entry retires and all banks stop.
     - high
     - Replays go directly into the sum engine queue, which never waits on
       the miss queue.
     - ``model/embc_messages.m`` (deadlock), ``+test=miss_flood``
   * - R5
     - A streamed row with two waiters in one slot keeps a bank busy for
       several cycles a beat. ``axi_rready`` must come from a register
       (625 + 625 + 37.5 ps exceed 1,250 ps), so it falls three cycles
       after a stall, and up to six beats arrive with nowhere to go.
     - high
     - An 8-beat fill buffer in each bank and a credit count for each bank
       at the top. ``axi_rready`` is high only while every bank with an
       outstanding entry has two credits.
     - ``+test=backpressure``
   * - R6
     - The fabric reset asserts after the core half of a register write has
       acknowledged. The halves disagree, and the next access completes at
       once or repeats the write. A core reset during a read of a core
       register holds HREADYOUT low for the whole reset.
     - high
     - The synchronized fabric reset resets only the core half of the
       crossing. The core reset state, synchronized into the fabric domain,
       ends any access with ERROR and starts no crossing. No crossing starts
       until both halves are idle.
     - ``+test=resets``
   * - R7
     - The core reset falls just before an edge while ``lkp_valid`` and
       ``lkp_ready`` are high, so the sender counts a lookup that the reset
       drops. Flops behind a closed clock gate see no edge in reset and stay
       unknown.
     - medium
     - Every port valid and ready is ANDed with the synchronized reset,
       which asserts at once. Clock gates open during their domain's reset,
       and each clock runs four cycles with its reset held.
     - Four-state reset simulation, ``+test=resets``
   * - R8
     - A streamed fill with waiters in slots 2 and 6 returns an error on beat
       5 after beats 0 to 4 were added. The rule that an errored row adds
       nothing cannot be kept.
     - medium
     - A flagged bag leaves with zero data on every beat and ``sum_error``
       set.
     - ``+test=errors``
   * - R9
     - The 264 sums pins must leave through the 12 um channel mouth. It has
       250 M4 and 187 M6 tracks, which hold only 218 pins at two-track
       spacing.
     - high
     - 132 pins on M4 and 132 on M6 at one-track spacing, with no top strap
       or clock trunk in the last 20 um of the channel.
     - Floorplan check in CI (pins by edge and layer), global routing of
       the top with no overflow in the channel
   * - R10
     - Four 8.36 x 42 um sketch macros do not fit a 30 um spine end of
       99.5 um, and the top's cells would fill 58% of the rest of the spine
       before the clock tree and repair.
     - high
     - The spine is 44 um wide, the cluster about 440 x 211 um, and the
       sketch is two facing pairs below the crossing.
     - Top placement with utilization by region, global routing overflow
   * - R11
     - At a lookup every 2 cycles, a read and a write of each single-port
       sketch macro for every lookup keep the ports fully busy. No halving
       pass fits, and a lost cycle is never made up.
     - medium
     - Every lookup reads, every second lookup writes the increment, a busy
       access is skipped and counted, and the sketch never stalls a lookup.
     - ``+test=workload`` (500 rows per 1,000 cycles with halving active),
       ``+test=sketch``
   * - S1
     - After a core reset, or at power-up, lookups are taken before software
       has programmed the fill base address. Their rows are fetched from
       the wrong addresses and stay cached.
     - high
     - ``CTRL.ENABLE``, cleared by the core reset. ``lkp_ready`` stays low
       until software has written ``BASE`` and set ``ENABLE``.
     - ``+test=resets``
   * - S2
     - The top's static IR-drop analysis counts only the sketch macros'
       current, but the current of the four partitions (121.6 mW of macro
       power plus their cells) also flows through the top's grid.
     - high
     - The sign-off loads each hardened partition instance with the power
       of its own run by default, and the top's analysis is checked to
       include it.
     - IR-drop analysis of the top level, not yet run
   * - S3
     - An invalidate reaches a bank while its tag stage waits for the answer
       to a miss of the same key. Only the miss queue knows that the entry
       is stale, so the bank installs the old row.
     - high
     - The stale flag travels with every fill beat. The bank installs only
       if it is clear on the last beat and the way is still pending.
     - ``model/embc_messages.m``, ``+test=invalidate_race``
   * - S4
     - The first AHB access after a fabric reset can be lost but answered
       OKAY, and AHB requires HREADYOUT high during reset.
     - medium
     - HREADYOUT is high during reset. ``fab_rst_n`` is released
       synchronously to ``fab_clk`` and resets the AHB port directly, so an
       access in the first cycle after it rises is taken.
     - ``+test=resets``, four-state reset simulation

One point was noted without a fault. At full hit rate the partial-sum read
port is exactly full, so a drain waits for the first row of a later bag,
whose writes need no read. The wait is bounded at 64 cycles, after which
the drain preempts the sum engine.

None of the runs in the last column had been made when this table was
written.
