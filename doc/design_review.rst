Culcairn-EMBC design review
===========================

The plan of the cluster was reviewed before any design work by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case
were kept. The plan was fixed for every one, and *Culcairn-EMBC
specification* carries the fixes. Rows R1 to R11 come from the first review
and rows S1 to S4 from a second review of the fixed plan. Rows M1 to M3 are
faults that the protocol models found in the fixed plan, and row W1 is a
shortfall that the workload run found in the design. Rows A1 to A3 are
faults in the floorplan that the top's synthesis and layout found.

The last column names the covering runs. ``+test=NAME`` is a run of the
cluster testbench. ``msg.m`` (message model) and ``pipe.m`` (pipeline
model) are the Murphi models run by ``make model``, with the names of their
runs in parentheses. Runs named ``msg_r1_reserved`` and so on remove one fix
and must stop on that fault's counterexample.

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
     - ``msg.m`` (``msg_r1_reserved``, ``msg_r1_busy``),
       ``+test=invalidate``, ``+test=race``
   * - R2
     - A bag's first contribution in a bank is a streamed beat 0. With one
       touched bit for each slot, a later hit of the bag adds its beats 1 to
       7 to the previous bag's partials, or to unknown data after reset.
     - high
     - A touched bit for each ``{slot, beat}``, tested as each beat issues
       and cleared by the drain. The combine leaves untouched beats out.
     - ``pipe.m`` (``pipe_r2_touched``), ``+test=stream``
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
     - ``msg.m`` (``msg_r3_merge``, ``msg_r3_pend``), ``+test=race``
   * - R4
     - After reset every miss is admitted and 32 new keys fill the miss
       queue. Every bank's next miss gets retry and its lookup queue fills.
       Replays routed through the lookup queue can never enter it, so no
       entry retires and all banks stop.
     - high
     - Replays go directly into the sum engine queue, which never waits on
       the miss queue.
     - ``msg.m`` (``msg_few_entries``, ``msg_r4_replay``),
       ``+test=pressure``
   * - R5
     - A streamed row with two waiters in one slot keeps a bank busy for
       several cycles a beat. ``axi_rready`` must come from a register
       (625 + 625 + 37.5 ps exceed 1,250 ps), so it falls three cycles
       after a stall, and up to six beats arrive with nowhere to go.
     - high
     - An 8-beat fill buffer in each bank and a credit count for each bank
       at the top. ``axi_rready`` is high only while every bank with an
       outstanding entry has two credits.
     - ``pipe.m`` (``pipe_r5_credits``), ``+test=reorder``,
       ``+test=random``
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
     - ``+test=core_reset``, ``+test=fab_reset``
   * - R7
     - The core reset falls just before an edge while ``lkp_valid`` and
       ``lkp_ready`` are high, so the sender counts a lookup that the reset
       drops. Flops behind a closed clock gate see no edge in reset and stay
       unknown.
     - medium
     - Every port valid and ready is ANDed with the synchronized reset,
       which asserts at once. Clock gates open during their domain's reset,
       and each clock runs four cycles with its reset held.
     - ``+test=core_reset``, four-state reset simulation (passes)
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
       the top (runs r06 and r10)
   * - R10
     - Four 8.36 x 42 um sketch macros do not fit a 30 um spine end of
       99.5 um, and the top's cells would fill 58% of the rest of the spine
       before the clock tree and repair.
     - high
     - The spine is 44 um wide, the cluster about 440 x 211 um, and the
       sketch is two facing pairs below the crossing.
     - Top placement (run r04), global routing of the top (runs r06 and
       r10)
   * - R11
     - At a lookup every 2 cycles, a read and a write of each single-port
       sketch macro for every lookup keep the ports fully busy. No halving
       pass fits, and a lost cycle is never made up.
     - medium
     - Every lookup reads, every second lookup writes the increment, a busy
       access is skipped and counted, and the sketch never stalls a lookup.
     - ``+test=workload`` (halving active, ``STATUS.HALVING`` polled).
       The rate is row W1.
   * - S1
     - After a core reset, or at power-up, lookups are taken before software
       has programmed the fill base address. Their rows are fetched from
       the wrong addresses and stay cached.
     - high
     - ``CTRL.ENABLE``, cleared by the core reset. ``lkp_ready`` stays low
       until software has written ``BASE`` and set ``ENABLE``.
     - Every run (a lookup is offered before ``BASE`` is written),
       ``+test=core_reset``
   * - S2
     - The top's static IR-drop analysis counts only the sketch macros'
       current, but the current of the four partitions (121.6 mW of macro
       power plus their cells) also flows through the top's grid.
     - high
     - The sign-off loads each hardened partition instance with the power
       of its own run by default, and the top's analysis is checked to
       include it.
     - The cluster's whole sign-off run (``ir``), which reads the bank's
       own power from the bank's sign-off run
   * - S3
     - An invalidate reaches a bank while its tag stage waits for the answer
       to a miss of the same key. Only the miss queue knows that the entry
       is stale, so the bank installs the old row.
     - high
     - The stale flag travels with every fill beat. The bank installs only
       if it is clear on the last beat and the way is still pending.
     - ``msg.m`` (``msg_stale``), ``+test=race``
   * - S4
     - The first AHB access after a fabric reset can be lost but answered
       OKAY, and AHB requires HREADYOUT high during reset.
     - medium
     - HREADYOUT is high during reset. ``fab_rst_n`` is released
       synchronously to ``fab_clk`` and resets the AHB port directly, so an
       access in the first cycle after it rises is taken.
     - ``+test=fab_reset``, four-state reset simulation (passes)
   * - M1
     - A lookup of K misses and is allocated entry 1. An invalidate of K
       reaches the bank before the miss queue, and a second lookup of K,
       accepted after the invalidate, misses and merges into entry 1, which
       is not yet stale. Its last beat installs the old row and the second
       lookup sums data fetched before the invalidate.
     - high
     - The miss queue applies an invalidate no later than the bank. The
       invalidate reaches its bank through exactly 3 register stages and a
       lookup through at least 8, and the miss queue applies it in its
       decision stage ahead of any bank message.
     - ``msg.m`` (``msg_invalidate_order``), ``+test=race``,
       ``+test=invalidate``
   * - M2
     - An allocation writes a tag pending in the cycle in which an
       invalidate of the same key reads it. The invalidate sees the old
       invalid entry and writes it back, so the pending tag is lost. A
       hit's tier rewrite next to an invalidate can bring a row back the
       same way.
     - high
     - A tag operation reads in one cycle and writes in the next, and the
       next operation reads only after that write. An invalidate waits
       while another operation is between its read and its write.
     - ``pipe.m`` (``pipe_tag``, ``pipe_tag_serial``), ``+test=invalidate``,
       ``+test=race``
   * - M3
     - Entry 0 of key A has taken its last beat and its acknowledgement
       waits, while the tag stage holds a lookup of A that keeps getting
       retry. If the retried request takes the miss channel each time, the
       acknowledgement never goes, entry 0 never retires and the lookup
       retries for ever.
     - high
     - On the miss channel an acknowledgement goes before a waiting miss
       request.
     - ``msg.m`` (``msg``, ``msg_few_entries``, no run removes this rule),
       ``+test=pressure``, ``+test=race``
   * - W1
     - ``+test=workload`` measures 455 rows per 1,000 cycles against the
       goal of 500. At full hit rate the partial-sum read port is exactly
       full, so a drain finds no idle cycle, preempts after 64 cycles, and
       costs 8 cycles a bank for each bag.
     - medium
     - Drain beats are read beside the untouched first-row writes, which
       read no partial, and the run measured 487. The drain was then
       redesigned, with drains requested ahead into a queue (rows D1 to
       E6), and the run measures 500 rows per 1,000 cycles with no lost
       sum-engine cycle. The designs tried are in the specification's
       throughput table.
     - ``+test=workload``
   * - A1
     - The first synthesis of the top gives 13,357 core-domain flops. With
       the plan's 16 chains at the top (15 in the core domain), a chain
       would hold 891 flops against the limit of 500, and the scan stitch
       stops.
     - high
     - The top has 32 chains of its own, 31 in the core domain and one in
       the fabric domain (``scan_in[31:0]``); the banks' 64 chains follow.
       On the final layout the longest chain holds 445 flops, in a bank,
       and the top's longest holds 441 (run r11).
     - floorplan check in CI (``chain_length``, ``chain_domains``), scan
       shift simulation of the routed netlists
   * - A2
     - A partition mirrored about x (the plan's SW MX and SE R180) cannot put
       both its M4 and its M6 pins on the top's tracks: the two layers'
       pins sit 4 nm apart modulo 16 nm, and the mirror makes it 12 nm.
       Global routing stops with 1,267 pins that have no access point.
     - high
     - The south partitions are placed R0 (SW) and MY (SE). Every partition
       still has its pins on the edge that faces the spine.
     - floorplan check in CI (``partition_orient``), cluster global route
   * - A3
     - The top's own logic is about twice the plan's estimate (42,405 cells
       at synthesis against 19,000). In a 44 um spine its rows are 80% full
       before the clock tree, and global routing overflows by 167,690
       tracks.
     - high
     - The spine is 64.8 um wide, so the cluster was 456.192 x 212.49 um
       (2.15:1) at the freeze, and its rows in the top's region were 58%
       full at placement (run r06). With the partitions of the drain change
       it is 468.072 x 212.49 um (2.2:1).
     - cluster global and detailed routing (0 violations)

One point was noted without a fault in the first review. At full hit rate
the partial-sum read port is exactly full, so a drain waits for the first
row of a later bag, whose writes need no read. Row W1 and the drain change
below show what this cost and how it was removed.

The drain and throughput change
-------------------------------

After the first full pass the throughput goal stood at 487 against 500.
The changed plan for the drain was reviewed first, by working cases by hand
against the specification's latencies (rows D1 to D5). The design that
followed, its RTL and the specification's section on the sum engine and
drains, was then reviewed by working cases cycle by cycle through the RTL
and confirming them in trial simulations (rows E1 to E6). Rows E1 to E3 led
to RTL changes. The other rows are documented limits.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A design that loses no cycle prints 499 when the input stage holds
       one lookup fewer at the window's end than at its start, and one that
       loses 8 cycles in a bank can print 500. Lookups accepted, read
       through a floor at two arbitrary window edges, cannot decide a goal
       set at exactly the ceiling.
     - high
     - The figure counts rows summed by the four banks over an exact window
       of core cycles (``PERF_WINDOW`` and ``PERF_ROWS``), which are
       exactly periodic at full rate, and the run also prints
       ``sum_cycles_lost`` from ``PERF_LOST0`` to ``PERF_LOST3``.
     - ``+test=workload`` (``rows_per_kcycle``, ``sum_cycles_lost``)
   * - D2
     - Bag k is followed by a 64-row bag. Each bank's next free read window,
       the first row of bag k+2, comes about 110 to 116 cycles after bag
       k's drain request, so a 64-cycle bound forces the drain in every
       bank for about half the bags.
     - high
     - Drains are requested ahead, up to four bags, and queued in each
       bank. The preemption bound is 255 cycles (row E1), and the loss for
       longer bags is stated in the specification.
     - ``+test=hits`` (back-to-back bags of 64, 16 and 128 rows, no lost
       cycle), ``+test=workload``
   * - D3
     - Capture at a bank's last write of a bag: the bank port carries no
       last flag, and a missed row of the bag streamed 60 cycles later
       lands after the "last" hit, so the bag would leave without it.
     - high
     - The design does not capture at the last write. Every drain reads
       its touched beats after the bag has completed in all four banks.
     - ``+test=reorder`` (late fill: a missed row's fill held 400 cycles
       after the bag's hits)
   * - D4
     - A bank with no row of a bag still spends 8 reads on its drain. With
       16-row bags alternating with single-row bags a bank has 40 free read
       cycles for 64 drain reads.
     - medium
     - A beat whose touched bit is clear is sent as zero without a read.
       With this stream the sum engines lose no cycle, but the rate is
       bound by the drain queue and the slots (row E3).
     - ``+test=fp`` (bags absent from a bank, or in one bank only),
       ``+test=hits`` (single-row bags), ``pipe.m`` (``pipe_sum``)
   * - D5
     - A 12-entry drain queue built with read and write pointers needs a
       12-to-1 multiplexer on 257 bits besides its flops, and the fixed
       outline cannot take it.
     - medium
     - The drain buffer is a fall-through queue of 10 beats whose head
       drives the port, and the bank's outline grows with it at the same
       56% start utilization (20,122 um2 against the goal of 20,800).
     - floorplan check (``utilization``), sign-off goal ``die_area_um2``
   * - E1
     - Equal-work bags of 84 rows (21 a bank): the wait for the free reads
       of the bag after next reaches 166 cycles, past the 160-cycle bound.
       Bank 0 preempts for 246 cycles and the input stalls on it, so the
       cluster gives 486 rows per 1,000 cycles.
     - medium
     - The bound is 255 cycles, the wait counter's top value. Bags of 84,
       96 and 128 rows then give 500 with no lost cycle, and 136-row bags
       486, as the specification states.
     - ``+test=hits`` (128-row bags, no lost cycle), ``+test=pressure``
       (a drain that goes only through the bound, 8 cycles lost in that
       bank alone)
   * - E2
     - A drain past its bound preempts even an untouched first-row write,
       which reads no partial, so the free read of that cycle is lost.
     - low
     - A forced drain preempts only an access that reads a partial, and
       rides beside any other.
     - ``+test=pressure``, trial runs with 84-row bags
   * - E3
     - With short bags the send path, not the sum engine, sets the rate. A
       bag took 19 cycles on the combine, because ``drn_go`` waited for the
       last beat. Zero beats of a bag with no row in a bank also fill its
       drain queue, so 16-row bags alternating with single-row bags gave
       286 rows per 1,000 cycles.
     - medium
     - Sends start every 16 cycles. The alternating stream gives 292,
       with no sum-engine cycle lost, bound by the drain queue and the 16
       slots, and bags of fewer than 14 rows can fall below 500, bound by
       the drain path. Both are stated in the specification. Keeping zero beats out
       of the queue was not done.
     - ``+test=hits`` (single-row bags), trial runs of the workload with
       alternating and short bags
   * - E4
     - Documents still gave the old drain (a 64-cycle bound, 487), and the
       interface allowed 4,000 rows "one more or one less" in a window,
       where 3,999 would print 499.
     - low
     - The documents follow the design, and the interface says a window of
       8,000 cycles counts exactly 4,000 rows.
     - reading of the documents after the workload run
   * - E5
     - A first beat needs up to DEPTH - 1 cycles to reach the head, and the
       path from ``drn_ready`` to the first ``prt_valid`` is fixed. With 14
       beats every bank sent an empty head entry and every sum was wrong.
     - low
     - The specification states the limit. The depth is fixed at 10 and the
       testbench checks every beat of every bag.
     - every bench run (reference model)
   * - E6
     - At 4 lanes a row takes 16 cycles and the bound covers fewer rows a
       bank: 64-row bags gave 245.5 rows per 1,000 cycles against 250.
     - low
     - The specification states the bound's cover at 4 lanes. The design
       uses 8 lanes.
     - not tested (4 lanes is not built)

ECO 1, the halving-done interrupt
---------------------------------

After release 1.0 the plan gained ECO 1, an interrupt source for the end of
a halving pass, made on release 1.0's routed cluster and released as 1.1.
The change and how it is built were reviewed by reading the RTL, the flow
and the sign-off command's configuration, with nothing run. No fault was
found in the interrupt's behaviour itself: with ``HALVE_PERIOD`` 0,
``HALVING`` is low for one core cycle between passes, which a one-cycle
delay register catches; a core reset clears the pass and the new bits
together; and a pass left to finish after ``HALVE_EN`` is cleared sets the
bit. The rows below are faults in how the change is built and checked.
``errors`` and the other names are runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The ECO's incremental route leaves a short jog of a top clock trunk
       on M5. The own checks read release 1.0's final DEF and sign-off
       folder, so every own check passes and 1.1 ships with a rule broken.
     - high
     - The clock-trunk stage runs again after the ECO's route, and every
       own check runs on the ECO's layout and sign-off folder as well as on
       release 1.0's.
     - ``make eco-checks`` (rules, flat timing, skew, rail, SLVT, scan
       shift, four-state, floorplan targets), run r13; the trunk stage
       found no jog
   * - H2
     - From a fresh clone the ECO's design check fails, because its design
       description names patched files that only a make step writes. The
       ECO's function checks are a second cluster bench with mutants, with
       no cores left beside the present CI jobs.
     - high
     - CI applies the patch by ``make eco-sources``, then runs the ECO's
       lock, design, bench, coverage and mutants. Release 1.0's cluster,
       whose RTL is locked, keeps lock, design and bench in CI, and its
       coverage and mutants run in ``make signoff``.
     - ``.ci/run`` from a fresh clone with an empty HOME, 10 passed in
       824 s, run r14
   * - H3
     - No ``embc_cluster_eco`` rows in ``runs/signoff.csv``, so the record
       check fails.
     - low
     - A whole run with ``--record``, committed.
     - the ECO's whole run, run r13
   * - H4
     - An ECO design description that takes the bank's files from a build
       copy gives the check of levels no bank RTL to compare.
     - low
     - ``designs/embc_cluster_eco.json`` takes only the register block and
       the testbench from the patched copy, and the rest from the locked
       ``rtl/``.
     - the ECO's check of levels, run r13
   * - H5
     - A clear cannot be placed in the same core cycle as a set by a fixed
       AHB write, because the write crosses a synchronizer.
     - low
     - The ``errors`` run moves the pass end instead, one core cycle a
       step, against a clear at a fixed fabric edge, places each clear
       against its set from a read sweep and a measurement of the crossing
       with ``PERF_WINDOW``, checks every outcome, and fails unless one
       clear landed in the set's own cycle and left the bit set.
     - ``errors`` (``sweep_halving_clear``, cover 1 of 1 sweeps)
   * - H6
     - OR-ing the two sources after the ``irq_level`` register would put
       logic ahead of the synchronizer.
     - low
     - The OR is taken at that register's D input (cell
       ``eco_irq_level_d``).
     - the ECO's crossings check, run r13
   * - H7
     - Rerouted neighbours shift an untouched path by a few ps, against
       +6.8 ps of hold, and a resized start cell can be moved by
       legalization.
     - low
     - A failing path is repaired by inserted buffers or sizes that fit in
       place, never by moving a start cell. None was needed.
     - ``[frozen]`` placement and the goals on moved and removed cells;
       the ECO's slack check, run r13
   * - H8
     - Software that wrote ones to release 1.0's undefined ``IRQ_ENABLE``
       bits now enables ``HALVE_DONE``.
     - low
     - The interface and the release note say so.
     - *Culcairn-EMBC release 1.1*
   * - H9
     - The new flops lengthen a chain, and the hand-off record would
       overwrite release 1.0's committed chain table.
     - low
     - The views and tables of the two releases are kept under separate
       names (``embc_cluster_1.1_*``).
     - ``make handoff``, run r13

Spare cells, release 1.2
------------------------

After release 1.1 the plan gained spare-cell islands in both levels, made as
ECOs on the released layouts and released as 1.2. The plan, the ECO 1 stage,
the sign-off configuration, the project's scan scripts and the sign-off
command's help were read, with nothing run. The sign-off command accepts
tied inputs, open outputs and spare flops on no chain; one tie-low cell is
enough for an island's 32 inputs, since no fan-out or load limit applies to
it; an island of about 2 um\ :sup:`2` of cells fits a 6 um box at both
levels' row fill; and island-local tie nets meet no antenna or kept-track
exposure. The rows below are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each island's two scan flops are on no chain. The floorplan and scan
       target check, the scan shift simulation and the chain table all fail
       a scan flop off a chain, so ``make signoff`` and ``make handoff``
       fail for 1.2 at both levels.
     - high
     - The three scripts accept a scan flop off the chains only if it is a
       ``spare_*`` cell with clock, data, scan input and scan enable on its
       island's tie net and its output driving nothing. Every other scan
       flop must be on a chain.
     - ``test-floorplan-spares``, ``scanshift-spares`` and the chain table
       on 1.2's layouts (68 spare flops in the bank, 118 at the top, every
       other flop on its chain); ``spares-scan-fail-cases`` (a spare flop on
       a leaf clock net fails all three); the CI case ``spare_clock`` of
       ``test-floorplan-bad``; run r15
   * - P2
     - A plain 28 um grid that skips the macros leaves the far end of each
       bank row-store channel 45 um from the nearest island, and the
       partial-sum channels' west rows about 21 um, so the 20 um reach
       fails.
     - medium
     - Islands are placed by coverage: one in the outer half of each channel
       between macros first (six in the bank), then the open rows.
     - ``checks-spares`` and its failing case with one island removed. The
       bank passes (farthest cell 19.8 um, 1.61%). The top misses the reach
       in its full rows: 1,957 cells beyond 20 um, the farthest 28.3 um
       (run r15, *Culcairn-EMBC specification*, section "Spare cells
       (release 1.2)").
   * - P3
     - In a later metal-only change, "the nearest leaf clock net" can be a
       memory's own clock leaf, whose load the hold repair was tuned
       against, or a leaf behind another unit's clock gate, so the new bit
       would update only on that unit's enable and equivalence fails.
     - low
     - A spare flop joins the nearest leaf of the clock and gate that its
       function needs, never a memory's own leaf. The spare table lists
       the candidate leaf nets of each island.
     - the spare tables of ``make handoff``; equivalence and flat hold at
       FF of release 1.3
   * - P4
     - The plan set no bound on ``make signoff``, which took 121 minutes for
       1.0 and 1.1 and gains two whole runs.
     - low
     - About four hours at 12 cores from a clean checkout, with the bank's
       runs beside the cluster's. Not met: the clean rebuild of 58dd9ef
       took 325 minutes (run r16).
     - the clean rebuild of release 1.2 (run r16)

WINDOW_DONE in metal alone, release 1.3
---------------------------------------

After release 1.2 the plan gained release 1.3, a third interrupt source for
the end of a measurement window, made in metal alone on release 1.2's
spares. The plan, the RTL with ECO 1's patch, the spare tables, the run
records of release 1.2 and the sign-off command's help were read, with
nothing run. No fault was found in the interrupt's behaviour: counting
down, a write of 0, a non-zero write, a write of 0 while closed and a write
in the cycle after a close all follow the priority of ``PERF_WINDOW``'s own
logic and set the bit once for each close, and a core reset clears the
window, its delayed copy and the status together. The rows below are
faults in how the change is built and checked. The layout stage took 13
spares from islands 39, 43, 45 and 46 (*Culcairn-EMBC specification*,
section "Release 1.3: WINDOW_DONE in metal alone").

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``[frozen] layers`` names the layers that must stay unchanged.
       Listing M1 to M5 and V1 to V4 there fails the first new M2 wire, and
       M6 to M9 are never compared.
     - high
     - ``layers`` lists V5, M6, V6, M7, V7, M8, V8 and M9. A change that
       needs more layers takes entries off that list, with the reason in
       its run record.
     - the frozen item of release 1.3's whole sign-off run (run r17):
       ``base_layers`` with 0 changes and each of the eight layers passed
   * - T2
     - Release 1.1's bench writes 0xFFFFFFFF to ``IRQ_ENABLE`` and expects
       0x3 where release 1.3 reads 0x7, and present cases close windows and
       then check whole ``IRQ_STATUS`` words, so a correct release 1.3
       fails. No case writes ``IRQ_STATUS`` with bit 2 clear while bit 2 is
       set, so a clear that ignores its data bit survives.
     - medium
     - The bench's model carries bit 2 in every present check, unmasked.
       Directed cases write 0, and clear bit 0 or 1 alone, while
       ``WINDOW_DONE`` is set (``hits``), besides the reset cases
       (``core_reset``, ``fab_reset``) and a sweep of the clear over a
       window's close.
     - the bench on release 1.3's RTL and netlist, and the five
       ``[[fault]]`` entries of ``signoff/embc_cluster_metal.toml`` (a set
       on any closed window, a clear on any write of ``IRQ_STATUS``, an
       enable that does not gate ``irq``, the status read back on bit 3,
       the enable read back from the status), each of which must fail the
       bench; the whole run's bench, gate simulation and faults items
       passed, the faults item with 5 of 5 caught (run r17)
   * - T3
     - Routing a touched net again whole moves its M6 and M7 wiring (the
       top's clock leaves carry 1,180 um of M6 and 444 um of M7 in release
       1.2) and breaks the kept layers. Rerouting a clock leaf moves the
       arrival at every flop on it, against +4.0 ps of flat hold.
     - medium
     - The stage reads each touched start net's wiring by layer before any
       wire changes. A net that gains pins keeps its wiring and gets only a
       branch. A net routed again whole must have nothing above M5, or the
       stage stops. Clock leaves get a branch only. Every flop on a touched
       leaf is timed for hold at FF. In release 1.3, 17 nets got a branch,
       six of them with wiring on M6 or M7, and the 7 start nets routed
       whole reach M5 at most.
     - the frozen layer items of release 1.3's sign-off run (a partial run
       passed them); ``metal-paths`` in ``make metal-checks``, which lists
       the flops on ``clknet_leaf_167_core_clk`` and
       ``clknet_leaf_7__15216_`` with their hold at FF: worst +35.5 ps
       (D) and +18.0 ps (SI) on the first, +54.3 ps and +23.5 ps on the
       second, at most 1.7 ps below release 1.2's (run r17)
   * - T4
     - The bound of three hours for ``make signoff`` of release 1.3 has no
       basis. In release 1.2's clean rebuild the bank's flow and run took 54
       minutes, the bank's spare run 52, each cluster run 73 to 78 and the
       own checks 45, and the cluster's run waits for the bank's.
     - low
     - About four hours at 12 cores from a clean checkout, with each
       stage's time in the record.
     - the clean rebuild record of release 1.3 (run r18): ``make signoff``
       took 112 minutes, each step's time in the record

Three faults mended and a new layout, release 1.4
-------------------------------------------------

Release 1.4 mends three faults of release 1.3's RTL (*Culcairn-EMBC
specification*, section "Release 1.4: a new layout with three faults
mended") and lays the cluster out anew. The change was reviewed from the
RTL patch, the bench patch, the crossing entries of the sign-off
configuration and the documents, by cycle-by-cycle cases of both resets
alone and together at 800 and 400 MHz, and by scratch simulations with the
acknowledge and read data delayed by up to 1.2 ns. The three mends held,
the paths of both resets' asynchronous assertion end only at registers that
the reset clears, and no unknown reached a port after power-up. The review
ran no sign-off, timing or gate-level simulation. The rows below are the
faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Both resets are released within a few nanoseconds of each other and
       the acknowledge path takes 0.9 ns of the 1.25 ns that the
       constraints allow. The fabric half, held in its own reset, never sees
       the core reset, and the acknowledge that the core half raises at the
       end of its reset reaches it after its wait of 3 cycles. It takes that
       acknowledge for its first read's, which ends OKAY with the previous
       read's data (20 of 80 release offsets in a sweep). Release 1.3 has
       the same fault, with data 0.
     - medium
     - The fabric half waits 6 cycles after its reset before it raises
       ``req``. A wait of 4 is the least that passes at 1.25 ns.
     - ``make regs-release`` (the two halves alone, both resets released
       from 2.5 ns before to 7.5 ns after each other at eight fabric
       phases, 1.25 ns on the acknowledge and read data), and ``make
       regs-release-bad``, which must fail with the wait at 3
   * - V2
     - The read across a core reset reads ``ID`` alone. A wrong mend that
       keeps the read data's gate open during the reset and drops only its
       clear reloads the constant ``ID`` and passes, though a read of any
       other register then ends OKAY with 0.
     - medium
     - The sweep reads ``ID`` and then ``BASE_LO`` across a core reset at
       each offset, and an OKAY must return the value from before the
       reset. The wrong mend joins the fault list.
     - the bench's ``core_reset`` run, and the ``[[fault]]`` entry
       ``read_data_loaded_in_reset``, which must fail the bench
   * - V3
     - The request is synchronized in the cycle in which the registered
       core reset rises, and at the next edge ``service`` opens the read
       data's gate while the reset holds the acknowledge low. The register
       loads without an acknowledge, so its crossing entry's reason and the
       specification's table were untrue.
     - low
     - The gate takes ``service & ~rst``. ``rst`` is the registered reset,
       so no asynchronous edge reaches it.
     - the RTL patch; no directed test, since the load changes no read's
       result
   * - V4
     - The reason of the crossing entry of ``u_core_reset_sync.second``
       said that the synchronized core reset clears the fabric clock's
       synchronizer of it. It drives that synchronizer's data input, and the
       fabric reset clears it.
     - low
     - The reason says what the netlist has.
     - the sign-off crossing check, which verifies the entry's structure

Runs made
---------

The runs below are those of the final layouts (run r11) unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Cluster testbench, every run (``hits``, ``fp``, ``invalidate``,
       ``race``, ``errors``, ``core_reset``, ``fab_reset``, ``reorder``,
       ``pressure``, ``stream``, ``random``, ``workload`` and the directed
       drain cases) at a 1.25 ns core period, in the sign-off command's
       bench check at both levels
     - All pass. ``workload`` reports 500 rows per 1,000 cycles on the
       equal-work stream with no sum-engine cycle lost, and 498 bag-wise
       (row W1).
   * - ``make model``
     - The 4 passing runs (``msg``, ``msg_few_entries``, ``pipe_sum``,
       ``pipe_tag``) find no error. The 12 counterexample runs each stop on
       their own check, as expected (run r11).
   * - Floorplan and placement of both levels
     - Made. The floorplan check passes at both levels and runs in CI.
   * - Clock tree, routing and GDS of both levels
     - Made. The whole sign-off run and the release run of each level end
       in SIGNOFF PASS.
   * - Four-state reset simulation
     - Passes for seeds 1 to 3: no control output is unknown after either
       reset.
   * - Static IR-drop analysis
     - The bank's drop is 0.43% against its 1% share, and the top's 1.87%
       on both rails against its 2%. As the chip sees them, 2.30% (VDD) and
       2.22% (VSS) against 3%.
   * - Scan shift simulation of the signed-off netlists
     - All 96 chains shift (16 a bank, 32 at the top). A netlist with one
       scan input cut fails on exactly that chain.
   * - Flat timing and cluster-wide skew
     - Both pass at SS and FF in both modes: worst setup +24.2 ps, worst
       hold +3.7 ps, skew 75.8 ps at SS and 40.3 ps at FF.
