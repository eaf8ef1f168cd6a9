Culcairn-EMBC specification
===========================

The Culcairn-EMBC cluster caches embedding rows for one compute tile and sums
them into pooled bags. You send it lookups, each naming a row by a 40-bit key
and a bag by one of 16 slots. Each row is 64 BF16 values. The cluster finds
the row in one of four bank partitions or fetches it once over AXI, widens
its values to FP32 and adds them into the bag's partial sum in that bank.
When every row of a bag has been summed, the four banks' partial sums are
combined and the bag leaves on the sums port as eight 256-bit beats of eight
FP32 values each. An optimizer can invalidate a cached row at any time, and
software controls the cluster over AHB-Lite.

The accelerator has 64 clusters, one for each compute tile. The design is
implemented on ASAP7 at 800 MHz (SS, 0.63 V, 100 C, hold also at FF) as
about 119,000 placed cells and 68 SRAM macros. This document describes how
the design works. What is seen at the cluster's ports and registers, with
every outcome a testbench checks, is specified in the interface document
(*Culcairn-EMBC interface*). The faults found in the plan and their fixes
are listed in *Culcairn-EMBC design review*.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Partition level
     - ``embc_bank``
     - One hardened block, placed four times as ``u_bank0`` (NW),
       ``u_bank1`` (NE), ``u_bank2`` (SW) and ``u_bank3`` (SE).
       Parameter ``LANES`` is 8.
   * - Top level
     - ``embc_cluster``
     - The spine logic, the sketch macros and the four partitions.
   * - Core clock
     - ``core_clk``
     - 1.25 ns in mode ``func``, 10 ns in mode ``shift``. Setup
       uncertainty 3% (37.5 ps), hold uncertainty 8 ps. Skew at most
       100 ps across the cluster, partition registers included.
   * - Fabric clock
     - ``fab_clk``
     - 2.5 ns in ``func``, asynchronous to ``core_clk``. 10 ns in
       ``shift``. Clocks the AHB-Lite port and ``irq``.
   * - Functional mode
     - ``func``
     - ``scan_en`` and ``test_mode`` held at 0.
   * - Scan shift mode
     - ``shift``
     - ``scan_en`` and ``test_mode`` held at 1. Both clocks at 100 MHz.
   * - Core reset
     - ``core_rst_n``
     - Asynchronous assertion, release synchronized to ``core_clk``. Also
       the reset (ARESETn) of the AXI port.
   * - Fabric reset
     - ``fab_rst_n``
     - The AHB port's HRESETn, released synchronously to ``fab_clk``.

Ports
-----

The cluster's ports are listed here by group. The interface document gives
every signal with its width, clock, budget and meaning. A budget is the
delay that the specification allows outside the cluster, counted from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 12 10 14

   * - Group
     - Interface
     - Direction
     - Clock
     - Budget
     - Edge
   * - ``lkp_``
     - Lookups, valid/ready, 48 bits ``{reserved[2:0], last, slot[3:0],
       key[39:0]}``
     - in
     - core
     - 500 ps
     - west
   * - ``sum_``
     - Pooled sums, valid/ready, 256 bits of data with slot, last and error
     - out
     - core
     - 440 ps
     - east
   * - ``axi_``
     - AXI4 read manager, AR and R channels, 128-bit data, 5-bit ID,
       48-bit address
     - out/in
     - core
     - 625 ps
     - north
   * - ``inv_``
     - Row invalidates, valid only, 40-bit key
     - in
     - core
     - 560 ps
     - north
   * - ``ahb_``, ``irq``
     - AHB-Lite subordinate, 32-bit data, and a level interrupt
     - in/out
     - fabric
     - 1,100 ps
     - south
   * - ``scan_``, ``test_mode``
     - 80 chains in and out, scan enable, static test select
     - in/out
     - both
     - shift mode
     - south
   * - Clocks and resets
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - in
     -
     -
     - south

Units
-----

Top
~~~

The top sits in a vertical spine between the partitions and a horizontal
channel that crosses it. Its units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Input stage
     - Registers lookups at the west edge. Holds a lookup whose bank has no
       lookup credit, or whose slot is busy (its previous bag has not left,
       or 255 of its rows are outstanding). Accepts nothing until
       ``CTRL.ENABLE`` is set, every bank reports ``bank_ready`` and the
       sketch has been cleared.
   * - Steering
     - Computes ``H = fold7(key)``, the XOR of the 7-bit chunks
       ``key[6:0]``, ``key[13:7]``, ``key[20:14]``, ``key[27:21]``,
       ``key[34:28]`` and ``{2'b00, key[39:35]}``. The bank is ``H[1:0]``
       and the set ``H[6:2]``. Invalidates are steered the same way, so
       every lookup and invalidate of one key goes to one bank.
   * - Invalidate stage
     - Registers invalidates at the north edge, applies them to the miss
       queue and sends them to their bank ahead of any later lookup.
   * - Sketch
     - Count-min sketch of 4 rows of 1,024 8-bit counters, one 256x32 macro
       a row. Gives each lookup the tier of its estimate. Never stalls a
       lookup.
   * - Miss queue
     - 32 entries, each with a 40-bit key match, up to 4 waiters, a stale
       flag and an error flag. Issues AR requests, routes R beats to the
       owning bank under a credit count for each bank, and drives
       ``axi_rready`` from a register.
   * - Bag tracker
     - For each slot: ``open``, ``last_seen``, ``outstanding[7:0]`` and
       ``error``. A slot whose last row has been seen and whose outstanding
       count is zero goes to the drain queue.
   * - Drain control
     - Requests one bag at a time from all four banks and starts it once
       every bank holds it and the output stage has room for 8 beats.
   * - Combine
     - Four FP32 lanes, each a two-level adder tree computing
       ``(P0+P1)+(P2+P3)``. Takes one beat from all four banks every other
       cycle.
   * - Output stage
     - A 16-beat buffer that registers sums at the east edge.
   * - Registers
     - AHB-Lite subordinate in the fabric domain, with the registers
       themselves in the core domain behind a request and acknowledge
       crossing.

Bank partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Lookup queue
     - Four lookups. An invalidate waiting at the queue is taken first.
   * - Tag stage
     - Reads the four ways of the set, compares the keys, selects the hit
       way, and on a miss chooses the victim and decides admission, all in
       one cycle. Sends miss requests and waits for each answer.
   * - Sum engine
     - Reads 128 bits of a row a cycle, adds them in ``LANES`` FP32 adders
       into 256 bits of partial sum by read-add-write. Serves hits and
       replays from one queue.
   * - Fill path
     - An 8-beat fill buffer. Writes admitted beats to the row store, or
       adds streamed beats into each waiter's partial, one waiter a cycle.
   * - Drain buffer
     - One bag of partials, 8 x 256 bits, read in free cycles of the
       partial-sum macros and sent to the combine.

A row is 8 beats of 128 bits. With ``LANES`` = 8 the sum engine adds one
beat a cycle, so a row takes ``64/LANES`` = 8 cycles. ``LANES`` = 4 is also
legal and halves the rate.

Protocols between the top and a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank port is registered inside the bank and driven from, or captured
into, a register at the top. ``rst`` is the core domain's synchronous reset,
registered once at the top and once in the bank.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Channel
     - Signals
     - Protocol
   * - Ready
     - ``bank_ready``
     - Level, high once the tags are cleared after reset.
   * - Lookups, top to bank
     - ``lkq_valid``, ``lkq_key[39:0]``, ``lkq_set[4:0]``,
       ``lkq_slot[3:0]``, ``lkq_tier[3:0]``, ``lkq_credit``
     - Credits. The top starts with 4, sends a lookup only with a credit,
       and regains one on each ``lkq_credit`` pulse.
   * - Invalidates, top to bank
     - ``inv_valid``, ``inv_key[39:0]``, ``inv_set[4:0]``
     - No flow control. At most one in any four cycles.
   * - Miss requests, bank to top
     - ``msq_valid``, ``msq_ack``, ``msq_key``, ``msq_slot``,
       ``msq_admit``, ``msq_pend``, ``msq_set``, ``msq_way``,
       ``msq_entry``
     - A one-cycle pulse for each message. ``msq_ack`` = 0 is a miss
       request, 1 an install acknowledgement of ``msq_entry``. One message
       outstanding at a time.
   * - Miss answers, top to bank
     - ``msa_valid``, ``msa_code[1:0]``, ``msa_entry[4:0]``
     - Exactly one answer for each message: 0 allocated, 1 merged,
       2 retry, 3 acknowledgement taken.
   * - Fill beats, top to bank
     - ``fil_valid``, ``fil_entry``, ``fil_beat``, ``fil_data[127:0]``,
       ``fil_last``, ``fil_error``, ``fil_stale``, ``fil_admit``,
       ``fil_set``, ``fil_way``, ``fil_count``, ``fil_slots[15:0]``,
       ``fil_credit``
     - Credits. The top starts with 8 for each bank. Beats of one entry
       arrive in order 0 to 7, and beats of different entries interleave
       freely. ``fil_error`` is sticky from the first error beat.
       ``fil_stale`` is final on the last beat. ``fil_count`` and
       ``fil_slots`` are final from the first beat of a streamed fill and
       on the last beat of an admitted one.
   * - Row completions, bank to top
     - ``don_valid``, ``don_slot``, ``don_error``
     - At most one a cycle, sent after the row's last partial write has
       completed.
   * - Drain
     - ``drn_req``, ``drn_slot``, ``drn_full``, ``drn_go``,
       ``prt_valid``, ``prt_beat``, ``prt_data[255:0]``, ``prt_touched``
     - The top pulses ``drn_req`` to all four banks together, then
       ``drn_go`` once all report ``drn_full`` and the output stage has
       room. Each bank then sends beats 0 to 7, one every other cycle.
       The next ``drn_req`` follows the last ``prt_valid``.
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, passed through to the cluster's scan ports.

A hit and a replay each give one completion for their slot. A streamed fill
gives one completion for each waiter after its last beat's adds, and a fill
with an error gives one completion with ``don_error`` for each waiter.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Use
     - Macro
     - Count
     - Organization
   * - Tags
     - ``fakeram_32x46``
     - 4 a bank
     - One way a macro, 32 sets. Entry ``{key[39:0], valid, pending,
       tier[3:0]}``.
   * - Row store
     - ``fakeram_256x64``
     - 8 a bank
     - Pair ``w`` holds way ``w``. Word address ``{set, beat}``, 128 bits
       a beat, 8 beats a row. 128 rows a bank, 512 in the cluster.
   * - Partial sums
     - ``fakeregfile_128x64``
     - 4 a bank
     - Two-port. 256 bits at address ``{slot, beat}``, 16 bags.
   * - Sketch
     - ``fakeram7_256x32``
     - 4 at the top
     - One macro a row. Four 8-bit counters a word, counter ``c`` in bits
       ``8c+7:8c``.

Each macro is instantiated only in its wrapper in ``rtl/common``. The kit
has no simulation model with the right ports for ``fakeregfile_128x64``, so
the project writes its own models of all four macros. All four macros have
only typical views, so every figure that rests on them (macro timing, and
the power and area totals below) is an estimate.

The four tag states are:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - valid
     - pending
     - State
     - Meaning
   * - 0
     - 0
     - invalid
     - Holds no row.
   * - 1
     - 0
     - valid
     - Holds the row of its key.
   * - 0
     - 1
     - pending
     - Its key's fill is under way. Matches its key.
   * - 1
     - 1
     - reserved
     - A pending way whose key was invalidated. Matches no key, and is no
       victim until the stale fill's replays have read it.

Operation
---------

Lookups and hits
~~~~~~~~~~~~~~~~

A lookup enters the input stage, reads its four sketch words and is steered
to its bank with the tier of its estimate. The bank takes at most one lookup
every 8 cycles at full rate, so the tag stage may spend several cycles on a
miss. On a hit the tag stage queues the lookup for the sum engine, marks the
way busy, and rewrites the way's tier with the lookup's tier if they differ.
The sum engine reads the row beat by beat and adds beat ``j`` into the
partial at ``{slot, j}``.

A touched bit for each partial address (128 a bank) is tested as each beat
issues. An untouched address is written without a read, with the row's own
value, and is then marked touched. The drain clears the bit of each beat it
reads. Beat ``j`` of the next row of the same bag reaches the same address 8
cycles later, so the read-add-write loop (one read cycle, three adder stages
and the write) must close within 8 cycles. An address check stalls any access
that comes closer than that, from any source (streamed beats, replays, and
the sum engine's own beats).

Misses and admission
~~~~~~~~~~~~~~~~~~~~

A way is a victim candidate only when it is neither pending, reserved nor
busy, whatever its valid bit. Among the candidates an invalid way is taken
first, else the way with the lowest tier, with the lowest way number breaking
a tie. The row is admitted if the victim is invalid or the lookup's tier is
greater than the victim's. Otherwise, or when no way is a candidate, the row
is streamed.

The tier of a lookup is the bit length of its estimate, the smallest of its
four counters (0 for 0, 1 for 1, 2 for 2 and 3, up to 8 for 128 to 255).
Row ``r`` of the sketch uses the 10-bit index ``I_r`` of the key, with word
address ``I_r[9:2]`` and counter ``I_r[1:0]``. With ``c0`` to ``c3`` the
10-bit chunks ``key[9:0]``, ``key[19:10]``, ``key[29:20]`` and
``key[39:30]``, and ``rot(x, n)`` a left rotation of a 10-bit value:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Row
     - Index
   * - 0
     - ``c0 ^ c1 ^ c2 ^ c3``
   * - 1
     - ``c0 ^ rot(c1, 1) ^ rot(c2, 2) ^ rot(c3, 3)``
   * - 2
     - ``c0 ^ rot(c1, 3) ^ rot(c2, 6) ^ rot(c3, 9)``
   * - 3
     - ``rot(c0, 5) ^ c1 ^ rot(c2, 7) ^ rot(c3, 2)``

Each lookup reads its four words. Every odd-numbered lookup after the core
reset (the first, the third, and so on) also writes its four counters back
plus one, saturating at 255. At one lookup every 2 cycles that keeps each
sketch port 75% busy. When ``CTRL.HALVE_EN`` is set, a halving pass shifts
every counter right by one after ``HALVE_PERIOD`` increments, using the
spare cycles, and the increment count restarts when the pass starts. An
access that finds its port busy is skipped and counted in
``CNT_SKETCH_SKIPS``, and a skipped read gives the lookup tier 0. The sketch
only decides which rows are cached. It never changes a sum.

On a miss the bank sends a miss request to the top and waits for its
answer. The request carries ``msq_admit`` with the victim's set and way, and
``msq_pend`` when the lookup matched a pending tag. The miss queue answers:

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Answer
     - Condition
     - Bank's action
   * - allocated
     - A free entry, no entry of the same key (stale or not), and
       ``msq_pend`` = 0.
     - If admitted, writes the victim way pending with the new key. The
       lookup is the entry's first waiter.
   * - merged
     - An entry of the same key that still merges and has fewer than 4
       waiters.
     - The lookup becomes a waiter. No tag changes.
   * - retry
     - Anything else.
     - No tag changes. The lookup goes through the tag stage again.

An admitted entry stops merging at its last beat, a streamed entry at its
first beat, and a stale entry never merges, so a matching request gets retry
until the entry retires. The miss queue issues one AR for each allocated
entry, an 8-beat INCR burst of 16-byte beats at ``BASE + key*128`` with
ARID equal to the entry number.

Fills
~~~~~

R beats are routed to the owning bank by their ID under fill credits. Each
bank has an 8-beat fill buffer and the top keeps a credit count for each
bank. ``axi_rready`` is a register, high only while every bank that owns an
outstanding entry has at least two credits. It must come from a register
because an R input that arrives 625 ps into the cycle and an rready output
due 625 ps before its end leave no time for logic between them.

An admitted fill writes its beats to the row store at ``{set, beat}`` in its
way's pair. After the last beat the bank checks ``fil_stale``,
``fil_error`` and the way's state in one tag-stage step, which an invalidate
can only precede or follow:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Last beat
     - Bank's action
   * - Not stale, no error, way still pending
     - Queues one replay for each waiter directly in the sum engine queue,
       sets the tag valid, then sends the install acknowledgement.
   * - Stale, or way reserved, and no error
     - Queues the replays, which read the way. Once they have read it the
       way is written invalid and the acknowledgement is sent.
   * - Any error
     - No replays. The way is written invalid, each waiter gets a
       completion with ``don_error``, and the acknowledgement is sent.

The replays never wait on the miss queue, so no entry can be held up by a
full lookup queue. The acknowledgement travels on the miss channel, in order
with the bank's miss requests, and the entry retires when the top takes it.

A streamed fill adds each beat into each waiter's partial, one waiter a
cycle, and gives one completion a waiter after the last beat's adds. Its
entry retires once its last beat has been sent to the bank.

An R beat whose RRESP is not OKAY marks its entry's error. A fill with an
error is never installed. Its rows count as summed, and each waiter's bag is
flagged, so that bag leaves with ``sum_data`` zero on every beat and
``sum_error`` set. This also covers a streamed fill whose error arrives
after some beats were added.

Invalidates
~~~~~~~~~~~

An invalidate clears a valid tag with its key and turns a pending tag with
its key into reserved. An in-flight entry with that key becomes stale. Its
existing waiters use its data, it is not installed, and later lookups of the
key retry until it retires and then fetch again. An invalidate reaches a
bank no later than a lookup accepted after it, and the bank takes it first.
In the same cycle an invalidate is ordered before a lookup, both at the
ports and at the miss queue.

An invalidate can reach the bank while its tag stage waits for a miss answer
for the same key. The way is then not yet pending, and only the miss queue
knows that the entry is stale. The stale flag therefore travels with every
fill beat, and the bank installs only if it is clear on the last beat and
the way is still pending.

Drains and the combine
~~~~~~~~~~~~~~~~~~~~~~

Within a bank, hits of a bag are summed in lookup order and missed rows when
their fill completes. When the bag tracker sees a slot with its last row
seen and no row outstanding, the drain control requests that bag from all
four banks. Each bank reads its 8 partial beats into its drain buffer in the
cycles the sum engine leaves free. At full hit rate those are the 8 cycles
of each bag's first row in the bank, whose writes need no read. A drain that
has waited 64 cycles preempts the sum engine. Each bank then sends its beats
with their touched bits, and the combine takes beat ``j`` from all four banks
together. A slot is reused only after its bag has been drained.

FP32 arithmetic
~~~~~~~~~~~~~~~

Every add in the sum engines, the fill paths and the combine is done by an
instance of one adder module, ``embc_fp32_add``, with a fixed latency of 3
cycles. BF16 widens
exactly to FP32. Adds round to nearest even, take subnormal inputs as zero,
flush results below the normal range to zero, and give the canonical NaN.
The interface document gives the exact rules that the sums follow.

Protocol models
---------------

The ordering between tags, the miss queue, invalidates and fills is a main
job of the cluster, so it is model-checked in Murphi, by ``make model``, at
the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Model
     - Scope
   * - ``model/embc_messages.m``
     - The messages between a bank, the miss queue and the AXI side, with
       invalidates. A message that a state does not expect is an error.
       Checks that each row in flight is fetched once, that no stale row is
       installed, that every waiter completes once, and that nothing
       deadlocks.
   * - ``model/embc_pipeline.m``
     - The bank pipeline cycle by cycle, with its tag, touched-bit and
       partial tables and only the stalls and bypasses stated here. Checks
       the partial sums' data and the read-add-write spacing.

The models' sizes, what they leave out, and what they found are added to
this section when they have run. They had not run when this revision was
written.

Resets and crossings
--------------------

Every functional flop has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Only the two reset synchronizers use
asynchronous-reset flops, and ``test_mode`` bypasses them so that the resets
are controlled from the pins during test.

``core_rst_n`` asserts the core domain's reset at once and releases it two
``core_clk`` edges after it rises. Every port valid and ready of the core
domain (``lkp_ready``, ``sum_valid``, ``axi_arvalid``, ``axi_rready``) is
ANDed with the synchronized reset, so it falls as soon as ``core_rst_n``
falls. Every clock gate opens while its domain's reset is asserted, so gated
flops take their synchronous reset. Each clock must run for at least four
cycles while its reset is held. After the release the banks clear their
tags (32 sets) and the sketch clears its counters (256 words). Core reset
clears ``CTRL.ENABLE`` and ``BASE``, so no lookup is accepted until software
has programmed ``BASE`` and set ``CTRL.ENABLE``.

``fab_rst_n`` is a synchronous reset of the AHB port in the fabric domain.
``ahb_hreadyout`` is high while it is low, and an access in the first cycle
after it rises is taken. ``fab_rst_n`` is also synchronized into the core
domain, where it resets only the core half of the register crossing and
leaves the configuration and counters as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - ``core_rst_n``
     - into core
     - ``embc_reset_sync``
   * - ``fab_rst_n``
     - fabric to core
     - ``embc_reset_sync``, resets the core half of the crossing only
   * - Core reset state
     - core to fabric
     - ``embc_sync``. While it is set, every AHB access ends with ERROR
       and starts no crossing.
   * - ``req``
     - fabric to core
     - ``embc_sync``, four-phase level
   * - ``req_write``, ``req_index``, ``req_wdata``
     - fabric to core
     - Held stable while ``req`` is high, sampled after ``req`` is seen
   * - ``ack``
     - core to fabric
     - ``embc_sync``, four-phase level
   * - ``ack_rdata``
     - core to fabric
     - Held stable while ``ack`` is high
   * - ``irq_level``
     - core to fabric
     - ``embc_sync``, then the ``irq`` register

No crossing starts until both halves are idle, and a crossing under way when
the core reset asserts ends with ERROR. Each synchronized signal is a level
or one bit of the handshake, never a bus value.

Floorplan
---------

Outline and areas
~~~~~~~~~~~~~~~~~

The cluster is about 440 x 211 um, four partitions of 198 x 99.5 um around
a vertical spine 44 um wide and a horizontal channel 12 um tall. The spine
and the channel together form the top's region.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Quantity
     - Value
   * - Bank macros: 4 x 68.1 + 8 x 702.2 + 4 x 280.9 um2
     - 7,014 um2
   * - Partition outline, 198 x 99.5 um
     - 19,701 um2
   * - Placed area at 56% utilization (cells and macros)
     - 11,033 um2
   * - Left for 25,000 cells
     - 4,019 um2, 0.161 um2 (11 sites) a cell, padding included
   * - Partition area outside the macros
     - 12,687 um2, of which the cells fill 32%
   * - Cluster width, 2 x 198 + 44 um
     - 440 um
   * - Cluster height, 2 x 99.5 + 12 um
     - 211 um, aspect 2.09
   * - Cluster area
     - 92,840 um2
   * - Top region, 44 x 211 + 12 x 396 um
     - 14,036 um2
   * - Sketch macros, 4 x 8.36 x 42 um
     - 1,404 um2
   * - Top's 19,000 cells at 0.161 um2
     - 3,054 um2
   * - Top region utilization (cells and sketch)
     - 32%, or 39% of the spine outside the sketch if every cell sat there
   * - All macros
     - 29,460 um2, 32% of the cluster

The cell area per cell is an estimate from the partition's outline, and the
first synthesis replaces it. Outlines are whole numbers of placement rows
(0.27 um) and sites (0.054 um), and the channel stays at most 12 um after
that rounding.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Place
     - Contents
   * - Spine, north end
     - Miss queue, AXI stage, invalidate stage
   * - Spine and channel crossing
     - Steering, bag tracker, drain control, combine, clock entry to the
       partitions
   * - Spine, south end
     - Sketch macros, registers and their crossing, reset synchronizers,
       scan and test muxing
   * - Channel, west
     - Lookup input stage and repeaters from the west edge
   * - Channel, east
     - Output stage and repeaters to the east edge

The sketch macros form two facing pairs, each 2 x 8.36 um plus a channel of
at most 12 um, so at most 28.7 um of the 44 um spine. Stacked, the two pairs
take 84 um of the 99.5 um between the channel and the south edge.

``u_bank0`` (NW) is placed R0 with its pins on its east edge, ``u_bank1``
(NE) MY, ``u_bank2`` (SW) MX and ``u_bank3`` (SE) R180, so that every
partition's pins face the spine.

Partition
~~~~~~~~~

The macros of a partition sit in two bands, one along each long edge. Each
band holds, from the far end towards the spine, one partial-sum pair, then a
gap for the lanes and the drain buffer, two row-store pairs and one tag pair.
All four macro kinds have their pins on one short side, so each pair is one
macro mirrored (MY) and one at R0, with their pin edges facing across a
shared 10 um channel. A row-store pair holds one way, so each 128-bit read
comes from one pair. The lookup, tag and miss logic and the port registers
lie between the tag pairs and the spine edge.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Quantity
     - Value
   * - Macro width in a band, 2 x 8.36 + 4 x 16.72 + 2 x 6.08 um
     - 95.8 um
   * - Four pair channels of 10 um
     - 40 um
   * - Band length used, of 198 um
     - 135.8 um
   * - Left, half for the lanes' gap and half at the spine edge
     - 62.2 um, 31.1 um each
   * - Middle strip between the row-store bands, 99.5 - 2 x 42 um
     - 15.5 um
   * - Middle strip between the partial-sum pairs, 99.5 - 2 x 33.6 um
     - 32.3 um

Every gap between macros, between partitions, and from a partition to the
channel is at most 12 um.

Pins
~~~~

Pins on a vertical edge use the horizontal layers M4 (48 nm pitch) and M6
(64 nm), and pins on a horizontal edge the vertical layer M5 (48 nm).

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 14 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Spacing and span
   * - West
     - ``lkp_``
     - 50
     - M4
     - Two tracks, 4.8 um of the 12 um channel mouth
   * - East
     - ``sum_``
     - 264
     - 132 on M4, 132 on M6
     - One track, 6.3 um on M4 and 8.4 um on M6 of the 12 um channel mouth
   * - North
     - ``axi_`` (206), ``inv_`` (41)
     - 247
     - M5
     - Two tracks, 23.7 um of the 44 um spine
   * - South
     - ``ahb_`` (86), ``irq``, ``scan_`` (161), ``test_mode``, clocks and
       resets (4)
     - 253
     - M5
     - Two tracks, 24.3 um of the 44 um spine
   * - Partition, spine side
     - All bank ports
     - 647
     - 324 on M4, 323 on M6
     - Three tracks, in three groups, up to 82.4 um of 99.5 um

A partition's pins take M4 and M6 in turn, each on every third track, so
that 99.5 um holds 691 pins on M4 and 518 on M6. They start at the edge's
end next to the channel crossing, which is the same end in every
orientation. The partial sums, completions, drain, clock and reset (276
pins) start at 4% of the edge, the lookups, invalidates, scan and
``bank_ready`` (135) at 40%, and the fill and miss channels (236), which
come from the spine's north end, at 60%. The last group ends at 82.4 um.

The sums port decides the channel's height. Its 264 pins (256 data, 4 slot,
valid, ready, last and error) must leave through the channel mouth. A 12 um
mouth has 250 M4 tracks and 187 M6 tracks. At two-track spacing the two
layers hold 125 + 93 = 218 pins, too few, so the sums pins use one-track
spacing, 132 on each layer. No top strap or clock trunk may lie in the last
20 um of the channel, to leave those tracks free.

Budgets across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides of the boundary, so each
boundary path runs from a flop through one buffer and at most 12 um of wire
on the top's side into the partition, and through the partition's own depth
(a buffer at the pin and up to 10 um of wire) to a flop. The figures take
the SS scan flop (``SDFHx1``) at 20 ps clock slew and 4 fF load. Skew between
a top register and a partition register is taken at the cluster's limit of
100 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Into the bank, ps
     - Out of the bank, ps
   * - Clock to output of the top's flop
     - 115
     -
   * - Buffer and 12 um of M4 on the top's side (20 ohm/um, 0.19 fF/um,
       2.3 fF counted in the driver)
     - 26
     - 26
   * - Skew
     - 100
     - 100
   * - Setup of the top's flop
     -
     - 45
   * - Top's share
     - 241
     - 171
   * - Budget in the bank's constraints
     - 300
     - 300
   * - Left to the bank, 1,250 - 37.5 - 300
     - 912.5
     - 912.5
   * - Bank's own depth and setup, or clock to output and depth
     - 70
     - 140

The bank's constraints set 300 ps of input and output delay on every port
but ``clk``. The budget leaves the top about 60 ps more than a 12 um route
needs, enough for a top register up to about 120 um from the pin with two
repeaters. The bank keeps 912.5 ps, far more than its port registers need.
The minimum delays are 0, and hold across the boundary is timed flat and
repaired on the top's side.

Layers, power and clock
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry only power. A partition has M1 and M2 rails, M5 and M6 straps and its
supply pins on M6. The top adds M7 straps, an M8 and M9 mesh, and its supply
pins on the M9 straps.

The static drop limit of 3% a rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - At 0.63 V
   * - Cluster total
     - 3%
     - 18.9 mV
   * - Top grid, M7 to M9 and the top's own rails
     - 2%
     - 12.6 mV
   * - Partition grid, M1 to M6
     - 1%
     - 6.3 mV

Each partition's macros draw 8 x 2.5 + 4 x 2.0 + 4 x 0.6 = 30.4 mW
(48 mA), 121.6 mW (193 mA) for all four, against 4.8 mW (7.6 mA) for the
sketch. All of that current, and the partitions' cell current, flows through
the top's grid. The top's analysis therefore loads each partition instance
with the power of that partition's own run, which is the sign-off's default
for a hardened block, and the top's run is checked to include it. These
macro powers are the specification's figures, not measurements.

``core_clk`` enters on the south edge and runs up the spine to the crossing,
where it feeds the four partition clock pins and the top's own tree. The
cluster's skew limit of 100 ps includes the partitions' registers, so the
top's tree allows for each partition's insertion delay. Clock gates are ICG
cells behind ``embc_clock_gate``, with their test enable on ``scan_en``.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

These rules come from the product's yield review and are final.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - How it is met
   * - Clock trunks on M5 and M6 in partitions, M6 and M7 at the top. Only
       the last 10 um to a leaf buffer may be lower.
     - Clock tree layer settings at each level.
   * - One site of padding on each side of every cell with five or more
       signal pins, scan flops included.
     - Placement padding set by a query over cell masters before
       placement.
   * - Every fourth M7 track over the cluster is kept for chip routes.
     - Routing blockages on those tracks. 440 um holds 6,875 M7 tracks, of
       which 1,719 are kept and 5,156 are left to the top. M7 straps are
       placed off the kept tracks.

The report from the routed databases gives the trunk wire by layer, shows no
trunk lower than allowed beyond the last 10 um, no signal shape on a kept
track and no padding violation.

Test
----

The design is full scan, with two modes, functional and scan shift. Each
chain lies in one clock domain and holds at most 500 flops. The widths are
fixed now and the flop counts come from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Domain
     - Count
     - Flops at most
   * - Each bank
     - core
     - 16
     - 8,000
   * - Top
     - core
     - 15
     - 7,500
   * - Top
     - fabric
     - 1
     - 500
   * - Cluster
     -
     - 80
     -

A domain with ``F`` flops in ``N`` chains gets chains of ``ceil(F / N)``
flops, which must not exceed 500. ``scan_in[15:0]`` and ``scan_out[15:0]``
are the top's chains (bit 15 the fabric one) and bits ``16*b+31:16*b+16``
bank ``b``'s. Synchronizer flops are scanned, but no chain ends on a
synchronizer's first stage. ``scan_en`` gets a buffer tree.

Size and throughput
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Estimate
     - Specification's limit (``cells``)
   * - ``embc_bank``
     - 25,000 cells
     - 50,000
   * - ``embc_cluster``, own cells
     - 19,000 cells
     - 38,000
   * - Cluster, all levels
     - 119,000 cells
     -

The cell counts are estimates until the first synthesis.

The throughput goal follows from the sum engine. A beat of 128 bits is 8
BF16 values, and 8 lanes add one beat a cycle, so a bank sums a 64-value row
in 64/8 = 8 cycles. Four banks then finish 4 rows every 8 cycles, a row every
2 cycles for the cluster, which is 500 rows in 1,000 cycles. The workload
run of the cluster testbench (``+test=workload``) prints
``FIGURE rows_per_kcycle N``, the lookups accepted per 1,000 core cycles over
a steady-state window of 8,000 cycles at full hit rate, with bags of 16 to
64 rows and the halving pass active. The specification's goal is 500, which
is the banks' peak rate, so the run's keys must keep all four banks busy,
taking the banks in turn. With ``LANES`` = 4 the same arithmetic gives 250,
below the goal.
