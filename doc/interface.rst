Culcairn-EMBC interface
=======================

``embc_cluster`` takes lookups of embedding rows on its west edge and sends
pooled sums out of its east edge. It fetches missing rows as an AXI4 read
manager and takes row invalidates on its north edge, and you control it over
AHB-Lite on its south edge. This document specifies what you see at those
ports and in the registers, fully enough to verify the cluster from them. How
the cluster works inside is described in *Culcairn-EMBC specification*.

Conventions
-----------

A valid/ready transfer takes place on a rising edge of its clock at which
valid and ready are both high. Once a sender raises valid it must hold valid
and its data stable until the transfer. Ready can rise and fall without a
transfer. The cluster follows the same rule on its own outputs.

The budget of a port is the delay that the specification allows outside the
cluster, as a maximum input or output delay counted from the mean clock
arrival at the port registers. The minimum delay is 0. The cluster keeps the
rest of the period, less the setup uncertainty of 3%. A lookup input, for
example, arrives 500 ps into the cycle and has 712.5 ps to reach its
register.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 12 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 800 MHz in function, 100 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asynchronous. Also the AXI port's ARESETn.
       Hold it low for at least four ``core_clk`` cycles and at least two
       ``fab_clk`` cycles.
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 400 MHz in function, asynchronous to ``core_clk``.
       100 MHz in scan shift.
   * - ``fab_rst_n``
     - in
     - 1
     - fab
     - 1,100 ps
     - Fabric reset (HRESETn), active low. Must be released synchronously to
       ``fab_clk``. Hold it low for at least four ``fab_clk`` cycles, with
       ``core_clk`` running.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function, 1 in test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``
     - in
     - 96
     - both
     - 500 ps, 4,000 ps in shift
     - Chain inputs. Bits 30:0 the top's core chains, bit 31 its fabric
       chain, bits ``32+16b+15:32+16b`` bank ``b``'s chains.
   * - ``scan_out``
     - out
     - 96
     - both
     - 500 ps, 4,000 ps in shift
     - Chain outputs, numbered as ``scan_in``. Bit 31 is timed to
       ``fab_clk``, every other bit to ``core_clk``.

Lookups and sums
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 12 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``lkp_valid``
     - in
     - 1
     - core
     - 500 ps
     - A lookup is offered.
   * - ``lkp_ready``
     - out
     - 1
     - core
     - 500 ps
     - The cluster takes the lookup. Driven from a register. Low during
       core reset, while ``CTRL.ENABLE`` or ``STATUS.READY`` is clear, and
       while 4 lookups wait inside the cluster's input stage.
   * - ``lkp_data``
     - in
     - 48
     - core
     - 500 ps
     - ``{reserved[2:0], last, slot[3:0], key[39:0]}``. The reserved bits
       are ignored.
   * - ``sum_valid``
     - out
     - 1
     - core
     - 440 ps
     - A beat of a pooled sum is offered. Low during core reset.
   * - ``sum_ready``
     - in
     - 1
     - core
     - 440 ps
     - The receiver takes the beat.
   * - ``sum_data``
     - out
     - 256
     - core
     - 440 ps
     - Eight FP32 elements. Element ``8k+e`` of the bag in bits
       ``32e+31:32e`` of beat ``k``.
   * - ``sum_slot``
     - out
     - 4
     - core
     - 440 ps
     - The bag's slot, the same on all 8 beats.
   * - ``sum_last``
     - out
     - 1
     - core
     - 440 ps
     - High on beat 7, the last of the bag.
   * - ``sum_error``
     - out
     - 1
     - core
     - 440 ps
     - High on every beat of a bag that lost a row to a fill error. Its
       ``sum_data`` is then zero.

Fills and invalidates
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 12 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - core
     - 625 ps
     - A read request is offered. Low during core reset.
   * - ``axi_arready``
     - in
     - 1
     - core
     - 625 ps
     - The interconnect takes the request.
   * - ``axi_arid``
     - out
     - 5
     - core
     - 625 ps
     - Miss-queue entry, 0 to 31.
   * - ``axi_araddr``
     - out
     - 48
     - core
     - 625 ps
     - ``BASE + key*128``, modulo 2^48. Always 128-byte aligned.
   * - ``axi_arlen``
     - out
     - 8
     - core
     - 625 ps
     - Always 7, eight beats.
   * - ``axi_arsize``
     - out
     - 3
     - core
     - 625 ps
     - Always ``3'b100``, 16 bytes a beat.
   * - ``axi_arburst``
     - out
     - 2
     - core
     - 625 ps
     - Always ``2'b01``, INCR.
   * - ``axi_rvalid``
     - in
     - 1
     - core
     - 625 ps
     - A read beat is offered.
   * - ``axi_rready``
     - out
     - 1
     - core
     - 625 ps
     - The cluster takes the beat. Driven from a register, and low during
       core reset.
   * - ``axi_rid``
     - in
     - 5
     - core
     - 625 ps
     - The beat's ID, equal to the ARID of its request.
   * - ``axi_rdata``
     - in
     - 128
     - core
     - 625 ps
     - Eight BF16 values. Value ``8k+e`` of the row in bits ``16e+15:16e``
       of beat ``k``.
   * - ``axi_rresp``
     - in
     - 2
     - core
     - 625 ps
     - OKAY (0). Any other value, EXOKAY included, is an error for the
       whole fill.
   * - ``axi_rlast``
     - in
     - 1
     - core
     - 625 ps
     - High on the eighth beat of a burst and only there.
   * - ``inv_valid``
     - in
     - 1
     - core
     - 560 ps
     - An invalidate, one for each cycle it is high. High in at most one of
       any four consecutive cycles.
   * - ``inv_key``
     - in
     - 40
     - core
     - 560 ps
     - The key of the row to invalidate.

The AXI port has no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or user
signals. The integration drives them at the interconnect as it needs.

Control
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 12 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - 1,100 ps
     - The cluster is selected.
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - 1,100 ps
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - 1,100 ps
     - IDLE (0), BUSY (1), NONSEQ (2) or SEQ (3).
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - 1,100 ps
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - 1,100 ps
     - Transfer size. Only 2 (32 bits) is legal.
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - 1,100 ps
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - 1,100 ps
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - 1,100 ps
     - The cluster's data phase completes. High during fabric reset.
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - 1,100 ps
     - Read data, valid in the cycle that completes a read.
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 1,100 ps
     - OKAY (0) or ERROR (1).
   * - ``irq``
     - out
     - 1
     - fab
     - 1,100 ps
     - Level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.
       Driven from a register.

Lookups and bags
----------------

A lookup names a row by its 40-bit key and adds it to the bag in its slot.
A bag in slot ``s`` consists of the lookups with slot ``s`` taken since the
previous bag of that slot was closed, up to and including the lookup with
``last`` set. A bag has at least one row and no upper limit. The same key may
appear in many bags and many times in one bag, and each lookup counts once.
Up to 16 bags are open at a time, one a slot.

Element ``i`` of a bag's sum is the FP32 sum of value ``i`` of its rows,
under the rules in `FP32 arithmetic`_. The row of key ``K`` is the 128 bytes
at ``BASE + K*128``. Value ``i`` (0 to 63) is the little-endian BF16 at byte
offset ``2i``, so it travels in beat ``i/8`` of a fill.

The cluster takes lookups in order, one at a time. ``lkp_ready`` goes low
while the lookup at the head has to wait, which holds every later lookup
too. A lookup waits when its bank's queue is full, when its slot still holds
a closed bag whose last beat has not yet been taken on the sums port, or
when its slot has 255 rows outstanding.

Each bag leaves as 8 beats in order 0 to 7, with ``sum_last`` on beat 7 and
the same ``sum_slot`` and ``sum_error`` on all of them. Beats of different
bags never interleave, but ``sum_valid`` may drop between beats of one bag.
Bags leave in the order in which they complete, which need not be the order
in which their last lookups were taken.

Fills
-----

The cluster fetches a row when a lookup misses and no fetch of that key is
in flight. It issues one AR request for each fetch. You can rely on these
properties of the AR stream:

* at most 32 requests are outstanding, with distinct ARIDs,
* at most one request for a key is outstanding, so each row in flight is
  fetched once,
* a fetch of a key whose lookup was taken after an invalidate of that key
  is issued after that invalidate was taken.

An outstanding request is one whose last R beat has not been taken. The
interconnect must return exactly 8 beats for each request, with RLAST on the
eighth and the beats of one ID in order. Beats of different IDs may be
interleaved in any way and may return in any order. ``axi_rready`` may stay
low for any number of cycles while beats wait. Any other response, such as
an RID with no outstanding request, is outside this specification.

Invalidates
-----------

An invalidate has no ready. The cluster takes one in every cycle in which
``inv_valid`` is high from the fourth ``core_clk`` edge after ``core_rst_n``
rises, whatever ``CTRL.ENABLE``, and counts it in ``CNT_INVALIDATES``.
After an invalidate
of key ``K`` no lookup taken in the same or a later cycle sums data of ``K``
fetched before the invalidate, and the row is no longer cached. Lookups
taken earlier sum either the old or the new data. An invalidate of a key that
is neither cached nor in flight changes nothing. More than one invalidate in
four cycles is outside this specification. Invalidates win the miss queue's
arbitration, so an ``inv_valid`` held high stops every miss from being
answered.

Registers
---------

The registers are 32-bit words at byte addresses on the AHB-Lite port.
Every register lives in the core domain and is reset by the core reset. The
fabric reset leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x454D4243
     - Constant, "EMBC" in ASCII.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``, bit 1 ``HALVE_EN``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``, bit 1 ``HALVING``.
   * - 0x010
     - ``BASE_LO``
     - RW
     - 0
     - ``BASE[31:7]`` in bits 31:7. Bits 6:0 read 0.
   * - 0x014
     - ``BASE_HI``
     - RW
     - 0
     - ``BASE[47:32]`` in bits 15:0.
   * - 0x018
     - ``HALVE_PERIOD``
     - RW
     - 0x00010000
     - Sketch increments between halving passes, in bits 31:0.
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Bit 0 ``FILL_ERROR``. From release 1.1, bit 1 ``HALVE_DONE``. From
       release 1.3, bit 2 ``WINDOW_DONE``.
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 ``FILL_ERROR``. From release 1.1, bit 1 ``HALVE_DONE``. From
       release 1.3, bit 2 ``WINDOW_DONE``.
   * - 0x028
     - ``ERR_KEY_LO``
     - RO
     - 0
     - ``key[31:0]`` of the fill error that last set ``FILL_ERROR``.
   * - 0x02C
     - ``ERR_KEY_HI``
     - RO
     - 0
     - ``key[39:32]`` of that fill error, in bits 7:0.
   * - 0x040
     - ``CNT_LOOKUPS``
     - RO
     - 0
     - Lookups taken on the lookup port.
   * - 0x044
     - ``CNT_MISSES``
     - RO
     - 0
     - Miss requests from the banks, retried ones included. Install
       acknowledgements are not counted.
   * - 0x048
     - ``CNT_MERGES``
     - RO
     - 0
     - Miss requests answered merged.
   * - 0x04C
     - ``CNT_RETRIES``
     - RO
     - 0
     - Miss requests answered retry.
   * - 0x050
     - ``CNT_FILLS``
     - RO
     - 0
     - AR requests issued.
   * - 0x054
     - ``CNT_FILL_ERRORS``
     - RO
     - 0
     - Fills with an error response, once a fill.
   * - 0x058
     - ``CNT_SKETCH_SKIPS``
     - RO
     - 0
     - Sketch reads and writes skipped, one count for each.
   * - 0x05C
     - ``CNT_INVALIDATES``
     - RO
     - 0
     - Invalidates taken, whatever ``CTRL.ENABLE``.
   * - 0x060
     - ``CNT_BAGS``
     - RO
     - 0
     - Bags sent on the sums port, counted at the last beat.
   * - 0x064
     - ``PERF_WINDOW``
     - RW
     - 0
     - Core cycles left in the measurement window. A write starts a window of
       that many cycles and clears ``PERF_ROWS`` and ``PERF_LOST0`` to
       ``PERF_LOST3``.
   * - 0x068
     - ``PERF_ROWS``
     - RO
     - 0
     - Rows summed by the four banks in the window.
   * - 0x070 to 0x07C
     - ``PERF_LOST0`` to ``PERF_LOST3``
     - RO
     - 0
     - Cycles of the window in which bank 0 to 3 had a row waiting for its
       sum engine and issued no beat of it.

Bits not listed read 0 and ignore writes. A write to a read-only register
completes with OKAY and changes nothing.

``ENABLE`` lets the lookup port take lookups once ``READY`` is set.
``READY`` rises after a core reset once the banks have cleared their tags and
the sketch its counters, whatever ``ENABLE``. After a core reset you write
``BASE_LO`` and ``BASE_HI``, then set ``ENABLE``. Clearing ``ENABLE`` stops
new lookups before the write's OKAY response. Lookups already taken complete,
and their bags leave as usual. The cache keeps its rows.

``BASE`` applies to every AR issued after the write. Rows already cached or
in flight keep the data of the old base. To move the table, clear ``ENABLE``,
wait for the sums to drain, and invalidate the keys you need fetched afresh.

``HALVE_EN`` starts a halving pass of the sketch after every
``HALVE_PERIOD`` increments, and ``HALVING`` is high while one runs.
The increment count is held at 0 while ``HALVE_EN`` is clear, and a pass
starts as soon as the count is at or above ``HALVE_PERIOD``, also after a
write that lowers ``HALVE_PERIOD`` below it, so ``HALVE_PERIOD`` = 0 with
``HALVE_EN`` set gives back-to-back passes. A pass always finishes once
started, and ``HALVING`` falls as its last word is read. The
sketch, the tiers and the admission decisions change only which rows stay
cached, and so the AR traffic and the counters. They never change a sum.

``FILL_ERROR`` is set when a fill with an error response completes, at the
fourth ``core_clk`` edge after the one that takes its last beat.
``ERR_KEY`` is captured when ``FILL_ERROR`` goes from 0 to 1, and keeps its
value through a clear until the next error. Writing 1 to bit 0 of
``IRQ_STATUS`` clears it and writing 0 leaves it. If an error arrives in the
same core cycle as the clear, the bit stays set and ``ERR_KEY`` takes the
new key. ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` within 4 ``fab_clk``
cycles, and a write of ``IRQ_STATUS`` or ``IRQ_ENABLE`` has taken effect on
``irq`` when the write completes.

Halving-done interrupt (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, ``HALVE_DONE`` (bit 1 of ``IRQ_STATUS``) is set in the
core cycle after ``HALVING`` falls, so once for each halving pass that ends.
With ``HALVE_PERIOD`` = 0, ``HALVING`` is low for exactly one core cycle
between back-to-back passes, and each of those passes sets the bit once.
Writing 1 to bit 1 of ``IRQ_STATUS`` clears it and writing 0 leaves it. A
clear in the cycle in which a pass ends, or in the cycle after, leaves the
bit set. The two bits are cleared independently. ``IRQ_ENABLE`` bit 1
enables ``HALVE_DONE`` onto ``irq``, which follows the OR of
``IRQ_STATUS & IRQ_ENABLE`` over both bits within 4 ``fab_clk`` cycles, and
a write of ``IRQ_STATUS`` or ``IRQ_ENABLE`` has taken effect on ``irq`` when
the write completes.

A pass that is cut short by a core reset sets nothing, because the reset
clears the pass and ``IRQ_STATUS`` together. A fabric reset leaves
``HALVE_DONE`` as it is. Clearing ``HALVE_EN`` during a pass lets the pass
finish, and its end sets the bit.

Note that ``HALVING`` falls as the read of the pass's last word is issued,
so the last halved word may still wait in the sketch's write queue when
``HALVE_DONE`` is set. Lookups read queued words through the queue, so their
admission decisions already see the halved counters.

Release 1.0 reads 0 from bit 1 of both registers and ignores writes to it.
Software that wrote ones to the undefined bits of ``IRQ_ENABLE`` in release
1.0 enables ``HALVE_DONE`` in release 1.1 and can take an interrupt at the
end of every halving pass.

Each counter counts its events since the last core reset and wraps at 2^32.
``CNT_LOOKUPS`` counts at the port's handshake, ``CNT_FILLS`` at the AR
handshake, ``CNT_BAGS`` at the last beat's handshake, and
``CNT_FILL_ERRORS`` once a fill, 2 cycles after its last beat. A read counts
every event at the ports 8 or more core cycles before its address phase.
After
100 core cycles with no traffic at any port every counter equals the count
of its events.

The measurement window gives rates exactly. ``PERF_WINDOW`` counts down by
one each core cycle to 0, and while it is above 0 ``PERF_ROWS`` adds each
row whose sum is complete in a bank (an errored row counts too) and each
``PERF_LOSTn`` adds each cycle in which bank ``n`` held a row for its sum
engine, hit or fill beat, and issued none of its beats. A write of
``PERF_WINDOW`` takes effect when it reaches the core domain, so the window
starts a few core cycles after the AHB transfer. Rows counted in a window
of ``N`` cycles give the rate ``1000 * PERF_ROWS / N`` rows per 1,000 cycles.
At full hit rate, with the lookups spread evenly over the banks and bags of
16 to 64 rows, every bank completes a row exactly every 8 cycles, so a
window of 8,000 cycles counts exactly 4,000 rows and ``PERF_LOSTn`` is 0.

Window-done interrupt (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``WINDOW_DONE`` (bit 2 of ``IRQ_STATUS``) is set in the
core cycle after the measurement window closes, so once for each window
that closes. The window closes when ``PERF_WINDOW`` goes from a non-zero
value to 0, either because it has counted down or because a write of 0
reached the core domain while the window was open. Writing 1 to bit 2 of
``IRQ_STATUS`` clears it and writing 0 leaves it, and each of the three
bits is cleared on its own. A clear in the closing cycle or in the cycle
after it leaves the bit set. ``IRQ_ENABLE`` bit 2 enables ``WINDOW_DONE``
onto ``irq``, which follows the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits
0 to 2 within 4 ``fab_clk`` cycles, and a write of ``IRQ_STATUS`` or
``IRQ_ENABLE`` has taken effect on ``irq`` when the write completes.

Only a close sets the bit. A write of a non-zero value while the window is
open restarts the count and sets nothing, even when it lands in the cycle
in which the count would have reached 0. A write of 0 while the window is
closed sets nothing either. A write that opens a new window in the core
cycle after a close does not undo that close, and the bit is set.

A core reset clears ``WINDOW_DONE``, its enable and the window together and
sets nothing, also when it cuts a window short. A fabric reset leaves
``WINDOW_DONE``, its enable and the window as they are, and a window that
closes during a fabric reset sets the bit as usual.

Release 1.2 and earlier read 0 from bit 2 of both registers and ignore
writes to it. Software that wrote ones to bit 2 of ``IRQ_ENABLE`` in
release 1.2, for example with 0xFFFFFFFF, enables ``WINDOW_DONE`` in release
1.3. It then takes an interrupt each time a measurement window closes, and
``irq`` stays high until bit 2 of ``IRQ_STATUS`` is cleared. Such software
must either write ``IRQ_ENABLE`` with bit 2 at 0 or handle ``WINDOW_DONE``.
A write of 0xFFFFFFFF to ``IRQ_ENABLE`` reads back as 0x7 in release 1.3 and
as 0x3 in releases 1.1 and 1.2.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer starts at a ``fab_clk`` edge with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - ``hsize`` = 2, ``haddr[1:0]`` = 0, a listed address, core out of
       reset
     - OKAY after at most 16 wait states while the access crosses to the
       core domain. The number of wait states is not fixed.
   * - Write to a read-only register
     - OKAY, and nothing changes.
   * - ``hsize`` other than 2
     - ERROR, nothing changes.
   * - ``haddr[1:0]`` not 0
     - ERROR, nothing changes.
   * - Address not listed (0x00C, 0x01C, 0x030 to 0x03C, 0x06C, 0x080 and up)
     - ERROR, nothing changes.
   * - Any access while the core is in reset, as seen in the fabric
       domain, and for 4 ``fab_clk`` cycles after the fabric domain sees
       the core leave reset
     - ERROR, and no crossing starts.
   * - Access under way when the core reset asserts
     - ERROR if the fabric domain sees the reset before the core's
       acknowledge, else OKAY, with the register's value for a read. A
       write may or may not have reached the
       registers, which the reset clears anyway.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high, the second with both high.

FP32 arithmetic
---------------

Every add in the cluster follows these rules.

* BF16 value ``b`` widens exactly to the FP32 value ``{b, 16'h0000}``.
* Adds round to nearest, ties to even.
* A subnormal input is taken as a zero of the same sign.
* A result whose exact magnitude is below 2^-126 is flushed to a zero of the
  result's sign.
* ``x + (-x)`` gives +0, ``(-0) + (-0)`` gives -0, and ``(+0) + (-0)``
  gives +0.
* A NaN input, or ``(+inf) + (-inf)``, gives the canonical NaN 0x7FC00000.
* Overflow gives an infinity of the result's sign, and an infinity plus a
  finite value gives that infinity.

The first row of a bag to reach a bank's partial, beat by beat, is written
without an add, as ``canon(widen(b))``. ``canon`` turns a subnormal into a
zero of its sign and a NaN into 0x7FC00000, and leaves every other value
alone. A bag of one row therefore returns that row's values widened, with a
-0 kept as -0.

Bank ``b`` holds the partial ``Pb`` of the bag's rows whose key steers to it
(``fold7(key)[1:0]``, defined in the specification). The sums port carries,
for each element, ``(P0+P1)+(P2+P3)``. A bank that holds no row of the bag is
absent from the combine, so that an add with one absent operand returns the
other operand unchanged, an add of two absent operands is absent, and an
element absent in all four banks leaves as +0.

Within a bank the order of the adds is not fixed at the ports. Hits are added
in lookup order, but a fetched row is added when its fill completes, between
or after other rows of the bag. A bit-exact check therefore needs values
whose sums are exact in FP32 in any order, such as small integers. For other
values, each ``Pb`` is the sequential FP32 sum of that bank's rows in some
order.

A bag flagged by a fill error leaves with every element +0 and
``sum_error`` set, whatever its other rows hold.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one key, slot,
entry or port, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two lookups of one missing key in flight
     - One AR. The later lookup joins the first one's fetch, and both bags
       get the row.
   * - Five or more lookups of one key in flight
     - The first four share one fetch. The fifth is retried until that
       fetch retires, then hits if the row was cached, or makes the next
       fetch. No two fetches of the key overlap.
   * - A lookup of a key whose admitted fill is ending
     - The lookup either joins the fill before its last beat or, from the
       last beat on, waits until the fetch retires. It then hits, or fetches
       again if the row was not installed. The key is never fetched twice
       at once, and the bag always completes.
   * - A lookup of a key whose streamed fill has begun
     - The lookup waits until that fetch retires and then makes a new
       fetch.
   * - Lookup and invalidate of one key in the same cycle
     - The invalidate comes first. The lookup sums data fetched after it.
   * - Invalidate, then a lookup of that key later
     - The lookup sums data fetched after the invalidate.
   * - Lookup taken before an invalidate of its key
     - The order is free. The lookup sums either the old or the new data.
   * - Invalidate of a cached row that queued hits still read
     - The hits, taken earlier, sum the old row. The row is then uncached.
   * - Invalidate during an admitted fill
     - The fill still serves its waiters and is not installed. Later lookups
       of the key fetch again once it retires.
   * - Invalidate during a streamed fill
     - The fill still serves its waiters. Later lookups of the key wait
       until it retires and then fetch again.
   * - Invalidate of a key whose fill is already stale
     - No further change.
   * - Invalidate while the bank waits for the answer to a miss of that key
     - A fetch that the miss queue allocated before the invalidate reached
       it is not installed. The waiting lookup, taken before the
       invalidate, sums old or new data.
   * - Two rows of one bag in one bank
     - Both are added, in either order, hits in lookup order.
   * - One key twice in one bag
     - The row is added twice, from one fetch if it was missing.
   * - A new bag in a slot
     - Its lookups wait until the slot's previous bag has been drained. The
       new bag's sum holds only its own rows.
   * - Fills interleaved and out of order
     - No effect on any sum.
   * - Error response on any beat of a fill
     - The fill is not installed. Every bag waiting on it leaves flagged,
       with zero data and ``sum_error`` on all beats. A later lookup of the
       key fetches again. ``CNT_FILL_ERRORS`` counts the fill once and
       ``FILL_ERROR`` is set.
   * - Error on a streamed fill after beats were added
     - As above. The bag leaves flagged with zero data.
   * - All 32 fetches outstanding
     - A lookup of a new missing key waits. Its bank retries the miss until
       an entry frees. No AR is issued meanwhile and nothing is lost.
   * - ``sum_ready`` held low
     - Beats wait. Once the output buffer is full, bags wait in the banks
       and lookups to their slots wait. Nothing is lost.
   * - ``axi_arready`` held low
     - The request waits with its values held.
   * - ``axi_rvalid`` beats back to back while a bank is stalled
     - ``axi_rready`` falls before the bank's fill buffer overflows.
       Nothing is lost.
   * - Lookups before ``CTRL.ENABLE`` is set
     - ``lkp_ready`` stays low. The lookup is taken once ``ENABLE`` and
       ``READY`` are both set.
   * - ``CTRL.ENABLE`` cleared with lookups in flight
     - They complete and their bags leave.
   * - An error in the cycle that ``IRQ_STATUS`` is cleared
     - The bit stays set and ``ERR_KEY`` takes the new error's key.
   * - A halving pass ends in the cycle that ``HALVE_DONE`` is cleared or
       in the cycle before (release 1.1)
     - The bit stays set.
   * - A measurement window closes in the cycle that ``WINDOW_DONE`` is
       cleared or in the cycle before (release 1.3)
     - The bit stays set.
   * - A write of ``PERF_WINDOW`` reaches the core in the cycle after a
       window closed (release 1.3)
     - The close sets ``WINDOW_DONE``, and the write starts a new window.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - Power-up
     - Hold each reset low for at least four cycles of its own clock, and
       the core reset also for at least two ``fab_clk`` cycles, with both
       clocks running. Either reset may be released first. After the
       core reset is released, write ``BASE_LO`` and ``BASE_HI`` and then
       set ``CTRL.ENABLE``.
   * - ``core_rst_n`` low, fabric running
     - ``lkp_ready``, ``sum_valid``, ``axi_arvalid`` and ``axi_rready``
       fall at once, without waiting for a clock edge. Lookups, bags and
       fetches in flight are dropped, and no beat of a dropped bag is sent.
       Tags, sketch, miss queue, registers and counters return to their
       reset values. The AXI interconnect must be reset with it and return
       no beat of an earlier request. AHB accesses end with ERROR. ``irq``
       falls within 4 ``fab_clk`` cycles.
   * - ``core_rst_n`` rises
     - ``lkp_ready``, ``sum_valid``, ``axi_arvalid`` and ``axi_rready``
       stay low up to and including the third ``core_clk`` edge after
       ``core_rst_n`` rises, and may rise at the fourth edge at the
       earliest. This holds in the functional mode, with ``test_mode`` at 0.
   * - First accesses after ``core_rst_n`` rises
     - AHB accesses end with ERROR until the fabric domain has seen the
       release (two ``fab_clk`` edges of synchronizer) and for 4 more
       ``fab_clk`` cycles. If ``fab_rst_n`` is released 2 or more
       ``fab_clk`` cycles after ``core_rst_n``, no such ERROR window
       follows. Read ``ID`` until it returns OKAY. A lookup offered in the
       first cycle waits until ``BASE`` and ``ENABLE`` are written and
       ``READY`` is set, then misses and is fetched from the new ``BASE``. An
       invalidate in the first three ``core_clk`` cycles after
       ``core_rst_n`` rises is ignored and not counted. From the fourth it
       is taken.
   * - ``fab_rst_n`` low, core running
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no transfer is
       taken. An access under way is abandoned, and a write under way
       either takes effect whole or has no effect.
       ``irq`` is low. Lookups, fills, invalidates and sums go on unchanged,
       and the registers and counters keep their values.
   * - First access after ``fab_rst_n`` rises
     - An access in the first ``fab_clk`` cycle after the release is taken,
       and completes with OKAY and the register's value after wait states.
       The port waits 6 cycles after its reset before it starts a crossing,
       so this access has more wait states than usual, within the bound
       of 16.
       ``irq`` returns to ``IRQ_STATUS & IRQ_ENABLE`` within 4 ``fab_clk``
       cycles.
