Culcairn-EMBC integration notes
===============================

``embc_cluster`` is an embedding row cache with pooled-sum accumulation, one
for each compute tile of the training accelerator. It takes lookups on its
west edge, sends pooled sums out of its east edge, fetches rows as an AXI4
read manager and takes row invalidates on its north edge, and is controlled
over AHB-Lite on its south edge. It is a hard macro of about 456 x 212 um
on ASAP7, built from four instances of the hardened partition ``embc_bank``
and the top's own logic, timed at 800 MHz at SS, 0.63 V, 100 C with hold at
FF. These notes give you what you need to place it in the chip. The ports and
registers are specified in *Culcairn-EMBC interface*, and the design in
*Culcairn-EMBC specification*.

The design is not signed off. The README's table of targets and the list in
``signoff/pending`` give the open items. Read `Sign-off state`_ before you
rely on any view.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout into the repository's
``build`` folder. None is committed. ``make bank-views`` builds the
partition's views and ``make cluster-views`` the cluster's, each with every
stage before it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - View
     - Level
     - File
   * - GDS, DEF, netlist, SDC
     - ``embc_bank``
     - ``build/embc_bank/final/embc_bank.{gds,def,v,sdc}``, from the final
       routed and filled database
   * - LEF abstract
     - ``embc_bank``
     - ``build/embc_bank/views/embc_bank.lef``
   * - Liberty, slow, typical and fast
     - ``embc_bank``
     - ``build/embc_bank/views/embc_bank_{slow,typical,fast}.lib``, one
       session a corner, with parasitics extracted from the routed database
   * - GDS, DEF, netlist, SDC
     - ``embc_cluster``
     - ``build/embc_cluster/final/embc_cluster.{gds,def,v,sdc}``. The GDS
       has the partitions' GDS merged in. The DEF is written again from
       the final database, so that it keeps the blockages of the kept M7
       tracks.
   * - LEF abstract
     - ``embc_cluster``
     - ``build/embc_cluster/views/embc_cluster.lef``. M7 is closed except
       on the 1,782 kept tracks, which stay open for your routes.
   * - Liberty, slow, typical and fast
     - ``embc_cluster``
     - ``build/embc_cluster/views/embc_cluster_{slow,typical,fast}.lib``,
       each read with the partition's view of the same corner
   * - SDC, functional mode
     - both
     - ``constraints/LEVEL.sdc`` read with ``constraints/LEVEL.func.sdc``
   * - SDC, scan shift mode
     - both
     - ``constraints/LEVEL.shift.sdc``

``make handoff`` gathers these files, the routed netlist and GDS of each
level and its SPEF under ``build/handoff/LEVEL``. The SPEF is the flow's own
extraction of the routed database at one corner. Sign-off extracts each
corner again, so for timing at the slow and fast corners use the Liberty
views or extract the routed database yourself.

The macros of the kit (``fakeram_256x64``, ``fakeram_32x46``,
``fakeregfile_128x64``, ``fakeram7_256x32``) have typical views only, so
every timing and power figure that rests on them is an estimate. This
includes the Liberty views of both levels at the slow and fast corners.

Outline and pins
----------------

The outline is 456.192 x 212.49 um in the last routed run. Four partitions
sit in the corners, with a vertical spine 64.8 um wide in the middle and a
horizontal channel across it, at most 12 um tall. The final width and
height, and the measured channel, are given in the README's table. The
partitions stand R0 in the west and MY in the east, none mirrored about x,
and all four have their pins on the spine side.

The sums and lookup pins sit in the channel's mouths, and the north and
south pins at the spine. A neighbor that abuts on the west or east edge must
line up with the channel. Pins on the east and west edges are on the
horizontal layers M4 and M6, and pins on the north and south edges on the
vertical layer M5. Positions are measured from the edge's low end (south for
the vertical edges, west for the horizontal ones) and are set by the pin
script from the partitions' places.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 16 36

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - West
     - ``lkp_valid``, ``lkp_ready``, ``lkp_data``
     - 50
     - M4
     - Every fourth track, from 1 um above the channel's floor, 9.6 um
       long
   * - East
     - ``sum_valid``, ``sum_ready``, ``sum_last``, ``sum_error``,
       ``sum_slot``, ``sum_data``
     - 264
     - M4 and M6 in turn, 132 each
     - Every track, about 8.4 um centred in the channel
   * - North
     - ``axi_`` (206), ``inv_`` (41)
     - 247
     - M5
     - Every second track, from 8 um east of the spine's west side
       (about x = 203.7 um), 23.7 um long
   * - South
     - ``ahb_`` (86), ``irq``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``fab_rst_n``, ``core_clk``, ``fab_clk``, ``scan_in``,
       ``scan_out`` (192)
     - 285
     - M5
     - Every second track, from about x = 203.7 um, 27.4 um long, in the
       order listed

The cluster's signals use M1 to M7. M8 and M9 carry power only, and no pin
lies on them but the supply pins.

Kept M7 tracks
~~~~~~~~~~~~~~

Every fourth M7 track over the whole cluster is kept for your routes: the
tracks with index 0, 4, 8 and so on of the M7 track grid, counted from the
west. Each is covered by a routing blockage one wire wide over the whole
height of the die, so 1,782 of the 7,128 M7 tracks are yours. The cluster
puts no wire or strap on them, and the last routed run (r06) found no shape
on any of them. The abstract leaves these tracks open on M7 and closes the
rest.
You may route across the cluster on the kept tracks, on M8 and M9 between
the straps, and above.

Power
~~~~~

``VDD`` and ``VSS`` pins are the cluster's M9 straps, 1.6 um wide at a
20 um pitch, running north to south over the whole cluster. Connect your
grid to every strap. Inside the cluster the M9 straps feed an M8 mesh of the
same size, single-wire M7 straps off the kept tracks, M5 and M6 straps and
M1 and M2 rails, and each partition's own grid with its supply pins on M6.
The static drop limit of 3% a rail is shared as 2% for the top's grid and
1% for a partition's, measured from the M9 pins. Your grid's drop to those
pins is not included. The README's table gives the measured drop of each
level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Clock
     - What you must provide
   * - ``core_clk``
     - 800 MHz
     - Functional clock of everything but the AHB port, and the shift clock
       of the core chains (100 MHz). It must run whenever either reset is
       low. Skew inside the cluster is at most 100 ps, partition registers
       included. The insertion delay is in the cluster's Liberty views.
   * - ``fab_clk``
     - 400 MHz
     - AHB-Lite clock, asynchronous to ``core_clk``. Shift clock of the
       fabric chain (100 MHz).
   * - ``core_rst_n``
     - none
     - Active low. May assert at any time. The release is synchronized
       inside. Hold it low for at least 4 ``core_clk`` cycles. It is also the
       AXI port's ARESETn, so reset the AXI interconnect with it. No port
       valid or ready rises before the fourth ``core_clk`` edge after it
       rises.
   * - ``fab_rst_n``
     - ``fab_clk``
     - Active low, the AHB port's HRESETn. Release it synchronously to
       ``fab_clk``. It has the AHB budget of 1,100 ps. Hold it low for at
       least 4 ``fab_clk`` cycles, and keep ``core_clk`` running meanwhile,
       because it also resets the core half of the register crossing.

Either reset may be asserted alone. A core reset drops every lookup, bag and
fetch in flight and clears the configuration and counters, and AHB accesses
end with ERROR until the core is out of reset. A fabric reset leaves the
lookups, fills, sums and registers as they are.

After every core reset, software must:

#. read ``ID`` (0x000) until it returns OKAY,
#. write ``BASE_LO`` (0x010) and ``BASE_HI`` (0x014) with the address of
   the embedding table,
#. set ``CTRL.ENABLE`` (bit 0 of 0x004).

``lkp_ready`` stays low until ``ENABLE`` is set and ``STATUS.READY`` has
risen (256 core cycles after the release, while the tags and the sketch are
cleared). Nothing is fetched before that.

Invalidates
-----------

``inv_valid`` has no ready. The cluster takes an invalidate in every core
cycle in which ``inv_valid`` is high, so you must keep ``inv_valid`` high in
at most one of any four consecutive ``core_clk`` cycles. Invalidates win the
miss queue's arbitration over the banks' miss requests, so an ``inv_valid``
held high by a fault stops every miss from being answered and the lookup
port stalls. The cluster does not detect this.

Scan
----

The cluster has 96 scan chains, each in one clock domain and at most 500
flops long. The shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs
both clocks at 100 MHz. ``test_mode`` bypasses the two reset synchronizers,
so that ``core_rst_n`` and ``fab_rst_n`` reach the flops directly, and must
be 0 in function. ``scan_en`` also opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 22 22

   * - Chains
     - Domain
     - Shift clock
     - ``scan_in``, ``scan_out`` bits
     - Chain length, routed netlists
   * - Top, 31 chains
     - core
     - ``core_clk``
     - 30 to 0
     - 408 to 434 flops
   * - Top, 1 chain
     - fabric
     - ``fab_clk``
     - 31
     - 88 flops
   * - ``u_bank0`` to ``u_bank3``, 16 chains each
     - core
     - ``core_clk``
     - ``32+16b+15`` to ``32+16b`` for bank ``b``
     - 405 to 411 flops

The scan shift simulation of the routed netlists passes on all 96 chains.
The chain lengths are final only with the signed-off netlist.

Port budgets
------------

Each budget is the maximum input or output delay outside the cluster,
counted from the mean clock arrival at the port registers. Minimum delays
are 0. The cluster keeps the rest of the period less 3% setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Ports
     - Clock
     - Functional mode
     - Scan shift mode
   * - ``lkp_`` in and out
     - core
     - 500 ps
     - 4,000 ps
   * - ``sum_`` in and out
     - core
     - 440 ps
     - 4,000 ps
   * - ``axi_`` in and out
     - core
     - 625 ps
     - 4,000 ps
   * - ``inv_``
     - core
     - 560 ps
     - 4,000 ps
   * - ``ahb_``, ``irq``, ``fab_rst_n``
     - fabric
     - 1,100 ps
     - 4,000 ps
   * - ``scan_en``
     - core
     - 250 ps
     - held at 1
   * - ``scan_in``, ``scan_out``
     - core, or fabric for bit 31
     - 500 ps
     - 4,000 ps
   * - ``core_rst_n``
     - core
     - none, path bounded to one period
     - 4,000 ps

The inputs are timed as driven by a ``BUFx2`` and the outputs as loaded by
5 fF, or 10 fF on the AXI outputs.

Sign-off state
--------------

The design is not signed off. The partition's whole sign-off run passes.
The cluster's passes every check, timing, DRC of the merged GDS, LVS and IR
drop included, and stays open on one goal, the throughput of 500 rows per
1,000 cycles, for which the workload run measures 487. That goal is a
property of the design's drain scheme, not of the layout, and the
specification's section on size and throughput gives the cause. Both levels
have been taken through clock tree, routing, fill and GDS, and the views
above are written from those databases. The README's table of targets gives
every measured figure against its limit, and ``signoff/pending`` lists the
open item with its figure. A change made to reach the goal would change the
partition's RTL and layout, so treat every figure in these notes that comes
from the layout (outline, pin positions, track counts, chain lengths,
insertion delay) as subject to change until the design is signed off.
