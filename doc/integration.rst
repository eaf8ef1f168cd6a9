Culcairn-EMBC integration notes
===============================

``embc_cluster`` is an embedding row cache with pooled-sum accumulation, one
for each compute tile of the training accelerator. It takes lookups on its
west edge, sends pooled sums out of its east edge, fetches rows as an AXI4
read manager and takes row invalidates on its north edge, and is controlled
over AHB-Lite on its south edge. It is a hard macro of 435.456 x 212.49 um
on ASAP7, built from four instances of the hardened partition ``embc_bank``
and the top's own logic, timed at 800 MHz at SS, 0.63 V, 100 C with hold at
FF. These notes give you what you need to place it in the chip. The ports and
registers are specified in *Culcairn-EMBC interface*, and the design in
*Culcairn-EMBC specification*.

The design is not signed off. See `Not yet delivered`_ before you rely on
any view.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout into the repository's
``build`` folder. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - View
     - Level
     - Make target
     - Location, state
   * - GDS, netlist, DEF, SDC from the final database
     - ``embc_bank``
     - ``bank-final``
     - ``build/embc_bank/final/embc_bank.{gds,v,def,sdc}``. The routed
       partition has no recorded run yet.
   * - LEF abstract
     - ``embc_bank``
     - ``bank-views``
     - ``build/embc_bank/views/embc_bank.lef``, written from the routed
       database.
   * - Liberty at slow, typical and fast
     - ``embc_bank``
     - ``bank-views``
     - ``build/embc_bank/views/embc_bank_{slow,typical,fast}.lib``, one
       session a corner, from parasitics extracted from the routed
       database.
   * - SPEF
     - both
     -
     - Not written by any target yet.
   * - GDS, LEF, Liberty, netlist, SPEF
     - ``embc_cluster``
     -
     - No target yet. The cluster goes as far as placement
       (``cluster-place``, placed DEF in ``build/embc_cluster/placed.def``).
   * - SDC, functional mode
     - both
     -
     - ``constraints/embc_cluster.sdc`` read with
       ``constraints/embc_cluster.func.sdc``, and the same pair for
       ``embc_bank``.
   * - SDC, scan shift mode
     - both
     -
     - ``constraints/embc_cluster.shift.sdc`` and
       ``constraints/embc_bank.shift.sdc``.

The macros of the kit (``fakeram_256x64``, ``fakeram_32x46``,
``fakeregfile_128x64``, ``fakeram7_256x32``) have typical views only, so
every timing and power figure that rests on them is an estimate.

Outline and pins
----------------

The outline is 435.456 x 212.49 um with four partitions in the corners, a
vertical spine 44.064 um wide in the middle and a horizontal channel 12.15 um
tall across it. The sums and lookup pins sit in the channel's mouths, and
the north and south pins at the spine. A neighbor that abuts on the west or
east edge must line up with the channel. Pins on the east and west edges
are on the horizontal layers M4 and M6, and pins on the north and south edges
on the vertical layer M5. Positions are measured from the edge's low end
(south for the vertical edges, west for the horizontal ones) and are set by
the pin script from the partition's size.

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
     - Every fourth track, from 1 um above the channel's floor
       (about y = 101.2 um), 9.6 um long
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
height of the die, so 1,701 of the 6,804 M7 tracks are yours. No wire or
strap of the cluster may lie on a kept track, and the report from the routed
database is to show that. You may
route across the cluster on the kept tracks, on M8 and M9 between the
straps, and above.

Power
~~~~~

``VDD`` and ``VSS`` pins are the cluster's M9 straps, 1.6 um wide at a
20 um pitch, running north to south over the whole cluster. Connect your
grid to every strap. Inside the cluster the M9 straps feed an M8 mesh of the
same size, single-wire M7 straps off the kept tracks, M5 and M6 straps and
M1 and M2 rails, and each partition's own grid with its supply pins on M6.
The static drop limit of 3% a rail is shared as 2% for the top's grid and
1% for a partition's, measured from the M9 pins. Your grid's drop to those
pins is not included. The static IR-drop analysis has not been run yet.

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
       included. The insertion delay is known only after the clock tree is
       built.
   * - ``fab_clk``
     - 400 MHz
     - AHB-Lite clock, asynchronous to ``core_clk``. Shift clock of the
       fabric chain (100 MHz).
   * - ``core_rst_n``
     - none
     - Active low. May assert at any time. The release is synchronized
       inside. Hold it low for at least 4 ``core_clk`` cycles. It is also the
       AXI port's ARESETn, so reset the AXI interconnect with it.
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
     - Longest chain, first synthesis
   * - Top, 31 chains
     - core
     - ``core_clk``
     - 30 to 0
     - 431 flops
   * - Top, 1 chain
     - fabric
     - ``fab_clk``
     - 31
     - under 500 flops
   * - ``u_bank0`` to ``u_bank3``, 16 chains each
     - core
     - ``core_clk``
     - ``32+16b+15`` to ``32+16b`` for bank ``b``
     - 405 flops

The chain lengths will change with each synthesis and are final only with
the signed-off netlist.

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
     - 0 ps
     - 4,000 ps
   * - ``core_rst_n``
     - core
     - 0 ps, path bounded to one period
     - 4,000 ps

The inputs are timed as driven by a ``BUFx2`` and the outputs as loaded by
5 fF, or 10 fF on the AXI outputs.

Not yet delivered
-----------------

The design is not signed off. These items are open:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Clock tree, routing and the final database of the cluster
     - Not run. The cluster has been placed.
   * - Routing of ``embc_bank``
     - No recorded run.
   * - Cluster GDS, LEF, Liberty, netlist and SPEF
     - No make target yet.
   * - Sign-off of either level
     - Not run. No view is signed off.
   * - Static IR-drop analysis
     - Not run.
   * - Four-state reset simulation
     - Not run.
   * - Throughput
     - The workload run measures 487 rows per 1,000 cycles against the
       specification's goal of 500.
   * - Top's own size
     - About 43,300 cells at the first synthesis, above the
       specification's limit of 38,000.

Until these are closed, treat every figure in these notes that comes from
the layout (pin positions, track counts, chain lengths) as subject to
change.
