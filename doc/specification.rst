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
about 136,300 cells over both levels (run r11) and 68 SRAM macros. This
document describes how the design works. What is seen at the cluster's
ports and registers, with every outcome a testbench checks, is specified in
*Culcairn-EMBC interface*. The faults found in the plan and their fixes are
listed in *Culcairn-EMBC design review*, and what the chip team needs to
place the cluster is in *Culcairn-EMBC integration notes*.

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
     - 96 chains in and out, scan enable, static test select
     - in/out
     - both
     - 500 ps, 4,000 ps in shift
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
     - Registers lookups at the west edge and issues them in order from a
       queue. ``lkp_ready`` is a register. It is high while the edge,
       steering and queue stages hold fewer than 4 lookups, ``CTRL.ENABLE``
       is set, every bank reports ``bank_ready`` and the sketch is ready
       (each registered once first). ``ENABLE`` stops only the port. A
       lookup taken at the port is issued while ``ENABLE`` is clear too,
       and waits only for the banks and the sketch to be ready, for a
       lookup credit of its bank and for its slot (see `Lookups and
       hits`_).
   * - Steering
     - Computes ``H = fold7(key)``, the XOR of the 7-bit chunks
       ``key[6:0]``, ``key[13:7]``, ``key[20:14]``, ``key[27:21]``,
       ``key[34:28]`` and ``{2'b00, key[39:35]}``. The bank is ``H[1:0]``
       and the set ``H[6:2]``. Invalidates are steered the same way, so
       every lookup and invalidate of one key goes to one bank.
   * - Invalidate stage
     - Registers invalidates at the north edge and sends them to their
       bank and to the miss queue.
   * - Sketch
     - Count-min sketch of 4 rows of 1,024 8-bit counters, one 256x32 macro
       a row. Gives each lookup the tier of its estimate 3 cycles after the
       lookup. Never stalls a lookup.
   * - Miss queue
     - 32 entries, each with a 40-bit key, up to 4 waiters, a stale flag and
       an error flag. A port register for each bank's messages, a round
       robin into a match stage (the 40-bit compare) and a decision stage.
       Issues AR requests, routes R beats to the owning bank under a credit
       count for each bank, and drives ``axi_rready`` from a register.
   * - Bag tracker
     - For each slot: ``open``, ``last_seen``, ``outstanding[7:0]`` and
       ``error``. A slot whose last row has been seen and whose outstanding
       count is zero goes to the drain queue.
   * - Drain control
     - Requests the drains of up to four completed bags ahead, and sends a
       bag from all four banks once every bank holds it and the output
       stage has room for 8 beats.
   * - Combine
     - Four FP32 lanes, each a two-level adder tree computing
       ``(P0+P1)+(P2+P3)``. Takes one beat from all four banks every other
       cycle, elements 0 to 3 in the first cycle and 4 to 7 in the next.
       Latency 7 cycles.
   * - Output stage
     - 16 beat entries and an output register at the east edge.
   * - Registers
     - AHB-Lite subordinate in the fabric domain, with the registers
       themselves in the core domain behind a request and acknowledge
       crossing.

A lookup passes at least 8 register stages on its way to the bank: the west
edge, steering, at least one cycle in the queue, the issue register that
feeds the sketch, three stages of delay while the estimate is read, and the
bank port register. An invalidate passes exactly 3: the north edge,
steering and the bank port register. The miss queue applies an invalidate in
its decision stage, 4 cycles after the edge, ahead of any bank message in
that cycle.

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
     - A queue of 8 rows, served by hits and replays. Reads 128 bits of a
       row a cycle and adds them in ``LANES`` FP32 adders into 256 bits of
       partial sum by read-add-write.
   * - Fill path
     - An 8-beat fill buffer. Writes admitted beats to the row store, or
       adds streamed beats into each waiter's partial, one waiter a cycle.
   * - Drain buffer
     - Up to four drain requests, and a fall-through queue of 10 beats of
       256 bits read from the partial-sum macros and sent to the combine.

A row is 8 beats of 128 bits. With ``LANES`` = 8 the sum engine adds one
beat a cycle, so a row takes ``64/LANES`` = 8 cycles. ``LANES`` = 4 is also
legal and halves the rate. It then reads the row once a beat and spends a
cycle on each half of it, on two partial-sum macros at a time, while a drain
read still takes a whole cycle. The design uses 8 lanes (see
`Size and throughput`_).

Protocols between the top and a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank port is registered inside the bank and driven from, or captured
into, a register at the top. ``rst`` is the core domain's synchronous reset.
It comes from two registers of the synchronized core reset, one for the
top's own logic and one for the four banks, and is registered again in each
bank.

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
     - Credits. The top starts with 4 and takes one at the issue decision.
       A returned ``lkq_credit`` counts one cycle after it arrives.
   * - Invalidates, top to bank
     - ``inv_valid``, ``inv_key[39:0]``, ``inv_set[4:0]``
     - No flow control. At most one in any four cycles.
   * - Miss requests, bank to top
     - ``msq_valid``, ``msq_ack``, ``msq_key``, ``msq_slot``,
       ``msq_admit``, ``msq_pend``, ``msq_set``, ``msq_way``,
       ``msq_entry``
     - A one-cycle pulse for each message, one message outstanding.
       ``msq_ack`` = 0 is a miss request. ``msq_way`` is the chosen victim
       and means something only with ``msq_admit`` = 1. A request from a
       pending match has ``msq_pend`` = 1 and ``msq_admit`` = 0.
       ``msq_ack`` = 1 is an install acknowledgement of ``msq_entry``, and
       carries its set and way. Its key and slot fields mean nothing.
   * - Miss answers, top to bank
     - ``msa_valid``, ``msa_code[1:0]``, ``msa_entry[4:0]``
     - Exactly one answer for each message, 4 cycles after it when the
       miss queue is not contended: 0 allocated, 1 merged, 2 retry,
       3 acknowledgement taken. ``msa_entry`` is the merged, new or
       acknowledged entry, or ``msq_entry`` echoed for a retry. The bank
       does not use it, because answers return in message order.
   * - Fill beats, top to bank
     - ``fil_valid``, ``fil_entry``, ``fil_beat``, ``fil_data[127:0]``,
       ``fil_last``, ``fil_error``, ``fil_stale``, ``fil_admit``,
       ``fil_set``, ``fil_way``, ``fil_count``, ``fil_slots[15:0]``,
       ``fil_credit``
     - Credits. The top starts with 8 for each bank. Beats of one entry
       arrive in order 0 to 7, and beats of different entries interleave
       freely. ``fil_beat`` is counted for each entry by the top.
       ``fil_error`` is sticky from the first error beat. ``fil_stale``
       includes an invalidate applied in the same cycle and is final on
       the last beat. ``fil_count`` and ``fil_slots`` are final from the
       first beat of a streamed fill and on the last beat of an admitted
       one. Waiter slots above ``fil_count`` read zero.
   * - Row completions, bank to top
     - ``don_valid``, ``don_slot``, ``don_error``, ``don_lost``
     - At most one a cycle, sent after the row's last partial write has
       completed. ``don_lost`` is a level for each cycle, see
       `Sum engine and drains`_.
   * - Drain
     - ``drn_req``, ``drn_slot``, ``drn_ready``, ``drn_go``,
       ``prt_valid``, ``prt_beat``, ``prt_data[255:0]``, ``prt_touched``
     - See `Sum engine and drains`_.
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

BF16 element ``e`` of a fill beat is ``fil_data[16e+15:16e]``, and element
``8j+e`` of a row is in beat ``j``. This is bits ``16e+15:16e`` of AXI beat
``j``, little-endian.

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
miss. On a hit the tag stage queues the lookup for the sum engine and
rewrites the way's tier with the lookup's tier if they differ. The sum
engine reads the row beat by beat and adds beat ``j`` into the partial at
``{slot, j}``.

The input stage holds a lookup whose slot has ``last_seen`` set or 255 rows
outstanding. Because the bag tracker sees the previous issue one cycle late,
the input stage also checks the lookup it issued one cycle earlier, both for
a last row of the same slot and for a count already at 254 or more. The
count never passes 255.

A touched bit for each partial address (128 a bank) is tested as each beat
issues. An untouched address is written without a read, and is then marked
touched. The write still passes through the adder, as the row's value plus
-0, which gives ``canon(widen(row))``. The drain clears the bit of each beat
it reads. Beat ``j`` of the next row of the same bag reaches the same address
8 cycles later, so the read-add-write loop must close within 8 cycles. It
takes 7 from issue to write, and an address check keeps any two accesses to
one address at least 7 cycles apart, whatever their source (streamed beats,
replays, the sum engine's own beats, untouched writes).

The sketch
~~~~~~~~~~

The tier of a lookup is the bit length of its estimate, the smallest of its
four counters (0 for 0, 1 for 1, 2 for 2 and 3, up to 8 for 128 to 255).
Row ``r`` of the sketch uses the 10-bit index ``I_r`` of the key, with word
address ``I_r[9:2]`` and counter ``I_r[1:0]``. With ``c0`` to ``c3`` the
10-bit chunks ``key[9:0]``, ``key[19:10]``, ``key[29:20]`` and
``key[39:30]``, and ``rot(x, n)`` a left rotation of a 10-bit value by
``n``, ``I_r = c0 ^ rot(c1, a) ^ rot(c2, b) ^ rot(c3, c)``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12

   * - Row
     - a
     - b
     - c
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 3
     - 6
     - 9
   * - 2
     - 7
     - 4
     - 1
   * - 3
     - 5
     - 1
     - 2

Each lookup reads its four words in the cycle after it is issued. A lookup
read always wins the macro ports, so reads are skipped only while the
counters are being cleared after reset (256 cycles). Every odd-numbered
lookup after the core reset (the first, the third, and so on) also writes
its four counters back plus one, saturating at 255. These writes wait in a
two-entry queue and go out in cycles without a read. A read takes forwarded
data from the queue, so read-modify-writes apply in read order. An increment
that finds the queue full is skipped. At one lookup every 2 cycles this keeps
each sketch port 75% busy.

A halving pass shifts every counter right by one. Only written increments
are counted, and the count is held at 0 while ``CTRL.HALVE_EN`` is clear. A
pass starts as soon as the count is at or above ``HALVE_PERIOD``, also after
a write that lowers ``HALVE_PERIOD`` below it (so a period of 0 gives
back-to-back passes), and restarts the count. It walks the 256 words with the
same address in all four rows, reading a word only when the write queue is
empty, so that its write has room and never overwrites an increment. A pass
always finishes once started, and ``STATUS.HALVING`` falls when the read of
word 255 is issued.

Every skipped read or write counts once in ``CNT_SKETCH_SKIPS``, and a
skipped read gives the lookup tier 0. The sketch only decides which rows are
cached. It never changes a sum.

Misses and admission
~~~~~~~~~~~~~~~~~~~~

A way is a victim candidate only when it is neither pending, reserved nor
busy, whatever its valid bit. A way is busy while any row in the sum engine
queue reads it, the row being summed included. Rows queued only to report an
error do not count. Among the candidates the lowest invalid way is taken
first, else the way with the lowest tier, the lowest way winning a tie. The
row is admitted if the victim is invalid or the lookup's tier is greater than
the victim's. Otherwise, or when no way is a candidate, the row is streamed.

On a miss the bank sends a miss request to the top and waits for its
answer. The miss queue answers:

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Answer
     - Condition
     - Bank's action
   * - allocated
     - A free entry, no entry of the same key (stale or not), and
       ``msq_pend`` = 0.
     - If admitted, writes the victim way pending with the new key and the
       lookup's tier. The lookup is the entry's first waiter.
   * - merged
     - An entry of the same key that still merges and has fewer than 4
       waiters.
     - The lookup becomes a waiter. No tag changes.
   * - retry
     - Anything else.
     - No tag changes. The lookup stays at the head of the lookup queue and
       reads the tags again the next time the tag stage is free, with no
       back-off.

An admitted entry stops merging at its last beat, a streamed entry at its
first beat, and a stale entry never merges, so a matching request gets retry
until the entry retires. A new entry takes the lowest free entry number. An
entry allocated in the cycle before an invalidate's decision is caught by a
forward compare and marked stale. The miss queue issues one AR for each
allocated entry, an 8-beat INCR burst of 16-byte beats at ``BASE + key*128``
with ARID equal to the entry number. The lowest pending entry goes first,
with at most one AR every 2 cycles.

Fills
~~~~~

R beats are routed to the owning bank by their ID under fill credits. Each
bank has an 8-beat fill buffer and the top keeps a credit count for each
bank. ``axi_rready`` is a register, high only while every bank that owns an
outstanding entry has at least two credits, and high while nothing is
outstanding. The credits are taken from the fill port register, and the beat
still being routed is counted against every bank. A bank owns an entry from
its allocation until the entry's last beat has been received. ``axi_rready``
must come from a register because an R input that arrives 625 ps into the
cycle and an rready output due 625 ps before its end leave no time for logic
between them.

An admitted fill writes its beats to the row store at ``{set, beat}`` in its
way's pair. A fill write takes priority over a queued row that reads the
same way, which waits. After the last beat the bank completes the fill in
this order: it queues the waiters' replays directly in the sum engine queue
(or one error completion each), reads the tag, writes it, and then sends the
acknowledgement on the miss channel.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Last beat
     - Bank's action
   * - Not stale, no error, way still pending
     - Queues one replay for each waiter, sets the tag valid and sends the
       acknowledgement.
   * - Stale, or way reserved, and no error
     - Queues the replays, writes the way invalid at once and sends the
       acknowledgement. The queued replays keep the way busy until they have
       read it, so it is no victim meanwhile.
   * - Any error
     - The beats were still written to the row store. No replays. Each
       waiter gets one completion with ``don_error``, the way is written
       invalid and the acknowledgement is sent.

The replays never wait on the miss queue, so no entry can be held up by a
full lookup queue. An admitted entry retires when the top takes its
acknowledgement, whether the row was installed or not.

A streamed fill adds each beat into each waiter's partial, one waiter a
cycle, and gives one completion a waiter after the last beat's adds. Its
entry retires in the cycle its last beat is routed to the bank, with no
acknowledgement. If it has an error, the beats with ``fil_error`` before the
last are dropped, and on the last beat each waiter gets one completion with
``don_error`` and no add. Beats before the error were already added, but the
bag is flagged and leaves as zero anyway.

An R beat whose RRESP is not OKAY marks its entry's error. EXOKAY counts as
an error too, because a read manager never asks for exclusive access. A fill
with an error is never installed. Its rows count as summed, and each
waiter's bag is flagged, so that bag leaves with ``sum_data`` zero on every
beat and ``sum_error`` set. ``CNT_FILL_ERRORS`` counts the fill once, 2
cycles after its last beat, and the error status captures its key.

Invalidates
~~~~~~~~~~~

An invalidate clears a valid tag with its key and turns a pending tag with
its key into reserved. An in-flight entry with that key becomes stale. Its
existing waiters use its data, it is not installed, and later lookups of the
key retry until it retires and then fetch again. An invalidate that reaches
a bank before ``bank_ready`` is dropped, because the tags are being cleared
and hold nothing. Lookups that reach it before ``bank_ready`` are queued but
not processed.

An invalidate can reach the bank while its tag stage waits for a miss answer
for the same key. The way is then not yet pending, and only the miss queue
knows that the entry is stale. The stale flag therefore travels with every
fill beat, and the bank installs only if it is clear on the last beat and
the way is still pending.

Sum engine and drains
~~~~~~~~~~~~~~~~~~~~~

The partial-sum macros have one read port, and each cycle the sum engine
issues one access in this order: a drain read that has waited its full
bound, a streamed beat, a beat of the queued row at the head, and a drain
read in a cycle with nothing else to issue. A drain read also rides beside
any access that reads no partial, which at full hit rate means the
untouched first-row writes of each bag, because those are the only cycles
with the read port free. A drain beat whose touched bit is clear needs no
read at all. It is granted in the cycle it is offered and enters the drain
buffer as zero in the next, as a read beat would, so a bank with no row of a
bag spends no read cycle on its drain.

At full hit rate the read port is exactly full. A bag of ``R`` rows in a
bank takes ``8(R-1)`` reads for its rows and 8 for its drain, which is the
sum engine's ``8R`` cycles. The 8 free reads of a bag's first row therefore
drain one earlier bag, and a drain must never wait for a free read that has
already gone. A bag completes only when its last row is summed in all four
banks, and its request reaches a bank a few cycles later, by which time that
bank has usually started the first row of the next bag. The drain is then
read beside the first row of the bag after next, up to about ``8 x 16`` =
128 cycles after the request when bags have 64 rows. For this reason drains
are requested ahead and queued in each bank, and the bound after which a
drain preempts the sum engine is 255 cycles, the most the wait counter
holds. It covers bags of up to 32 rows in each bank (128 rows at equal work).
When the next bag has more rows in a bank, that bank's drain waits past the
bound and preempts, and each such drain costs it 8 sum-engine cycles. The
other banks then wait on the input, which waits on that bank, so the whole
cluster loses the rate: bags of 136 rows gave 486 rows per 1,000 cycles (run
r10). A drain past its bound still rides beside an access that reads no
partial, and preempts only an access that reads one, so it never throws away
a free read. At 4 lanes a row takes 16 cycles, and the bound covers about 16 rows
of a bag in each bank.

When the bag tracker sees a slot with its last row seen and no row
outstanding, the slot enters the drain queue. The drain control pulses
``drn_req`` with the slot to all four banks as soon as the slot is at the
queue's head and fewer than four bags are requested and not yet sent, one
request a cycle at most. Each bank queues up to four requests and reads the
head's 8 beats in order into its drain buffer, as above. The bound counts
from the cycle a request reaches the head of that queue. A beat is offered
only while the drain buffer has room for it, counting a beat read in the
cycle before, so a read, forced or not, always has a place for its beat.

The drain buffer is a fall-through queue of 10 beats. Beats enter at the
tail and step down one entry a cycle into free entries, and the head entry
drives ``prt_data``, so the buffer needs no read multiplexer. A bank pulses
``drn_ready`` for one cycle when the eighth beat of a bag enters its
buffer. The drain control counts the pulses of each bank and, once every
bank holds a whole bag, no bag is being sent and the output stage has room,
pulses ``drn_go``. The ``drn_go`` pulse also reserves that room. Each bank
sends its first ``prt_valid`` 2 cycles after ``drn_go`` reaches its pin,
then one beat every other cycle, with ``prt_data`` zero whenever
``prt_touched`` is 0. The combine takes a beat when all four ``prt_valid``
are high. The drain control takes the slot and error flag of the bag from
its own record of the requests, in request order. A bank sends a bag over
16 cycles and takes the next ``drn_go`` at its pin no earlier than the cycle
of its last beat, 16 cycles after the previous one, and drops an earlier
one. The drain control pulses ``drn_go`` at most once every 16 cycles, so
bags that are ready follow one another on the combine with no gap.

A beat needs up to 9 cycles to step from the tail to the head of an empty
buffer, and the first beat of a bag enters at least 7 cycles before its
eighth. The path from the eighth beat's entry through ``drn_ready``, the
drain control's registers and ``drn_go`` to the first ``prt_valid`` takes 6
cycles, so the bag's first beat is at the head a few cycles before it is
sent, and each later beat follows it. A buffer a few beats deeper, or a
shorter path, would send the first beat before it reaches the head.

A bag's final partial could also be captured as it is written, without a
read, but only when the bank knows that write is the bag's last in that
bank. The design does not do this, because the bank port carries no close
for a slot, and with requests queued ahead every drain finds its free reads
at full hit rate.

Each bank also reports ``don_lost`` in every cycle in which its sum engine
had a row waiting (a queued hit or replay, or a streamed beat) and issued no
beat of it. The registers count it in a measurement window (see the
interface's register table), which is how the workload run measures
``sum_cycles_lost``.

The bag tracker sees a completion 2 cycles after ``don_valid`` and queues it
one cycle later. Completions from several banks in one cycle are queued bank
0 first. A slot is free for a new bag one cycle after its last beat is taken
on the sums port.

The output stage holds 16 beats and an output register. It has room for
another bag while the beats it holds and the beats reserved stay at most 8.
``sum_valid`` rises 2 cycles after a beat enters an empty buffer, and may
fall between beats of one bag.

Ordering rules
~~~~~~~~~~~~~~

Each tag operation reads the tags in one cycle and writes them in the next,
and the next operation reads only after that write. An invalidate takes the
tag port first, but waits while a lookup or a fill completion is between its
read and its write (at most 2 cycles). A fill completion comes before a
lookup or a retry. A hit takes 3 tag-port cycles, and its tier rewrite is
written in the cycle the row enters the sum engine queue. An invalidate
takes 3 cycles, or 2 if nothing matches.

The protocol models (`Protocol models`_) fixed these rules:

#. The miss queue applies an invalidate no later than the bank takes it.
   Otherwise a lookup accepted after the invalidate can miss in the bank and
   merge into the old entry before the miss queue marks it stale. The
   register stages above give this: an invalidate taken at cycle ``i``
   reaches its bank before any lookup accepted at cycle ``i`` or later, and
   the miss queue applies it no later than the bank.
#. The allocation answer reaches the bank no later than the entry's first
   fill beat, so the tag is pending before any beat is written.
#. The stale flag travels with every beat and is final on the last one. An
   admitted fill is installed only if its last beat has no stale flag and no
   error and the tag is still pending. Otherwise the replays read the way,
   the way is written invalid and is no victim until they have read it, and
   then the entry is acknowledged.
#. The bank acknowledges every admitted fill, installed or not. A streamed
   entry retires at its last beat, without an acknowledgement.
#. On the miss channel an acknowledgement goes before a waiting miss
   request, so retries cannot keep an entry from retiring.
#. A retried lookup stays in the tag stage and compares its tags again, so
   the lookup queue fills behind it. This is why replays bypass the lookup
   queue.
#. A tag operation reads in one cycle and writes in the next, and the next
   operation reads only after that write. Otherwise a read in the cycle of a
   write returns the old entry and one of the updates is lost. A hit's tier
   rewrite is such an operation.
#. Streamed beats issue before the sum engine's beats. A drain reads only in
   a cycle in which no read-add-write reads, or preempts both after its
   bound.
#. An untouched beat is written without a read but passes through the same
   loop as a read-add-write, so the address check covers it too.
#. ``axi_rready`` for a cycle is set from the credit count before that
   cycle's accepted beat, and a credit returns one cycle after a
   fill-buffer place frees.

FP32 arithmetic
~~~~~~~~~~~~~~~

Every add in the sum engines, the fill paths and the combine is done by an
instance of one adder module, ``embc_fp32_add``, with a fixed latency of 3
cycles. BF16 widens exactly to FP32. Adds round to nearest even, take
subnormal inputs as zero, flush results below the normal range to zero, and
give the canonical NaN. The adder orders its operands by magnitude, gives an
exact zero the sign ``sa & sb``, and decides underflow on the exact result
before rounding. The combine feeds an absent partial into its tree as -0,
which leaves every canonical value unchanged. A beat that no bank touched,
or any beat of a flagged bag, leaves as +0 in every element. The interface
document gives the exact rules that the sums follow.

Protocol models
---------------

The ordering between tags, the miss queue, invalidates and fills is a main
job of the cluster, so it was model-checked in Murphi before the RTL was
written, at the smallest size at which requests collide. ``make model`` runs
both models outside CI. Each fix from the design review is a constant in the
model. The passing runs keep every fix, and each counterexample run removes
one fix and passes only when the verifier stops on that case's own check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Scope
   * - ``model/msg.m``
     - The messages between one bank, the miss queue and AXI, with
       invalidates. One set of two ways and two keys, a lookup queue of one
       place, a sum engine queue of one row, a miss queue of two entries
       with up to two waiters, fills of 2 beats, and the invalidate sent to
       the bank and to the miss queue as two messages with independent
       delays. A message that a state does not expect is an error. Checks
       that every lookup is summed once, one entry for each key, no fetch of
       a cached row, no way given to two fills, summed data of the right
       key, no data fetched before an invalidate summed for a later lookup,
       and that no state deadlocks.
   * - ``model/pipe.m``
     - The bank pipeline cycle by cycle. Two slots, rows of 2 beats, a
       read-add-write loop of 2 cycles, the touched bits, the address check,
       a sum engine queue of one row, streamed fills with one or two
       waiters, and a 2-beat fill buffer with its credits and registered
       ``axi_rready``. The drain has a queue of 2 requests, a bound of 2
       cycles and a buffer of 3 beats, and the top requests and sends bags
       at times it chooses. A separate run checks the tag port of one way.
       Checks that no access overlaps another on one address, that a beat
       sent as zero received no row of its bag and a read beat holds
       exactly the bag's rows, that no drain beat lands in a full buffer,
       that bags and their beats leave in request order with their data,
       that the fill buffer never overflows, that no tag update is lost,
       and that every bag can leave.

``msg.m`` leaves out tiers (victim choice and admission are free choices),
the sketch, slots beyond one, bag closing and drains, hashing and other
banks, and AR back-pressure. ``pipe.m`` leaves out FP32 values, errors, the
row store port, two streamed fills interleaved, half beats at 4 lanes, the
design's drain sizes (4 requests, 255 cycles, 10 beats), the other banks
(only the delay of requests and sends), the fall-through movement of the
drain buffer and the fixed latency from ``drn_ready`` to the first
``prt_valid``, and every rate, such as the cycles a drain costs the sum
engine. Without errors every row of a bag touches all its beats, so a bag's
beats in a bank are either all read or all sent as zero. The sizes keep
every run well under five minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Run
     - Configuration
     - States
     - Result
   * - ``msg``
     - 2 keys, 2 ways, 2 entries, 2 lookups
     - 1,653,636
     - no error
   * - ``msg_few_entries``
     - 2 keys, 2 ways, 1 entry, 3 lookups
     - 938,499
     - no error
   * - ``pipe_sum``
     - 2 slots, 2-beat rows, 2 rows a bag, 2 requests, bound 2, 3-beat
       buffer
     - 13,836
     - no error
   * - ``pipe_tag``
     - One way, 2 keys, 2 tiers
     - 40
     - no error
   * - 12 counterexample runs
     - One fix removed in each
     -
     - each stops on its own check

Three of the ordering rules above were faults that the models found in the
plan: the miss queue applying an invalidate later than the bank (rule 1),
a tag read in the cycle of a tag write (rule 7), and a miss request taking
the miss channel ahead of a waiting acknowledgement (rule 5). Each
counterexample is also a directed case of the cluster testbench, as listed
in the design review, except those of ``pipe_address_check`` (a streamed
beat that reads a partial in the cycle after an untouched write to it) and
``pipe_drain_room`` (a bank's drain buffer full while its oldest bag waits
for the other banks), which are not yet directed cases.

The drain part of ``pipe.m`` follows the bank's RTL, and writing it fixed
these points:

* A drain beat, zero or read, lands in the drain buffer a cycle after its
  grant, so the room test counts the beat granted in the cycle before.
  Without it, two beats offered in consecutive cycles can both take the
  last place, which the run ``pipe_drain_room`` shows.
* A zero beat costs no read but takes a place in the buffer like a read
  beat, so it is offered under the same room test.
* The wait before a drain preempts counts for the whole request at the head
  of the queue, not for each beat, so once the bound has passed every
  remaining touched beat of that request preempts.
* A touched bit changes a cycle after its access. The address check keeps
  row accesses to one address apart, and a drain tests a bit only once its
  bag is complete in the bank, so no access sees the old bit.
* The top may request the bags complete in a bank in any order, and closes a
  bag that has no row in the bank too. Such a bag drains as zero beats.

Resets and crossings
--------------------

Every functional flop has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Message payloads, drain buffer contents and partial
beat data have no reset, since their valid bits qualify them. Only the two
reset synchronizers use asynchronous-reset flops, and ``test_mode`` bypasses
them so that the resets are controlled from the pins during test.

``core_rst_n`` asserts the core domain's reset at once and releases it two
``core_clk`` edges after it rises. Every port valid and ready of the core
domain (``lkp_ready``, ``sum_valid``, ``axi_arvalid``, ``axi_rready``) is
ANDed with the synchronized reset, so it falls as soon as ``core_rst_n``
falls, and every valid between the units is low while the reset is held.
Only those port outputs take the synchronizer's asynchronous assertion. The
units take the reset from a register behind the synchronizer, and the
registers that take a port's handshake are reset by it, so no enable, select
or clock gate of a register without a reset sees the asynchronous edge.
The synchronized reset is registered once more before the logic, so no port
valid or ready rises before the fourth ``core_clk`` edge after
``core_rst_n`` rises (with ``test_mode`` at 0). The testbench checks this
after every core reset.
A clock gate of flops that have a reset opens while its domain's reset is
asserted, so they take their synchronous reset. The register crossing's
payload registers have no reset, and their gates open only to load them. Each reset must be held for at least four
cycles of its clock, and the core reset also for at least two fabric cycles.
After the release the banks clear their tags (32 sets) and the sketch clears
its counters (256 words). ``STATUS.READY`` rises between the 256th and the
264th ``core_clk`` edge after ``core_rst_n`` rises.
Core reset clears ``CTRL.ENABLE`` and ``BASE``, so no lookup is
accepted until software has programmed ``BASE`` and set ``CTRL.ENABLE``.

``fab_rst_n`` is a synchronous reset of the AHB port in the fabric domain.
``ahb_hreadyout`` is high while it is low, and an access in the first cycle
after it rises is taken. ``fab_rst_n`` is also synchronized into the core
domain, where it resets only the core half of the register crossing and
leaves the configuration and counters as they are. The synchronizer's output
feeds one more core register, ``fab_running``, and nothing else. That
register has no reset, since it samples the synchronizer at every edge, and the
core half's handshake, the service of a request and every write enable take
the fabric reset from that register alone. So the reset's asynchronous
assertion reaches no enable, select or clock gate of the configuration
registers and counters, and a write lands whole or not at all. The core half
must see that reset, so ``core_clk`` must run while ``fab_rst_n`` is low.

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
     - ``embc_reset_sync``, then the register ``fab_running``; resets the
       core half of the crossing only
   * - Core reset state
     - core to fabric
     - ``embc_sync``
   * - ``req``
     - fabric to core
     - ``embc_sync``, four-phase level
   * - ``req_write``, ``req_index``, ``req_wdata``
     - fabric to core
     - No reset, loaded only while ``req`` is low, so held stable while
       ``req`` or ``ack`` is high, through a fabric reset too
   * - ``ack``
     - core to fabric
     - ``embc_sync``, four-phase level
   * - ``ack_rdata``
     - core to fabric
     - No reset, loaded only at the edge that serves a request and raises
       ``ack``, so held stable while ``ack`` is high, through a core reset
       too
   * - ``irq_level``
     - core to fabric
     - ``embc_sync``, then the ``irq`` register

An access completes after the acknowledge has fallen, about 10 fabric cycles
in all. The fabric half follows these rules at the resets:

* While it sees the core in reset, and for 4 more fabric cycles after it
  sees the core leave reset, every access ends with ERROR and starts no
  crossing. The 4 cycles let the core half's acknowledge, raised at the end
  of its reset, come through the synchronizer.
* If it sees the core reset before the acknowledge, the access under way
  ends with ERROR. Once it has seen the acknowledge, the access completes
  with OKAY.
* After its own reset it waits 6 cycles before it raises ``req``. The wait
  lets the acknowledge synchronizer settle, and it covers the acknowledge
  that the core half raises at the end of a core reset released together
  with the fabric reset, which the fabric half then does not see. With the
  1.25 ns that the constraints allow on the acknowledge's path, a wait of 4
  is the least that the unit test of the register halves (``make
  regs-release``) passes, so 6 leaves two cycles of margin.

The core half holds ``ack`` high after a core reset until it has seen
``req`` low, so that a crossing that the fabric side is ending with ERROR
cannot start a new one. A fabric reset leaves the core half idle with
``ack`` low. No crossing starts until both halves are idle. Each
synchronized signal is a level or one bit of the handshake, never a bus
value.

Clock gates sit behind ``embc_clock_gate``, enabled by their function or the
reset, with their test enable on ``scan_en``. A bank has 23: one for each
of the 10 drain-buffer entries, 8 fill-buffer entries and 4 lookup-queue
entries, and one for the streamed-data register. The miss queue has 32, on
the entry fields written only at allocation.

Floorplan
---------

Outline and areas
~~~~~~~~~~~~~~~~~

The cluster is 468.072 x 212.49 um (2.2:1). Four partitions of 201.42 x
99.9 um sit in its corners around a vertical spine 64.8 um wide and a
horizontal channel between the north and south partitions. The spine and the
channel together form the top's region. The core area lies one row (0.27 um)
and four sites (0.216 um) inside each outline, and every size is a whole
number of rows and sites.

The spine was planned at 44.064 um. The top's own logic came out at about
twice its estimate, and in a 44 um spine its rows were 80% full before the
clock tree, so global routing overflowed (design review row A3). At 64.8 um
the rows in the top's region were 58% full at placement (run r06, at the
456.192 um width).

The channel must be at most 12 um, the specification's limit. The partitions
stand on steps of 0.192 um, a multiple of both the M4 and the M6 pitch, so
that every partition pin lies on one of the top's tracks. The north
partitions take the highest step that keeps the channel within the limit.
The channel measures 11.844 um (floorplan target check, run r11).

The partition's width follows from its synthesis. Its cells, taps and
macros at the start of placement fill 56% of a core 3,715 sites wide, and
the partition is 7 sites wider than that, at 55.9%. The top's M7 straps
stand every 1.28 um from the cluster's origin, and its M6 straps begin at
the first M7 strap beside each partition's pin edge. With that strap 0.1 to
0.15 um from the edge, the ends of the M6 straps and their vias left 72 to
93 shorts and spacing faults against the M6 wires that leave the pins, so
the width puts the first strap 0.8 to 1.0 um from both the west and the
east partitions' pin edges.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Bank macros: 4 x 68.1 + 8 x 702.2 + 4 x 280.9 um2
     - 7,014 um2
   * - Partition outline, 201.42 x 99.9 um
     - 20,122 um2 (goal at most 20,800)
   * - Partition core, 200.988 x 99.36 um
     - 19,970 um2
   * - Cells, taps and macros at the start of placement
     - 11,163 um2, 55.9% of the core
   * - Of which cells and taps (23,046 cells at synthesis, run r10)
     - 4,149 um2
   * - Cluster width, 2 x 201.42 + 64.8 + 2 x 0.216 um
     - 468.072 um
   * - Cluster height, 2 x 99.9 + 12.15 + 2 x 0.27 um, where 12.15 um holds
       the channel and the strips beside the partitions' steps
     - 212.49 um, aspect 2.2
   * - Cluster area
     - 99,461 um2 (goal at most 103,000)
   * - Cluster core, 467.64 x 211.95 um
     - 99,116 um2
   * - Top region, the core less the four partitions
     - 18,629 um2
   * - Sketch macros, 4 x 8.36 x 42 um
     - 1,404 um2
   * - All macros, partitions' included
     - 29,460 um2, 30% of the cluster
   * - Rows of the top's region filled at placement
     - 58% (run r06, at the 456.192 um width)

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

Global placement keeps the cell density in the channel's arms at 40% or
less. The arms have only horizontal tracks between the partitions, and the
output stage packed into the east arm overflowed them. With the limit most of
that logic moves into the spine.

The sketch macros form two facing pairs on the spine's axis, each 2 x 8.36
um plus a 10 um channel between their pin edges, so 26.7 um of the 64.8 um
spine. The pairs stand one above the other from the south edge, two memory
grid halos (2 um) apart, and take about 88 um of the height below the
channel.

``u_bank0`` (NW) and ``u_bank2`` (SW) are placed R0, and ``u_bank1`` (NE)
and ``u_bank3`` (SE) MY. Every partition has its pins on its east edge, so
all four face the spine. The plan had the south partitions at MX and R180,
but a partition mirrored about x cannot put both its M4 and its M6 pins on
the top's tracks (design review row A2). A partition's M6 pins lie 4 nm
above its M4 pins modulo 16 nm, as the top's tracks do, and the mirror turns
that into 12 nm.

Partition
~~~~~~~~~

The macros of a partition sit in two bands, one along each long edge. From
the west, each band holds one partial-sum pair, a gap for the lanes and the
drain buffer, two row-store pairs and one tag pair. All four macro kinds
have their pins on one short side, so each pair is one macro mirrored (MY)
and one at R0, with their pin edges facing across a shared 10 um channel. A
row-store pair holds one way, so each 128-bit read comes from one pair. The
lookup, tag and miss logic and the port registers lie between the tag pairs
and the east edge.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Quantity
     - Value
   * - Macro width in a band, 2 x 8.36 + 4 x 16.72 + 2 x 6.08 um
     - 95.8 um
   * - Four pair channels of 10 um
     - 40 um
   * - Band length used, of the 200.988 um core
     - 135.8 um
   * - Left, half for the lanes' gap and half at the east edge
     - 65.2 um, 32.6 um each
   * - Middle strip between the row-store bands, 99.36 - 2 x 42 um
     - 15.4 um
   * - Middle strip between the partial-sum pairs, 99.36 - 2 x 33.6 um
     - 32.2 um

Every gap between macros, between partitions, and from a partition to the
channel is at most 12 um.

The router reaches a memory pin only on a track. Each memory is therefore
moved so that its M4 pins lie on the 0.048 um M4 track grid, and so that its
pin column lies halfway between two M5 tracks. A pin column right under an
M5 track drew the router into stacking a via on every pin, and the stacks
shorted one another (r05). The sketch memories at the top are placed on
tracks the same way.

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
     - Every fourth track from 1 um above the channel's floor, 9.6 um of
       the channel mouth
   * - East
     - ``sum_``
     - 264
     - 132 on M4, 132 on M6
     - Every track, 8.4 um centred in the channel mouth
   * - North
     - ``axi_`` (206), ``inv_`` (41)
     - 247
     - M5
     - Every second track from 8 um into the spine, 23.7 um of its 64.8 um
   * - South
     - ``ahb_`` (86), ``irq``, ``scan_`` (193), ``test_mode``, clocks
       and resets (4)
     - 285
     - M5
     - Every second track from 8 um into the spine, 27.4 um of its 64.8 um
   * - Partition, spine side
     - All bank ports
     - 648
     - 325 on M4, 323 on M6
     - Every third track, in three groups, up to about 82.6 um of 99.9 um

A partition's pins take M4 and M6 in turn, each on every third track. They
start at the partition's own south end. The partial sums, completions,
drain, clock and reset (277 pins) start at 4% of the edge, the lookups,
invalidates, scan and ``bank_ready`` (135) at 40%, and the fill and miss
channels (236) at 60%. In the north partitions the south end meets the
channel crossing. The south partitions are not mirrored about x, so their
south end lies at the cluster's south edge and the partial sums leave them
farthest from the crossing.

The sums port decides the channel's height. Its 264 pins (256 data, 4 slot,
valid, ready, last and error) must leave through the channel mouth. A 12 um
mouth has 250 M4 tracks and 187 M6 tracks. At two-track spacing the two
layers hold 125 + 93 = 218 pins, too few, so the sums pins use one-track
spacing, 132 on each layer. No top strap or clock trunk may lie in the last
20 um of the channel, to leave those tracks free.

Budgets across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides of the boundary, so each
boundary path is one register-to-register path of the core clock, split
between the top and the bank. The top's register sits in the spine and the
bank's pins lie on its spine-facing edge, so the longest route on the top's
side is half the spine plus that edge, about 132 um. The terms below were
derived for the planned 44 um spine (122 um). The wider spine adds about
10 um of route, some 7 ps at the rate of the route terms, within the 10 ps
left in the top's share. The flat timing of both levels checks every
boundary path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Into the bank, ps
     - Out of the bank, ps
   * - Clock to output of the top's flop (DFFHQNx2, SS)
     - 100
     -
   * - Route of 122 um on M4 to M6 with two repeaters
     - 90
     -
   * - Route of 122 um and setup of the top's flop
     -
     - 120
   * - Skew between top and bank registers
     - 100
     - 100
   * - Top's share
     - 290
     - 220
   * - Budget in the bank's constraints
     - 300
     - 300
   * - Left to the bank, 1,250 - 37.5 - 300
     - 912
     - 912

The bank's constraints set 300 ps of input and output delay on every port
but ``clk``. The bank keeps 912 ps, far more than its port registers need.
The minimum delays are 0, because hold counts from the mean clock arrival
with no credit for the top's clock-to-output. Hold across the boundary is
timed flat and repaired on the top's side. In the scan shift mode the
bank's ports get 4,000 ps of the 10 ns period each way.

The thinnest hold paths lie at the top, in flat timing at FF (run r11). The
scan inputs of the combine's output registers (``u_combine.upper_data``,
+3.7 ps in the functional mode) and of the miss queue's key registers
(``u_miss_queue.hold_key``, +4.8 ps, and +5.6 ps in the shift mode) take
their neighbour's output in chain order with little wire between them. The
drain control's partial-sum registers (``u_drain_control.part_data``,
+5.7 ps) take the partitions' outputs across the boundary, where the
partition's clock-to-output is short at FF. Each slack is counted after the
8 ps hold uncertainty. The hold repair after the clock tree works to a
10 ps margin, and 25 ps on the core input ports, on estimated wires and with
the partitions seen through their timing views. With the extracted wires of
both levels timed flat, the slacks above are what is left of that margin.

Layers, power and clock
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry only power. A partition has M1 and M2 rails, M5 and M6 straps and its
supply pins on M6. Its memories get M5 straps 1.35 um apart over them, so
that even a 6 um tag memory has four straps of each net. At 2.7 um a tag
memory had one VSS strap, and the partition's drop was 1.15% against its
1% share (r05). The top adds single-wire M7 straps on ordinary tracks (VDD
on the second track after a kept one, VSS on the second after the next), an
M8 and M9 mesh of 1.6 um straps at a 6.4 um pitch, and its supply pins on the
M9 straps. The top's M7 straps connect down to the partitions' M6 supply
pins, and the sketch memories get M5 straps 2.7 um apart.

Each M7 strap end runs on to 12 nm past its last V7 cut (334 strap ends),
because the grid builder left only 4 nm of M7 beyond that cut where the
design rules ask for 11 nm (V7.M7.EN.1, found by the sign-off command's DRC
in run r11). A single-wire strap is exactly one cut wide, so only its length
can give that enclosure.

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
top's tree takes each partition clock pin as a sink with the insertion delay
of the partition's timing view.

Clock trunks lie on M5 and M6 in a partition and on M6 and M7 at the top,
set by the lowest clock routing layer of each level. The top's trunks have
no wide-spacing rule. Such a wire fits M7 only on the middle track between
two kept tracks, and the router then jogged the trunks down to M5 (r06).

The tree builder would give each memory a clock tree of its own, ahead of
the registers. Each memory clock pin is therefore taken off the clock before
the tree is built. Afterwards a copy of the nearest leaf buffer, fed from
the same branch, is placed at the memory's clock pins and drives them alone.
Hung directly on the nearest leaf, a row-store memory was 63 um from its
buffer and the hold repair needed 4,436 buffers (r05).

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
     - The lowest clock routing layer of each level, and no wide-spacing
       rule at the top. A stage after detailed routing finds any trunk
       wire that the router jogged below the trunk layers away from a pin,
       guides that trunk over the jog on the trunk layers and routes it
       again (one 0.192 um M4 jog in the bank, run r11).
   * - One site of padding on each side of every cell with five or more
       signal pins, scan flops included.
     - Placement padding set by a query over cell masters before
       placement, and again before repair, detailed placement and routing.
   * - Every fourth M7 track over the cluster is kept for chip routes.
     - A routing blockage one wire wide on each kept track, over the whole
       height of the die. The 468.072 um width holds 7,314 M7 tracks, of
       which 1,829 are kept. M7 straps lie off the kept tracks. The
       cluster's abstract closes M7 everywhere but on the kept tracks.

The rules are reported from the routed databases by the project's own check
(see `Verification and sign-off`_): the trunk wire by layer, no trunk lower
than allowed beyond the last 10 um, no signal shape on a kept track and no
padding violation.

Test
----

The design is full scan, with two modes, functional and scan shift. Each
chain lies in one clock domain and holds at most 500 flops. The figures
below are those of the routed netlists on the final layout, from the scan
shift simulation of run r11.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 20 18 20

   * - Chains
     - Domain
     - Count
     - Cluster ports
     - Flops
     - Chain length
   * - Top
     - core
     - 31
     - 30 to 0
     - 13,665
     - 435 to 441
   * - Top
     - fabric
     - 1
     - 31
     - 88
     - 88
   * - Bank ``b``
     - core
     - 16
     - ``32+16b+15`` to ``32+16b``
     - 7,118
     - 443 to 445
   * - Cluster
     -
     - 96
     - 95 to 0
     - 42,225
     - at most 445

A domain with ``F`` flops in ``N`` chains gets chains of ``ceil(F / N)``
flops, which must not exceed 500. The top was planned with 15 core chains
and one fabric chain. Its first synthesis gave 13,357 core flops, which
would make chains of 891, so the top has 32 chains of its own, 31 in the
core domain and one in the fabric domain (design review row A1). The bank's
chains pass through the bank instances' scan ports. Synchronizer flops are
scanned, but no chain ends on a synchronizer's first stage. ``scan_en``
gets a buffer tree. In the functional mode ``scan_en`` has a budget of
250 ps, and the scan ports keep the neighbor's 500 ps (see *Culcairn-EMBC
interface*).

The scan shift simulation of the routed netlists traces each chain's length
and polarity through the netlist, then shifts patterns through it at the
10 ns shift clock and compares the length it measures. All 16 bank chains
and all 96 cluster chains pass (run r11), and a bank netlist with one scan input cut
fails on exactly that chain.

The four-state reset simulation of the RTL starts from unknown values, applies both resets and then
each alone, and fails if any control output of the cluster is unknown once
its reset has acted. It found ``sum_slot``, ``sum_last``, ``sum_error`` and
``axi_arid`` unknown after reset, because their registers had no reset. They
take the core reset since commit 650f2c0, and the simulation passes.

Size and throughput
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 26 16

   * - Level
     - First estimate
     - Planned size after the first synthesis
     - Synthesis of the present RTL (slow corner)
     - Specification's limit (``cells``)
   * - ``embc_bank``
     - 25,000 cells
     - 25,000 cells
     - 23,187 cells and 7,118 registers (run r11), 23 clock gates,
       16 macros
     - 50,000
   * - ``embc_cluster``, own cells
     - 19,000 cells
     - 43,000 cells
     - 43,706 cells, 13,757 registers (run r11)
     - 86,000
   * - Cluster, all levels
     - 119,000 cells
     - 143,000 cells
     -
     -

The top's first estimate was low. Its output stage, miss queue, combine and
drain control hold about 13,400 registers, and the combine's twelve FP32
adders alone are about as large as a bank's eight lanes. The planned size of
the top was therefore corrected to 43,000 cells after its first synthesis,
and the specification's limit is twice that. At the RTL freeze the bank had
21,700 cells, before the drain queue described below. ``LANES`` stays 8: a
trial synthesis with 4 lanes gave about 16,900 cells a bank, further from
the estimate, and half the rate.

The throughput goal follows from the sum engine. A beat of 128 bits is 8
BF16 values, and 8 lanes add one beat a cycle, so a bank sums a 64-value row
in 64/8 = 8 cycles. Four banks then finish 4 rows every 8 cycles, a row every
2 cycles for the cluster, which is 500 rows in 1,000 cycles. That rate needs
the four banks to have equal work, so the workload run of the cluster
testbench (``+test=workload``) feeds a stream in which every four
consecutive lookups go to four different banks, and the grouping runs on
across bag boundaries. Bags have 16 to 64 rows, every lookup hits, and the
halving pass is active. Over a steady-state window of 8,000 core cycles it
prints three figures, read from the measurement window registers:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Meaning
   * - ``rows_per_kcycle``
     - Rows summed by the four banks per 1,000 cycles on the equal-work
       stream. The goal is at least 500.
   * - ``sum_cycles_lost``
     - The most cycles in which any bank's sum engine had a row queued and
       issued no beat, over the same window. Recorded, not bounded.
   * - ``rows_per_kcycle_bagwise``
     - The first figure on bags whose rows are grouped in fours within each
       bag only, so that a bag's last rows go to random banks. Recorded,
       not bounded.

Rows summed are counted rather than lookups accepted. At full rate a bank's
row completions are exactly periodic, while the lookups held between the
port and the banks differ from one window edge to the other. The bag-wise
figure may stay below 500 however the drain is built, because over a window
such a stream gives one bank more than a quarter of the rows, and the
cluster can go no faster than that bank while the others wait on its
credits.

The present design meets the goal. In run r11 the workload run printed 500
for ``rows_per_kcycle``, 0 for ``sum_cycles_lost`` and 498 for
``rows_per_kcycle_bagwise``.

Short bags are bound by the drain path instead. A bank's drain buffer of 10
beats takes the next bag's eighth beat only as the current bag's beats
leave, and the path from ``drn_ready`` to the first ``prt_valid`` takes 6
cycles, so bags of one row that all hit leave one every 18 cycles. The rate
of 500 is given for bags of 16 to 64 rows. Bags of fewer than 14 rows can
fall below it.

The designs tried for the drain are listed below. The first four were
measured on the bag-wise stream by lookups accepted, as the goal was first
stated. The last three were measured with trial builds of the testbench that
count rows summed on the equal-work stream, with only the drain buffer's
depth changed, on seeds 1 to 7, 12 and 20 to 40 (bags of 16 to 64 rows) and
on seeds 20 to 40 with bags of 16, 16 to 24 and 32 to 64 rows. The first
three rows come from run r03, and the last three rows and the second row's
lost cycles from run r10. The fourth row was a trial build on seeds 1 to 3
and 12, before the drain change, and no run record keeps it.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Design
     - Rows per 1,000 cycles
     - Cycles lost a bank
   * - Drains read only in idle cycles or after a 64-cycle bound
     - 455 (lookups)
     -
   * - Drains also read beside untouched first-row writes
     - 487 to 489 (lookups)
     - 164 to 231
   * - As above, with a 256-cycle bound
     - 489 to 492 (lookups)
     -
   * - Drains requested ahead into a 12-beat queue with read pointers,
       128-cycle bound
     - 497 to 499 (lookups)
     - 0 to 14
   * - Drains requested ahead, zero beats without a read, 160-cycle bound,
       fall-through queue of 8 beats
     - 499 to 500
     - 0 to 15
   * - As above, 10 beats (the design)
     - 500 in every run
     - 0
   * - As above, 12 beats
     - 500 in every run
     - 0

The loss was in the drain. At full hit rate the partial-sum read port is
exactly full (see `Sum engine and drains`_), so a drain that waited for an
idle cycle found none and preempted the sum engine, costing 8 cycles a bank
for each bag. Reading drain beats beside the untouched first-row writes
recovered most of that, but with one drain buffer a bank and one bag
drained at a time, a drain often missed the first-row window of the bag
after next and preempted. Requesting drains ahead into a queue removes that
loss, provided the queue has room for a bag's beats when its window comes.
With 8 beats it sometimes had not, because the previous bag was still
waiting for the slowest bank, and a bank lost up to 15 cycles in a window,
always with bags of mixed lengths. Ten
beats, the smallest depth that lost no cycle in any run, cost 514 more
flops a bank than the 8-beat buffer at the freeze, and the fall-through
queue needs no read multiplexer. The bank's outline grows with it, at the
same 56% start utilization (see `Outline and areas`_).

RTL freeze
----------

The RTL was frozen at commit 650f2c0, which gave the sums port's control
fields and the AR ID their reset after the four-state simulation found them
unknown. Every later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and its commit states that reason.

The RTL has changed twice since the freeze, both times in the drain and for
the throughput goal, which stood at 487 against 500 (run r09). Commit
b5ba7c6 requests drains ahead into a queue in each bank, sends untouched
beats as zero without a read, makes the drain buffer a fall-through queue of
10 beats, and adds ``don_lost`` and the measurement window registers. Commit
d82a2cd raises the drain bound from 160 to 255 cycles, lets a forced drain
ride beside free reads and starts a send every 16 cycles. Both were reviewed
(design review rows D1 to E6), and run r10 records them.

The die outlines join the locked limits at the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Outline
   * - ``embc_bank``
     - 195.48 x 99.9 um, 19,528.45 um2 at the freeze. With the drain queue
       201.42 x 99.9 um, 20,121.86 um2 (run r10), against the goal of at
       most 20,800 um2.
   * - ``embc_cluster``
     - 456.192 x 212.49 um at the freeze (runs r06 to r09). With the larger
       partitions 468.072 x 212.49 um, 99,460.62 um2 (run r10), against the
       goal of at most 103,000 um2.

Verification and sign-off
-------------------------

The sign-off command checks, at each level, the testbench on the RTL and the
netlists, coverage, mutants, equivalence, clock-domain crossings, timing in
both modes at the slow and fast corners, the electrical rules, the layout,
the power grid, DRC and LVS. It is configured in ``signoff/``, one file for
each level with the locked limits beside it. The project's own checks cover
what the command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it covers
   * - ``checks/`` (``make checks``)
     - The manufacturability rules on each level's routed database (clock
       trunk layers, no shape on a kept M7 track, padding), the SLVT share
       of each level, the core clock's skew across the whole cluster, and
       setup and hold timed flat across both levels in both modes at the
       slow and fast corners. ``make checks-fail-cases`` shows each check
       failing on a bad input.
   * - ``tools/scanshift.sh`` (``make scanshift``)
     - Scan shift simulation of the routed netlists through every chain,
       with the length and polarity traced in the netlist and measured by
       shifting. A bank netlist with one cut scan input must fail.
   * - ``tools/fourstate.sh`` (``make fourstate``)
     - Four-state simulation of the RTL from unknown values through both
       resets together and each alone, three seeds. No control output of
       the cluster may be unknown once its reset has acted. The seed reaches
       both the simulator and the testbench's clock phase. Up to run r11
       only the simulator got it, so those three runs used the testbench's
       seed 1 alike.
   * - ``tests/floorplan_targets.tcl`` (``make test-floorplan``)
     - The placed design and the flow's settings of each level against the
       floorplan and scan targets: utilization at the start of placement,
       macro pairs and channels, partition orientations and gaps,
       keep-outs, pin sides and layers, the sums pins in the channel mouth,
       routing and clock layers, chain continuity, length and domain.
       ``make test-floorplan-bad`` shows it failing on an edited copy for
       each check. It runs in CI.

Coverage and mutants come from every run of the cluster testbench, and run
on every landing. Four branches that no input reaches are excluded in the
sign-off configuration, each with its reason. The figures below are from the
sign-off command's bench, coverage and mutants checks on each level, in
the whole runs of run r11, with the busy-way rounds in all four banks.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``embc_cluster``
     - 100% (1,472)
     - 100% (625)
     - 29 of 30
     - 18 of 20
   * - ``embc_bank``
     - 100% (542)
     - 100% (255)
     - 28 of 30
     - 17 of 20
   * - ``embc_cluster_eco`` (release 1.1, run r13)
     - 100% (1,484)
     - 100% (630)
     - 29 of 30
     - 18 of 20
   * - ``embc_cluster_14`` (release 1.4, runs r19 and r21)
     - 100% (1,492)
     - 100% (632)
     - 29 of 30
     - 18 of 20

The sign-off command's bars are 26 of 30 and 14 of 20. The busy-way rounds
queue one hit of a way behind nine hits of other sets in its bank, invalidate
the way, and then miss in its set, so that the way is busy but invalid. The
new key must be streamed and then admitted on its second lookup. Each way
takes eight rounds, which put the hit in every place of the sum engine queue.
These mutants survive, in release 1.4's draw too:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Mutant
     - Why it survives
   * - cluster
     - Bit 17 of the lookup counter stuck at 0
     - Only 131,072 lookups after a reset reach it.
   * - cluster
     - Bit 22 of the fill-error counter stuck at 0
     - Only millions of fill errors reach it.
   * - cluster
     - The miss queue writes a waiter slot whatever the request and merge
       conditions
     - Equivalent. It writes only the slot at an entry's waiter count, past
       its last waiter, and a merge that makes that slot a waiter's writes
       the same value in the same cycle. The banks read no slot at or beyond
       the count.
   * - bank
     - A fill-buffer clock gate closed during reset
     - Equivalent. The reset clears the buffer's pointers and count, so an
       entry is read only after its first write since the reset, and every
       use of an unwritten entry is qualified by a count of zero.
   * - bank
     - A drain-buffer entry's clock gate closed during reset
     - Equivalent. The entries have no reset. The reset clears the
       occupancy bits and count, and an entry is sent only after a beat has
       been loaded into it.
   * - bank
     - The fill path writes an admitted fill's last beat again in every
       cycle while it waits for the tag stage to take its completion
     - Each write puts the same data at the same address. It changes only
       how long a queued row of the same way waits for the row store, and
       the specification states no cycle count for that wait, so no test
       from it can tell the two apart.
   * - bank
     - One partial-sum read enable stuck at 1
     - The extra reads return data that no stage takes.
   * - bank
     - The beside-read term ignores a forced drain in the same cycle
     - Probably equivalent. A forced drain already reads the same address
       with the same touched bit.

ECO 1: halving-done interrupt (release 1.1)
-------------------------------------------

Release 1.1 adds an interrupt source for the end of a halving pass:
``HALVE_DONE`` in bit 1 of ``IRQ_STATUS`` and its enable in bit 1 of
``IRQ_ENABLE``. *Culcairn-EMBC interface*, section "Halving-done interrupt
(release 1.1)", specifies its behaviour. Nothing else changes: bit 0, every
other register, every port and the banks are as in release 1.0.

Why an ECO
~~~~~~~~~~

Release 1.0 is signed off and handed off. The change is three flip-flops and
eleven gates in the top's core register block, all in the core domain. A new
pass through synthesis and layout would move every cell of the top and
reopen every sign-off item, so the change is made as an ECO on release 1.0's
routed cluster instead. Every start cell keeps its place and orientation, and
the sign-off command's frozen check shows it. Release 1.0's RTL (locked),
testbench, constraints and flow scripts stay as they are, so ``make`` still
rebuilds release 1.0 unchanged, and the ECO starts from that rebuild.

How it is built
~~~~~~~~~~~~~~~

``eco/rtl.patch`` and ``eco/tb.patch`` hold the change to the RTL and the
testbench. ``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/embc_cluster_eco/sources`` and applies them there.
``designs/embc_cluster_eco.json`` names the patched register block and
testbench and takes every other file from the locked ``rtl/``.
``make eco-synth`` synthesizes the patched RTL with release 1.0's synthesis
script (43,726 cells against 43,706). That netlist is the reference of the
sign-off equivalence check and no input of the layout.

The layout stage (``flow/embc_cluster_eco``, ``make eco-final``) runs these
steps, each saving its database:

1. ``eco-start-check``: the SHA-256 of release 1.0's final cluster DEF must
   equal the one committed in ``eco/release-1.0.sha256``, or the stage stops.
2. ``change.tcl`` (``eco_1_change.odb``): adds the cells below by name with
   their connections, places each one, and routes the touched nets globally
   within an incremental session.
3. ``route.tcl`` (``eco_2_route.odb``, ``eco_3_clock.odb``): routes the
   touched nets in detail on M2 to M7 with the other wires kept, then runs
   the flow's clock-trunk stage again.
4. ``fill.tcl`` (``6_1_fill.odb``): fills the sites left over with the flow's
   own filler cells.
5. The flow's final report and GDS merge, as for release 1.0, then the final
   DEF with the kept tracks' blockages and the picture.

Gate-level change
~~~~~~~~~~~~~~~~~

The three flip-flops carry the names that synthesis gives the patched RTL's
registers, so that they pair by name in every check. All cells are RVT. The
start nets named in ``change.tcl`` are checked against their drivers before
they are used.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Cell (``u_regs_core.``)
     - Kind
     - Function
   * - ``eco_halving``
     - INVx1
     - ``HALVING`` from the buffered complement of ``u_sketch.halve_active``
   * - ``eco_halving_last_d``
     - NOR2x1
     - D of ``halving_last``: ``HALVING`` and not reset
   * - ``halving_last$_SDFF_PP0_``
     - SDFHx1
     - ``HALVING`` one core cycle late
   * - ``eco_halve_done_clear``
     - AND3x1
     - Register write, index ``IRQ_STATUS``, write data bit 1
   * - ``eco_halve_done_next``
     - OAI22x1
     - Set at a pass end (``halving_last`` and not ``HALVING``), else hold
       unless cleared
   * - ``eco_halve_done_d``
     - AND2x2
     - D of ``halve_done_reg``: the above and not reset
   * - ``halve_done_reg$_SDFFE_PP0P_``
     - SDFHx1
     - ``HALVE_DONE``
   * - ``eco_halve_done_enable_select``
     - AOI22x1
     - Write data bit 1 on a write of ``IRQ_ENABLE``, else hold
   * - ``eco_halve_done_enable_d``
     - AND2x2
     - D of ``halve_done_enable_reg``: the above and not reset
   * - ``halve_done_enable_reg$_SDFFE_PP0P_``
     - SDFHx1
     - ``IRQ_ENABLE`` bit 1, on the configuration clock gate's clock like
       bit 0
   * - ``eco_irq_halve_done``
     - NOR2x1
     - ``HALVE_DONE`` and its enable
   * - ``eco_irq_level_d``
     - AO21x1
     - D of ``irq_level_reg``: the fill-error term of release 1.0, or the
       enabled ``HALVE_DONE`` when not in reset
   * - ``eco_index_not_irq_status``
     - INVx1
     - Index is not ``IRQ_STATUS``
   * - ``eco_read_bit_1_next``
     - OA221x2
     - Read data bit 1: release 1.0's term, or ``HALVE_DONE`` at index
       ``IRQ_STATUS``, or its enable at index ``IRQ_ENABLE``

Three pins of release 1.0's cells move to new nets: the input of the buffer
ahead of ``irq_level_reg``'s D (``load_slew22742/A``), the read data bit 1
input of the NOR2 ahead of ``ack_rdata_reg[1]`` (``_46954_/B``), and the scan
input of ``ack_rdata_reg[13]``. So the OR of both interrupt sources is taken
at the D input of the present ``irq_level`` register, and one register still
drives the synchronizer to ``fab_clk``.

The new flip-flops take the core clock from the leaf net of their
neighbours (``clknet_leaf_236_core_clk``, which also clocks
``irq_level_reg``) and, for the enable, the leaf behind the configuration
clock gate (``clknet_leaf_6__15216_``). They join the core-domain scan chain
of ``irq_level_reg`` right behind it: ``irq_level_reg``, ``halving_last``,
``halve_done_reg``, ``halve_done_enable_reg``, then ``ack_rdata_reg[13]`` as
before. That chain grows from 441 to 444 flip-flops, within 500.

Layout change
~~~~~~~~~~~~~

Each new cell is placed in a run of filler cells at least as wide as itself
near the middle of the pins it joins (nets of more than eight pins, such as
the resets and scan enables, are left out of that aim), with filler left on
each side so that every padded cell keeps its site of padding, and a site
left over counts as three microns of distance. The fillers of that run are
removed. No start cell is moved, resized or removed, and the placement
check with the flow's padding passes. 18 filler cells (all decap cells) gave
way, 7 sites were left over, and the fill step put 6 new filler cells
(``FILLER_ECO_*``) into them. The cells lie 0.7 to 21 um from their aim.

The incremental route takes the 30 nets whose pins changed (16 new nets and
14 of release 1.0's, among them the two clock leaf nets and two scan enable
nets) and ends with no violation. The sign-off command's frozen check counts
43 nets rerouted, since the router also moved 13 neighbouring wires. The
clock-trunk stage found no trunk below M6.

No path failed after the change, so no repair was needed. Against release
1.0, sign-off's worst setup slack at SS moved by +0.005 ps and its worst
hold slack at FF by +0.016 ps, power by +0.001 mW and the IR drop not at
all. The endpoints that the ECO touched keep at least +311 ps of setup at
SS and +22.8 ps of hold at FF. Run r13 records these figures, the whole and
release sign-off runs, and the own checks of release 1.1.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched testbench adds directed cases to the present runs (design
review rows H1 to H9 name them), and all twelve runs pass on the patched
RTL and on the ECO's netlists. Four runs (``errors``, ``core_reset``,
``fab_reset`` and ``workload``) fail on release 1.0's RTL in the new cases.
The twelve runs take 5.2 s of wall time against 4.3 s before. Coverage stays
at 100% of lines (1,484) and branches (630).

The same-cycle set and clear cannot be made by placing the clear, because
an access moves in steps of one fabric cycle and back-to-back passes repeat
every 512 core cycles. The ``errors`` run therefore moves the pass end one
core cycle a step against a clear at a fixed fabric edge, places each clear
against its set from a sweep of reads and a measurement of the crossing with
``PERF_WINDOW``, checks all twelve outcomes against that placement, and
fails unless one clear landed in the set's own cycle and left the bit set.
That placement assumes that every register write takes effect, and every
read samples, at the same point of the crossing. The interface does not
state this, and the bench checks it only through the agreement of all
twelve outcomes.

The sign-off command's mutant check passes at 29 of 30 (18 of 20 in control
logic) with the three survivors of release 1.0. Its draw puts none of its 50
mutants into the new logic, so it says nothing about the new bits. Fourteen
mutants of the added lines, made by hand outside the repository, were all
killed by the ``errors`` run; none of them swapped the priority of set over
clear, which only the sweep guards.

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL
with the equivalence checker, from both resets with the scan enable held
low (about 11 s). ``make eco-equiv-bad`` moves one input of the new
``irq_level`` logic in a copy of the netlist and must fail with a proven
difference. The sign-off command's equivalence check compares the routed
netlist with the resynthesized patched RTL.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds islands of spare cells to the bank partition and to the top,
so that a later functional change that fits in them can be made in the metal
layers alone. Nothing else changes: every function, port, pin, outline and
placed cell of release 1.1 stays, and the RTL is release 1.1's. Both levels
get their islands by an ECO on their released routed databases, as ECO 1 was
made (section "ECO 1: halving-done interrupt (release 1.1)").

The island
~~~~~~~~~~

Every island holds the same 14 cells, all RVT at small drives. Every input,
the flip-flops' clock, data, scan input and scan enable included, is on the
island's tie net, driven by the island's own tie-low cell, and every output
is left open. A spare therefore loads no clock or signal net and is on no
scan chain until a change connects it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - Kind
     - Cell
     - Count
     - Use in a metal-only change
   * - ``inv``
     - INVx1
     - 2
     - polarity, a small delay
   * - ``buf``
     - BUFx2
     - 1
     - a long new wire, a hold fix
   * - ``nand``
     - NAND2x1
     - 2
     - any small function
   * - ``nor``
     - NOR2x1
     - 2
     - any small function
   * - ``aoi``
     - AOI22x1
     - 1
     - a two-input mux with an inverter, AND-OR terms
   * - ``oai``
     - OAI22x1
     - 1
     - OR-AND terms, a mux with an inverter
   * - ``ao``
     - AO21x1
     - 1
     - an OR into an enable or a D input
   * - ``xor``
     - XOR2x1
     - 1
     - compare, parity, toggle
   * - ``sdff``
     - SDFHx1
     - 2
     - a new state bit, the scan flop that the scan stage uses
   * - ``tielo``
     - TIELOx1
     - 1
     - holds the island's 32 inputs low

The cells of island *n* are named ``spare_<n>_<kind><i>`` (for example
``spare_12_sdff1``) and its tie net ``spare_<n>_tie``. Islands are numbered
from 0 in rows from the south-west: by the placement row that holds the
island's centre, then by x. An island's centre is the centre of the bounding
box of its 14 cells. The library sets no fan-out limit, and the tie-low cell
drives its 32 inputs within a few microns, so one tie cell serves an island.
AOI22, OAI22 and the scan flop have five or more signal pins and keep one
site of padding on each side, as every such cell of the levels does.

Placement by coverage
~~~~~~~~~~~~~~~~~~~~~

The aim is that every standard cell of a level (taps and fill aside) lies
within 20 um, in a straight line from its centre, of an island's centre, so
that a change anywhere finds spares close by. A plain grid that skips the
macros leaves the far ends of the bank's channels out of reach (design
review row P2), so the islands are placed by coverage
(``flow/spares/plan_islands.py``):

1. One island in the outer half of each channel between macros (the half
   away from the core's centre), where a channel is a gap of 2 to 12 um
   between two macros that face each other over at least 20 um. The bank
   has six (four row-store and two partial-sum channels), the top four (the
   west and east halves of the channel between the partitions, and the two
   sketch-memory channels).
2. Then, again and again, the centre that reaches the most standard cells
   still out of reach, among the centres whose 6 um box holds at least 1.4
   times an island's width of free sites and two free stretches as long as
   a scan flop with its padding.
3. Where no 6 um box reaches a cell, a box of up to 10 um is taken. Where
   no such box reaches a cell within 20 um either, the island goes to the
   box nearest it, a micron further at a time, so that the cell lies as
   near an island as the rows allow.

The plan is placed, the islands' actual centres are read back and the plan is
made again for any cell left out of reach, until a round plans nothing (at
most six rounds). Each cell of an island takes the free sites nearest the
island's centre inside its box, with its own and its neighbours' padding
kept. At the top, islands keep 2 um off the partitions' pin edges along the
whole edge, because an island at the mouth of the channel beside the east
partitions left the router with shorts between release 1.1's own nets there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``embc_bank``
     - ``embc_cluster`` (top)
   * - Islands (channel, open rows, past the reach)
     - 34 (6, 28, 0)
     - 59 (4, 51, 4)
   * - Cells added (spares, tie-low)
     - 476 (442, 34)
     - 826 (767, 59)
   * - Share of the level's standard cells
     - 1.61% of 29,632
     - 1.14% of 72,668
   * - Largest island box
     - 3.2 x 4.1 um
     - 9.8 x 4.1 um (8 islands wider than 6.5 um)
   * - Farthest standard cell from an island's centre
     - 19.8 um
     - 28.3 um
   * - Standard cells beyond 20 um
     - 0
     - 1,957 of 73,494
   * - Filler cells that gave way (decap among them)
     - 493 (424, 100.8 um\ :sup:`2`)
     - 1,033 (785, 152.0 um\ :sup:`2`)
   * - Decap cell area in the final layout, 1.1 against 1.2
     - 6,678.1 against 6,607.6 um\ :sup:`2` (-1.1%)
     - 3,433.4 against 3,315.5 um\ :sup:`2` (-3.4%)

The top misses the 20 um reach. Its spine holds rows that are full from edge
to edge: beside the partitions' pins (x 240 to 266 um, y 60 to 160 um) and in
its south-west corner between the south edge, the west partition and the
sketch memories (x 202 to 220 um, y 0 to 20 um), where the hold buffers of
the partition inputs and the test and reset logic lie. No 10 um box there
has room for an island, and no start cell may move, so 1,957 cells (2.7%)
stay beyond 20 um, the farthest 28.3 um from an island's centre. Three
placements were tried on the same start (run r15):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Placement
     - Result at the top
   * - Each cell in a whole run of filler cells, in 6 um boxes
     - The plan found 1,076 cells beyond 20 um of every box with room and
       stopped; not placed.
   * - Any free site, boxes of up to 10 um, islands past the reach
     - 70 islands, 1,561 cells beyond 20 um, the farthest 28.3 um. One route
       of it left an M6 short between two of release 1.1's nets at the mouth
       of the channel beside the east partitions; a variant with more
       islands at that mouth did not converge (15 violations after twelve
       minutes, stopped).
   * - The same, kept 2 um off the partitions' pin edges
     - 59 islands, 1,957 cells beyond 20 um, the farthest 28.3 um, the route
       clean. This is release 1.2.

The spare check reports the miss on release 1.2's layout. Release 1.4's new
layout keeps sites for the islands free from placement on, and meets the
reach (section "Release 1.4: a new layout with three faults mended").

How it is built
~~~~~~~~~~~~~~~

``make spares-bank`` and ``make spares-cluster`` (``flow/spares``) run these
steps at each level, each saving its database:

1. ``spares-start-check``: the SHA-256 of the start's final DEF must equal
   the one in ``spares/`` (release 1.1's bank, which is release 1.0's, and
   release 1.1's cluster), or the stage stops. ``make spares-start-changed``
   shows it failing on a DEF with one cell moved a site.
2. ``islands.tcl`` (``spares_1_islands.odb``): plans and places the islands,
   connects the tie nets, and routes them globally in an incremental
   session on the level's layers (the bank M2 to M6, the top M2 to M7 with
   the kept M7 tracks blocked).
3. ``route.tcl`` (``spares_2_route.odb``, ``spares_3_clock.odb``): routes
   the tie nets in detail with every other wire kept; nets that the router
   leaves in a violation are routed again from a new global route, at most
   three times; then the flow's clock-trunk stage again.
4. ``fill.tcl`` (``6_1_fill.odb``): fills the sites left over with the
   level's own filler and decap cells.
5. The flow's final report and GDS, as for the level's release. The top
   reads bank 1.2's views and merges bank 1.2's GDS four times.

No start cell is moved, resized or removed, and only fillers give way. Both
detailed routes ended with no violation and no clock trunk below its
layers. Bank 1.2's abstract is byte-equal to release 1.0's. Its timing views
are not: their table indices follow the slews of the routed bank, which the
rerouted neighbours of the tie wires moved slightly, and the values at those
indices follow. The top of release 1.2 is therefore built, timed and signed
off with bank 1.2's views.

Using a spare
~~~~~~~~~~~~~

A metal-only change (release 1.3 is the first) keeps every cell and its
place and changes only wires and vias. It takes the spares it needs from the
island nearest the logic it changes, moves those spares' input pins from the
tie net to their new nets, and leaves every other input of the island on the
tie net. A spare flop joins the nearest leaf net of the clock and clock gate
that its function needs (free-running unless the change says otherwise),
never a memory's own clock leaf (design review row P3), and is stitched into
the nearest scan chain of that clock, which must stay within 500 flops. The
hand-off's spare table lists each island's cells and places and the
candidate clock leaf nets near it. *Culcairn-EMBC integration notes*, section
"Spare cells and metal-only changes", gives the same rules for the chip.

Release 1.3: WINDOW_DONE in metal alone
---------------------------------------

Release 1.3 adds a third interrupt source, for the end of a measurement
window: ``WINDOW_DONE`` in bit 2 of ``IRQ_STATUS`` and its enable in bit 2
of ``IRQ_ENABLE``. *Culcairn-EMBC interface*, section "Window-done interrupt
(release 1.3)", specifies its behaviour. Bits 0 and 1, every other register,
every port and the bank partitions are as in release 1.2.

It is the first change made in metal alone. Thirteen spares of release
1.2's top islands are wired into the core register block, and every cell of
release 1.2 keeps its master, place and orientation, fill and decap
included. No cell is added, removed, moved or resized. Only M1 to M5 and the
vias V1 to V4 may differ from release 1.2, so V5, M6, V6, M7, V7, M8, V8 and
M9 stay release 1.2's masks. The bank partition and its views are release
1.2's.

How it is built
~~~~~~~~~~~~~~~

``eco/window_done_rtl.patch`` and ``eco/window_done_tb.patch`` hold the
change to the RTL and the testbench. ``make metal-sources`` copies
``rtl/``, ``tb/`` and ``model/`` to ``build/embc_cluster_metal/sources`` and
applies ECO 1's patches there and then these, so release 1.3's RTL is
release 1.0's locked RTL with both patch pairs. In ``embc_regs_core`` the
patch adds three registers: ``window_open_last`` (the window's open state
one core cycle late), ``window_done_reg`` and ``window_done_enable_reg``.
The bit is set by ``window_open_last & ~window_open``, which wins over a
clear in the same cycle, and ``irq_level_reg`` takes the third enabled term
at its D input, as ECO 1 did for the second. ``make metal-synth``
synthesizes the patched RTL with the release's synthesis script. That
netlist is the reference of the sign-off equivalence check and no input of
the layout.

The layout stage (``flow/embc_cluster_metal``, ``make metal-final``) runs
these steps, each writing its log and files under
``build/embc_cluster_metal``:

1. ``metal-start-check``: the SHA-256 of release 1.2's final cluster DEF
   must equal the one in ``metal/release-1.2_embc_cluster.sha256``, or the
   stage stops. ``make metal-start-changed`` shows it failing on a DEF with
   one cell moved a site.
2. ``change.tcl`` (``metal_1_change.log``): checks every start net that the
   function reads against its driver and loads, chooses the spares,
   reconnects their pins and the three start pins that move, reads the
   wiring of every touched start net by layer, and takes away the wiring of
   the nets to be routed whole. It writes the changed DEF, the list of nets
   to route and the list of used spares, which ``make metal-used-check``
   holds equal to the committed ``metal/used_spares.txt``.
3. ``route.tcl`` (``metal_2_route.log``): routes the changed nets alone, on
   M2 to M5, in a scratch design (see `Routing the changed nets`_).
4. ``splice.py`` (``metal_3_splice.log``): puts the routed wiring of those
   nets into the changed DEF and reports the new wire of each net by layer
   (``changed_nets.csv``).
5. ``assemble.tcl`` (``metal_4_assemble.log``): checks the spliced design
   for opens and for the router's rules, and stops on any fault.
6. The flow's final report and GDS merge with bank 1.2, as for release 1.2,
   then the final DEF and the picture.

There is no fill step and no clock-trunk step, because no site is freed and
no trunk wire is touched.

Gate-level change
~~~~~~~~~~~~~~~~~

The function takes three scan flip-flops and ten gates. An AO21 with its B
input left on the tie net serves as an AND2. The used flops keep their
spare names, and the sign-off equivalence check pairs them with the RTL's
new registers as renamed registers. In the expressions below ``_n`` marks an
active-low net, and ``window_open`` is high while the window's count is
not zero.

.. list-table::
   :header-rows: 1
   :widths: 15 7 9 39 30

   * - Spare
     - Island
     - Kind
     - Function
     - Pins joined
   * - ``spare_43_nor0``
     - 43
     - NOR2x1
     - ``window_open_last_d = ~(window_open_n | core_reset)``, the D of
       ``window_open_last``
     - A ``_16880_``, B ``_15808_``; Y new
   * - ``spare_43_sdff0``
     - 43
     - SDFHx1
     - ``window_open_last``, the window open one core cycle late
       (``QN`` = ``window_open_last_n``)
     - CLK ``clknet_leaf_167_core_clk``, SE ``net15208``, SI ``_00465_``;
       D, QN new
   * - ``spare_43_nand1``
     - 43
     - NAND2x1
     - ``window_done_hit_n = ~(register_write & index_is_irq_status)``
     - A ``net21399``, B ``_16320_``; Y new
   * - ``spare_39_nor0``
     - 39
     - NOR2x1
     - ``window_done_clear = ~(window_done_hit_n | write_data_2_n)``, a
       write of ``IRQ_STATUS`` with data bit 2 set
     - B ``_00670_``; A, Y new
   * - ``spare_43_oai0``
     - 43
     - OAI22x1
     - ``window_done_next = ~((window_open_last_n | window_open) &
       (window_done_n | window_done_clear))``: set at a close, else hold
       unless cleared
     - A2 ``_16881_``; A1, B1, B2, Y new
   * - ``spare_43_ao0``
     - 43
     - AO21x1
     - ``window_done_d = core_reset_n & window_done_next``
     - A1 ``net20779``; A2, Y new; B tied
   * - ``spare_43_sdff1``
     - 43
     - SDFHx1
     - ``WINDOW_DONE`` (``QN`` = ``window_done_n``)
     - CLK ``clknet_leaf_167_core_clk``, SE ``net14997``; D, SI, QN new
   * - ``spare_43_aoi0``
     - 43
     - AOI22x1
     - ``window_done_enable_select = ~((index_is_irq_enable &
       write_data_2_n) | (index_not_irq_enable & window_done_enable_n))``:
       write data bit 2 on a write of ``IRQ_ENABLE``, else hold
     - A1 ``_15826_``, A2 ``_00670_``, B1 ``_16335_``; B2, Y new
   * - ``spare_46_ao0``
     - 46
     - AO21x1
     - ``window_done_enable_d = core_reset_n & window_done_enable_select``
     - A1 ``net20779``; A2, Y new; B tied
   * - ``spare_45_sdff1``
     - 45
     - SDFHx1
     - ``IRQ_ENABLE`` bit 2 (``QN`` = ``window_done_enable_n``), on the
       configuration clock gate's leaf like bits 0 and 1
     - CLK ``clknet_leaf_7__15216_``, SE ``net5716``; D, SI, QN new
   * - ``spare_39_oai0``
     - 39
     - OAI22x1
     - ``irq_done = ~((halve_done_n | halve_done_enable_n) &
       (window_done_n | window_done_enable_n))``, the enabled ``HALVE_DONE``
       or ``WINDOW_DONE``
     - A1 ``u_regs_core.halve_done_n``, A2
       ``u_regs_core.halve_done_enable_n``; B1, B2, Y new
   * - ``spare_45_oai0``
     - 45
     - OAI22x1
     - ``read_bit_2_done = ~((index_not_irq_status | window_done_n) &
       (index_not_irq_enable | window_done_enable_n))``, ``WINDOW_DONE`` at
       index ``IRQ_STATUS`` or its enable at index ``IRQ_ENABLE``
     - A1 ``u_regs_core.index_not_irq_status``, B1 ``_16335_``; A2, B2, Y
       new
   * - ``spare_39_ao0``
     - 39
     - AO21x1
     - ``read_bit_2_next = (core_reset_n & read_bit_2_done) | read_bit_2``,
       release 1.2's read data bit 2 or the new term
     - A1 ``net20779``, B ``_16360_``; A2, Y new

A new net is one that the change creates, named in ``u_regs_core`` after
the signal in the Function column (``u_regs_core.window_done_n`` for
example). The only inputs that stay on their island's tie net are the B
inputs of the two AO21 that serve as AND2. The stage moved 41 spare pins off the tie nets (22 in island 43, 9 in 39, 8
in 45, 2 in 46), and the 754 other spares of the top stay tied with their
outputs open.

Three pins of release 1.2's cells move to new nets:

* ``u_regs_core.eco_irq_level_d/A2`` from ``u_regs_core.irq_halve_done`` to
  ``irq_done``, so the OR of all three sources is taken at the D input of
  the present ``irq_level`` register, which alone drives the synchronizer
  to ``fab_clk``.
* ``u_regs_core.ack_rdata_reg[2]/D`` from ``_16360_`` to
  ``read_bit_2_next``.
* The scan input of ``u_regs_core.halve_period_reg[20]`` from ``_00465_`` to
  ``window_done_enable_n``.

ECO 1's ``u_regs_core.eco_irq_halve_done`` (NOR2x1) loses its only load.
It stays in its place with its output net unloaded and unrouted, because a
metal-only change removes no cell.

Spares were chosen by distance. Each function aims at the mean centre of
the cells on the start nets that it joins, leaving out nets of more than
eight pins such as the resets, and takes the nearest unused spare of its
kind. Functions that join start nets choose first, and the others aim at
the spares already chosen. A flop takes only a spare of an island whose
leaf table lists the clock gate that it needs. The chosen spares lie 1.8 to
14.7 um from their aims.

Start nets
~~~~~~~~~~

``change.tcl`` names every start net that the function reads by its role,
with its driver and its number of loads in release 1.2, and stops if the
start differs. The names are those of the synthesis or of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 24 30 38 8

   * - Role
     - Net
     - Driver
     - Loads
   * - ``core_reset``
     - ``_15808_``
     - ``_46414_/Y``
     - 4
   * - ``core_reset_n``
     - ``net20779``
     - ``load_slew21060/Y``
     - 14
   * - ``register_write``
     - ``net21399``
     - ``load_slew21680/Y``
     - 5
   * - ``index_is_irq_status``
     - ``_16320_``
     - ``_46924_/Y``
     - 4
   * - ``index_not_irq_status``
     - ``u_regs_core.index_not_irq_status``
     - ``u_regs_core.eco_index_not_irq_status/Y``
     - 1
   * - ``index_is_irq_enable``
     - ``_15826_``
     - ``_46432_/Y``
     - 4
   * - ``index_not_irq_enable``
     - ``_16335_``
     - ``_46939_/Y``
     - 4
   * - ``write_data_2_n``
     - ``_00670_``
     - ``u_regs_ahb.req_wdata_reg[2]$_SDFFE_PP0P_/QN``
     - 2
   * - ``window_open``
     - ``_16881_``
     - ``_47485_/Y``
     - 2
   * - ``window_open_n``
     - ``_16880_``
     - ``_47484_/Y``
     - 3
   * - ``halve_done_n``
     - ``u_regs_core.halve_done_n``
     - ``u_regs_core.halve_done_reg$_SDFFE_PP0P_/QN``
     - 4
   * - ``halve_done_enable_n``
     - ``u_regs_core.halve_done_enable_n``
     - ``u_regs_core.halve_done_enable_reg$_SDFFE_PP0P_/QN``
     - 4
   * - ``irq_halve_done``
     - ``u_regs_core.irq_halve_done``
     - ``u_regs_core.eco_irq_halve_done/Y``
     - 1
   * - ``read_bit_2``
     - ``_16360_``
     - ``_46964_/Y``
     - 1

The other touched start nets are found by query once the spares are
chosen:

* The clock leaves come from release 1.2's spare leaf table, and the stage
  stops on a leaf that reaches a memory or partition clock pin.
  ``spare_43_sdff0`` and ``spare_43_sdff1`` join
  ``clknet_leaf_167_core_clk`` (driven by ``clkbuf_leaf_167_core_clk``),
  island 43's free-running core clock leaf, 0.6 um from its centre.
  ``spare_45_sdff1`` joins ``clknet_leaf_7__15216_`` (driven by
  ``clkbuf_leaf_7__15216_``), island 45's leaf behind the configuration
  registers' gate ``u_regs_core.u_config_gate.u_icg``, 5.5 um away, as
  ``IRQ_ENABLE`` bits 0 and 1 are.
* Each flop's scan enable is that of the nearest flop on the same leaf:
  ``net15208`` (``load_slew15489``), ``net14997`` (``load_slew15278``) and
  ``net5716`` (``rebuffer5748``).
* The chain link is the nearest link between two core-domain flops whose
  wiring stays at or below M5: ``_00465_``, from
  ``u_regs_core.halve_period_reg[21]`` (QN) to
  ``u_regs_core.halve_period_reg[20]`` (SI). The new flops go into it in
  the order ``spare_43_sdff0``, ``spare_43_sdff1``, ``spare_45_sdff1``.
  This is chain 6 (``scan_in[6]`` to ``scan_out[6]``, ``core_clk``), which
  the routed netlists give as 441 flops in release 1.2 and 444 in release
  1.3, within 500. Scan enable opens the configuration gate in shift, so
  the gated enable flop shifts with its neighbours.
* The tie nets ``spare_39_tie``, ``spare_43_tie``, ``spare_45_tie`` and
  ``spare_46_tie``, each driven by its island's ``tielo0``, lose the pins
  that the function takes.

Routing the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~

A start net that only gains pins keeps its wiring and gets a branch from
that wiring to its new pins. A start net that loses a pin, and every new
net, is routed whole, which the stage allows only for a net with no wiring
above M5 in release 1.2. Clock leaves only gain pins, so they get a branch
and are never routed again whole. The stage reads each touched start net's
wiring by layer before any wire changes, and the table gives it with the
route it took. Lengths are in um.

.. list-table::
   :header-rows: 1
   :widths: 27 27 30 16

   * - Start net
     - Change
     - Wiring in release 1.2
     - Route, new wire
   * - ``_16880_``
     - gains ``spare_43_nor0/A``
     - M2 2.02, M3 1.15, M4 2.82
     - branch from M3, 10.0
   * - ``_15808_``
     - gains ``spare_43_nor0/B``
     - M2 1.62, M3 11.78, M4 3.67, M5 19.49, M6 3.00, M7 2.59
     - branch from M2, 12.1
   * - ``net21399``
     - gains ``spare_43_nand1/A``
     - M2 0.31, M3 1.93, M4 3.71, M5 7.49, M6 7.94, M7 9.34
     - branch from M2, 8.3
   * - ``_16320_``
     - gains ``spare_43_nand1/B``
     - M2 3.22, M3 5.73, M4 5.34, M5 1.73, M6 2.77
     - branch from M2, 7.6
   * - ``_00670_``
     - gains ``spare_39_nor0/B``, ``spare_43_aoi0/A2``
     - M2 0.52, M3 1.03, M4 0.24
     - branch from M3, 42.3
   * - ``_16881_``
     - gains ``spare_43_oai0/A2``
     - M2 0.68, M3 1.01
     - branch from M3, 9.3
   * - ``net20779``
     - gains the A1 of ``spare_43_ao0``, ``spare_46_ao0``, ``spare_39_ao0``
     - M2 4.84, M3 7.08, M4 13.53, M5 20.13, M6 4.87, M7 13.86
     - branch from M3, 55.4
   * - ``_15826_``
     - gains ``spare_43_aoi0/A1``
     - M2 0.83, M3 4.21, M4 0.10
     - branch from M3, 8.8
   * - ``_16335_``
     - gains ``spare_43_aoi0/B1``, ``spare_45_oai0/B1``
     - M2 1.10, M3 0.82, M4 1.92, M5 5.92, M6 9.62
     - branch from M2, 26.7
   * - ``u_regs_core.halve_done_n``
     - gains ``spare_39_oai0/A1``
     - M2 2.70, M3 16.05, M4 4.50, M5 4.44
     - branch from M2, 5.3
   * - ``u_regs_core.halve_done_enable_n``
     - gains ``spare_39_oai0/A2``
     - M2 3.31, M3 1.19, M4 7.03, M5 37.62, M6 11.50
     - branch from M5, 4.4
   * - ``u_regs_core.index_not_irq_status``
     - gains ``spare_45_oai0/A1``
     - M2 0.50, M3 0.57, M4 8.03, M5 3.14
     - branch from M4, 9.2
   * - ``clknet_leaf_167_core_clk``
     - gains ``spare_43_sdff0/CLK``, ``spare_43_sdff1/CLK``
     - M2 12.29, M3 10.66
     - branch from M2, 1.1
   * - ``clknet_leaf_7__15216_``
     - gains ``spare_45_sdff1/CLK``
     - M2 2.29, M3 4.45, M4 3.62, M5 9.53
     - branch from M5, 5.5
   * - ``net15208``
     - gains ``spare_43_sdff0/SE``
     - M2 3.26, M3 5.38
     - branch from M3, 0.3
   * - ``net14997``
     - gains ``spare_43_sdff1/SE``
     - M2 3.20, M3 5.49, M4 1.28
     - branch from M2, 1.3
   * - ``net5716``
     - gains ``spare_45_sdff1/SE``
     - M2 3.38, M3 5.26, M4 2.46
     - branch from M3, 1.5
   * - ``u_regs_core.irq_halve_done``
     - loses ``u_regs_core.eco_irq_level_d/A2``
     - M2 0.36, M3 3.71, M4 1.28
     - whole, no wire left
   * - ``_16360_``
     - loses ``u_regs_core.ack_rdata_reg[2]/D``, gains ``spare_39_ao0/B``
     - M2 0.63, M3 2.81, M4 0.62, M5 3.91
     - whole, 16.4
   * - ``_00465_``
     - loses ``u_regs_core.halve_period_reg[20]/SI``, gains
       ``spare_43_sdff0/SI``
     - M2 1.21, M3 2.41
     - whole, 8.0
   * - ``spare_43_tie``
     - loses 22 pins
     - M2 5.24, M3 6.25, M4 3.13
     - whole, 8.8
   * - ``spare_39_tie``
     - loses 9 pins
     - M2 5.39, M3 3.69, M4 0.83
     - whole, 7.0
   * - ``spare_45_tie``
     - loses 8 pins
     - M2 6.21, M3 6.68, M4 1.68
     - whole, 10.1
   * - ``spare_46_tie``
     - loses 2 pins
     - M2 6.79, M3 8.10, M4 0.58
     - whole, 13.9

Six of the branch nets have wiring on M6 or M7, which a route of the whole
net would have moved. The 13 new nets are routed whole with 310.5 um of
wire. Of the 583.9 um of new wire on the 37 nets, 334.5 um lies on M5,
229.0 um on M4, 12.4 um on M3 and 8.0 um on M2, and none on M1. No wire
that the change takes away lies on M1 either, so M1's shapes are release
1.2's.

Every other net is held in place through a scratch design, read from the
changed DEF. Each net that the change does not route is made a special net
there, with its wire shapes copied as fixed special shapes, which the router
routes around and never moves. For a branch net the old wiring is held in the same
way as fixed shapes of the net itself, its old pins are taken off, and a
pin is placed on the old segment on M2 to M5 that lies nearest the middle
of the new pins, without its end extensions. That anchor pin leaves the
router only the wire from the old segment to the new pins. The global and
detailed routes are limited to M2 to M5 with the other layers' wiring in
place. In the scratch design the router ends with 328 markers on M1 and
M2, at places where it reports that an obstruction takes the tracks. Only
the wiring of the 37 routed nets is taken from that design.

The splice copies the routed wiring of the 37 nets into the changed DEF.
A net routed whole takes the new wiring. A branch net keeps its old
statements and gains the new ones, except that new wire that runs along
the net's old wire on the same track adds no connection and is cut back
to where the old segment ends (one or two such wires on each of the 17
branch nets). The splice stops on any new wire above M5 and on any via
that joins a layer above M5. On the spliced design the wiring check finds
no open net and the router's rule check no violation
(``metal_4_assemble.log``).

Layers and cells
~~~~~~~~~~~~~~~~

Release 1.3's masks may differ from release 1.2's only in M1 to M5 and V1
to V4. V5, M6, V6, M7, V7, M8, V8 and M9 are release 1.2's, and so are the
clock trunks on M6 and M7, the kept M7 tracks and the power grid. The
sign-off configuration ``signoff/embc_cluster_metal.toml`` holds exactly
these eight layers unchanged against release 1.2's final DEF in its
``[frozen]`` table, beside the ports, pins, pin order, outline and base
layers, and its goals allow no cell added, removed, moved or resized. The
sign-off command counts filler and decap cells among the base layers.

A partial sign-off run (``--only
frozen,goals,routing,slack,equiv,structure,crossings``) on the layout of
this section passed these items:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - frozen
     - 0 changes in ports, pins, pin order, outline and base layers, and in
       each of V5, M6, V6, M7, V7, M8, V8 and M9. 37 nets rerouted.
   * - goals
     - 0 cells added, removed, moved and resized. The throughput and
       die-area goals measured nothing, since that run had no bench or size
       check.
   * - routing
     - 0 open of 75,406 signal nets, 0 violations, 0 shorts, no net above
       M7.
   * - slack
     - Worst setup +24.2 ps (func, SS) and worst hold +6.8 ps (func, FF),
       on paths outside the change and equal to release 1.2's.
   * - equiv
     - 367 of 367 outputs and 13,763 of 13,763 registers proved equal to
       the resynthesis, with ``scan_en`` at 0.
   * - structure, crossings
     - Pass, with release 1.2's listed items.

The whole run (run r17) then passed every check, with the same frozen,
goal and slack results. No path failed, so no repair was made; a repair
would use spares only. The hold of every flop on the two touched clock
leaves at FF and the other own checks of release 1.3 are given in
*Culcairn-EMBC release 1.3*.

Release 1.4: a new layout with three faults mended
--------------------------------------------------

Release 1.4 mends three faults of release 1.3's RTL, at the lookup port and
in the register crossing, and lays the cluster out anew. No port, register,
bit, reset value or bank changes. The behaviour is the one that
*Culcairn-EMBC interface*, sections "Registers", "AHB-Lite transfers",
"Where requests meet" and "Resets", specifies.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault of release 1.3
     - Cause
     - Mend
   * - Lookups taken just before a write clears ``CTRL.ENABLE`` are held
       until ``ENABLE`` is set again, so their bag never leaves
     - ``accept_open``, which every issue needs, took ``ENABLE``, so
       ``ENABLE`` stopped the lookups already taken as well as the port
     - ``accept_open`` takes only ``banks_ready`` and ``sketch_ready``.
       ``ENABLE`` stays in ``lkp_ready``'s register alone
   * - A read under way at a core reset can end OKAY with data 0
     - ``ack_rdata_reg`` was cleared by the core reset while the fabric half
       could still take it on the acknowledge it had seen
     - ``ack_rdata_reg`` has no reset, and its gate opens only at the edge
       that serves a request, never while the registered core reset is
       high
   * - A write under way at a fabric reset can land in part
     - The synchronized fabric reset asserts asynchronously and entered
       ``service``, so the write enables, the configuration clock gate and
       the window counters' select saw its edge. The fabric half also
       cleared the request fields while the core half could still see
       ``req``
     - The core half takes the fabric reset only from ``fab_running``, a
       register behind the synchronizer. The request fields have no reset
       and their gate no reset term
   * - With both resets released together and a slow acknowledge path, the
       first read can end OKAY with wrong data (0 in release 1.3, the
       previous read's data once the read data has no reset)
     - The core half raises ``ack`` at the end of its reset before any
       request. With its own reset held over the core's, the fabric half
       does not see the core reset, and after its wait of 3 cycles it took
       that ``ack`` for its first request's
     - The fabric half waits 6 cycles after its reset before it raises
       ``req``

The same rules are applied wherever they hold. No payload of the register
crossing changes at either side's reset while the other side can take it,
and no asynchronously asserted reset reaches an enable, select or clock gate
of a register that it does not reset. The output stage's ``pop`` therefore
takes the registered ``output_valid`` and ``sum_ready`` alone, and only
``sum_valid`` takes the core reset synchronizer's output, so the output
register's gate never sees that edge. A beat popped in the cycle before the
registered reset is lost with the rest of the cluster's state.

How it is built
~~~~~~~~~~~~~~~

``eco/release_1.4_rtl.patch`` and ``eco/release_1.4_tb.patch`` hold the
change. ``make c14-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/embc_cluster_14/sources`` and applies the patch pairs of releases
1.1, 1.3 and 1.4 in that order. The patch touches ``embc_input_stage``,
``embc_output_stage``, ``embc_regs_ahb`` and ``embc_regs_core``, and adds
one register (``u_regs_core.fab_running``).

The layout is new, because the change reaches the input stage and the
output stage in the spine as well as the register block, and a new layout
keeps the flow that ``make`` rebuilds in one piece. ``flow/embc_cluster_14``
synthesizes release 1.4's RTL with the release's synthesis script and bank
1.2's slow view, and runs release 1.0's cluster stages with their hooks and
settings, so the floorplan, pins, power grid, clock trunks, kept M7 tracks
and padding are those of `Floorplan`_. Bank 1.2's abstract, views and GDS
take the place of bank 1.0's. The routed layout then gets spare islands by
the spare stage of `Spare cells (release 1.2)`_, which plans them into the
free sites of the routed top. The stages of releases 1.1 to 1.3 are not
run. Commit cbf6f6a builds those releases.

Island sites. In a layout made without them, the middle of the spine is
full from edge to edge, and the spare stage finds no room for an island
there: release 1.4's first layout (run r19) left 1,395 cells beyond 20 um,
the farthest 25.2 um. The flow therefore keeps sites for islands free from
the floorplan to the fill step (``flow/embc_cluster_14/reserve_islands.tcl``,
after the power grid):

1. The islands' own planner runs on the empty rows of the spine, between
   the partitions' inner edges. Points every 1 um along every second row
   stand for the cells, and every row stands for free room. Each point must
   lie within 17.5 um of a site's centre, 2.5 um inside the reach, so that
   an island placed anywhere in its site still reaches the cells round it.
   The partitions' pin edges are kept off by 4 um, so that the 6 um box of
   the spare stage's plan round the site stays off the 2 um strip there.
2. Each planned centre gets the nearest site of 4 rows by 3.24 um
   (12.96 um of row, against the 7.24 um that an island's cells and their
   padding take) that lies inside the 6 um box round it, on rows without a
   gap and clear of the tap cells. A hard placement blockage holds it.
3. Placement, the clock tree, repair and routing leave the sites empty.
   Before the fill step, ``release_islands.tcl`` removes the blockages,
   one for each line of the site table (a different count stops the flow),
   and the fill step fills them. The spare stage then finds them as free
   runs.

The channel's arms get no site: their density limit during placement
leaves free room there. A first plan with sites in the arms as well (58
sites) ended with 7 hold misses in the flow's final report at FF, the worst
-23.5 ps, on partition outputs into the drain control's registers in the
west arm. The layout of the plan in the spine alone (41 sites) had none,
so that is the released one; whether the sites in the arms caused the
misses was not isolated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step (``make``)
     - Result (run r21)
   * - ``c14-synth``
     - 43,663 cells, 13,765 registers, no SLVT cell
   * - ``c14-floorplan``, with the island sites
     - 41 sites in the spine; every row sample within 17.7 um of a
       site's centre
   * - ``c14-routed``, the flow to its routed final database
     - 73,356 standard cells at the top; worst setup slack +61.0 ps and
       no hold miss in the flow's final report
   * - ``c14-final``, islands, tie routes, fill, final report and GDS
     - 43 islands of 602 spare and tie cells (559 spares, 43 tie-low),
       0.82% of the top's standard cells, 689 filler and decap cells given
       way; every top cell within 19.9 um of an island's centre
   * - ``c14-final`` from the floorplan on, at 8 threads
     - 2.8 minutes
   * - ``c14-views``, the views of each corner in a session of its own
     - slow, typical and fast Liberty, constraints without driving cells,
       and the abstract with the kept M7 tracks open

Checks of the change
~~~~~~~~~~~~~~~~~~~~

Two directed cases join the bench's runs. In ``hits``, a write of
``CTRL = 0`` is stepped one core cycle at a time over 32 offsets against a
bag of 12 hits offered one lookup a cycle. Every bag whose lookups were all
taken must leave with correct sums while ``ENABLE`` stays clear, within 200
core cycles of its last lookup, and no lookup may be taken after the
write's OKAY. A cover count fails the run unless some offsets clear
``ENABLE`` while the bag's last lookups are in the input stage. In
``core_reset``, ``core_rst_n`` falls 0 to 11.75 ns after the address phase
of a read, in 250 ps steps, held 4 to 14 core cycles, once for a read of
``ID`` and once for a read of ``BASE_LO``, whose value differs from its
reset value. Each read must end with ERROR or with OKAY and the register's
value from before the reset, both outcomes occurring. On release 1.3's RTL
both cases fail, and on release 1.4's both pass. ``tests/cases/faults/1.4``
plants these faults again, with a third that keeps the read data's gate open
during the core reset without clearing it, and the sign-off configuration's
``[[fault]]`` entries require the bench to catch each, beside release 1.3's
five.

``tests/cases/regs/embc_regs_release_tb.sv`` (``make regs-release``) holds
the two register halves alone, with the acknowledge and the read data
delayed by the 1.25 ns that the constraints allow. It releases the core
reset from 2.5 ns before to 7.5 ns after the fabric reset in 62.5 ps steps,
at eight phases of ``fab_clk`` against ``core_clk``, and reads ``ID`` at the
first fabric edge after the release and then ``HALVE_PERIOD``. Every read
must end with ERROR or with OKAY and the right data. With the fabric half's
wait after its reset at 3 cycles, as in release 1.3, the acknowledge that
the core half raises at the end of its reset is taken for the first read's,
which ends OKAY with the previous read's data (``make regs-release-bad``).

A write that lands in part cannot be shown by a simulation of the RTL. The
crossing entry of ``fab_rst_n`` in ``signoff/embc_cluster_14.toml`` has
three stages, so the sign-off crossing check requires the synchronizer's
second flop to feed one flip-flop of its own clock and nothing else. On
release 1.3's netlist that entry fails, with the second flop feeding
``ack_reg``, ``count_lost[0][0]`` and 242 more registers. On release 1.4's
it passes, and the register behind it, ``fab_running``, is the only load.
