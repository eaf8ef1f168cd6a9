Culcairn-EMBC integration notes
===============================

``embc_cluster`` is an embedding row cache with pooled-sum accumulation, one
for each compute tile of the training accelerator. It takes lookups on its
west edge, sends pooled sums out of its east edge, fetches rows as an AXI4
read manager and takes row invalidates on its north edge, and is controlled
over AHB-Lite on its south edge. It is a hard macro of 468.072 x 212.49 um
on ASAP7, built from four instances of the hardened partition ``embc_bank``
and the top's own logic, timed at 800 MHz at SS, 0.63 V, 100 C with hold at
FF. These notes give you what you need to place it in the chip. The ports and
registers are specified in *Culcairn-EMBC interface*, and the design in
*Culcairn-EMBC specification*.

Release 1.4 is handed off. Its top is a new layout of release 1.3's RTL with
three faults mended, placed beside bank 1.2, the partition of release 1.2
as that release handed it over. It keeps release 1.3's outline, ports,
pins, pin order and kept tracks, so it fits release 1.3's place in the chip.
`Release 1.4 against release 1.3`_ gives what differs, and `Sign-off
state`_ names the runs behind every view.

Hand-off views
--------------

``make handoff`` writes the views of release 1.4 into ``build/handoff``, one
folder for each level: ``embc_bank_1.2`` and ``embc_cluster_1.4``. The
target first brings both layouts up to date (``make spares-bank-views`` and
``make c14-views``, each with every stage before it) and then runs ``make
handoff-views``. That target rebuilds nothing. It empties ``build/handoff``
and writes it again from the routed databases and the sign-off runs under
``build``, so you can also run it alone on the layouts that are there. None
of these files is committed. The views of releases 1.0 to 1.3 are written
by ``make handoff`` at those releases' own commits (cbf6f6a for release
1.3).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File in ``build/handoff/VIEW``
     - Source
   * - GDS
     - ``VIEW.gds``
     - The file that the view's sign-off configuration names, copied. The
       cluster's GDS has bank 1.2 merged in.
   * - Netlist and DEF
     - ``VIEW.v``, ``VIEW.def``
     - The routed netlist and DEF. The cluster's DEF keeps the routing
       blockages of the kept M7 tracks.
   * - Constraints
     - ``VIEW.func.sdc``, ``VIEW.shift.sdc``
     - Written by the timer from the mode's constraints on the routed design
       at SS. Each port budget names its reference register, so the file
       reads without the helper script that the constraints source. Times
       are in ps, the kit's unit.
   * - Parasitics
     - ``VIEW_SS.spef``, ``VIEW_TT.spef``, ``VIEW_FF.spef``
     - Sign-off's own extraction, one file for each corner that the view's
       ended sign-off run timed. The kit's extraction rules have one
       corner, so the three files are equal.
   * - Abstract
     - ``embc_cluster_1.4.lef``
     - Written from the cluster's routed database, see `Abstract`_.
   * - Timing model
     - ``embc_cluster_1.4_MODE_CORNER.lib``, ``MODE`` ``func`` or
       ``shift``, ``CORNER`` ``SS``, ``TT`` or ``FF``
     - Written from the cluster's routed database, see `Timing model`_.
   * - Pin table
     - ``VIEW_pins.csv``
     - Written from the routed DEF, see `Outline and pins`_.
   * - Scan chains
     - ``VIEW_scan_chains.csv``
     - Each chain traced through the routed netlist: its index, ``scan_in``
       and ``scan_out`` ports, clock port, length in flops and, at the
       cluster, the partition chain it passes through.
   * - Rules report
     - ``VIEW_rules.txt``
     - The manufacturability rules measured on the routed DEF, the
       cluster's with bank 1.2's abstract.
   * - Spare tables
     - ``VIEW_spares.csv``, ``VIEW_spare_leaves.csv``
     - Each spare cell and each island's candidate clock leaf nets, written
       from the routed database, see `Spare tables`_.

The bank's folder holds no abstract or timing model, because the chip
places only the cluster.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Layout
     - Sign-off run
   * - ``embc_bank_1.2``
     - ``build/embc_bank_spares``, the bank's spare layout of release 1.2
     - ``build/signoff/embc_bank_spares``, from
       ``signoff/embc_bank_spares.toml``
   * - ``embc_cluster_1.4``
     - ``build/embc_cluster_14`` for the final files, and the database of
       its spare stage in ``build/embc_cluster_14_spares``
     - ``build/signoff/embc_cluster_14``, from
       ``signoff/embc_cluster_14.toml``

Only the file names carry the release. Inside the files the design is
``embc_cluster`` or ``embc_bank``: the GDS top cell, the LEF macro, the
Liberty cell, the netlist module and the DEF and SPEF design. The Liberty
libraries are named by view, mode and corner (``embc_cluster_1_4_func_slow``).
Load the views of one release at a time.

``build/handoff/reports`` holds the hand-off's own checks, and
``build/handoff/work`` the log of every step.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Report
     - File in ``build/handoff/reports``
   * - Kept tracks in the abstract
     - ``lef_kept_tracks_1.4.txt``
   * - Timing models against the routed design, and the excerpt
     - ``timing_model_1.4.txt``, ``timing_model_1.4_excerpt.txt``
   * - Rules excerpt of the bank and the cluster
     - ``rules_1.4.txt``
   * - Pins and outline against release 1.3's
     - ``pins_1.3_1.4.txt``
   * - Committed tables against those just written
     - ``committed_tables.txt``

``build/handoff/MANIFEST`` gives the commit and whether the working tree had
changes, and for each view its sign-off run with the verdict, whether the
GDS, the DEF and the constraints are those that the run read, and the
SHA-256 and source of every file. The reports and the misses follow. Run
``sha256sum -c SHA256SUMS`` in ``build/handoff`` to check a copy.

A view that cannot be made, or that does not match its sign-off run, is a
miss. It is written to ``build/handoff/NOTES`` and to the manifest, and the
target fails once it has written everything else. A sign-off run that left
no report, or whose verdict is not PASS, is a miss too, so a hand-off without
a miss holds only views whose sign-off run passed. The GDS and the DEF are
matched to the run by the file that each is copied from as well as by its
SHA-256, because the cluster's run reads bank 1.2's GDS beside its own. The
parasitics are copied only from a run that has written its report, because
a run still in progress can be writing them. A run without a report, a
corner that sign-off timed without leaving its SPEF, or a run folder that
holds no timed corner is a miss, and the flow's one-corner extraction is
never handed over in their place. Constraints that match nothing in the
layout, such as a port that newer constraints name, are a miss, because the
views would lack that port's budget. So are constraints that changed after
the run read them, a timing model that differs from the routed design by
more than 5 ps, an abstract that does not leave exactly the kept tracks
open, and a rules report with a failed or missing rule.

Release 1.4 must take release 1.3's place, so the hand-off compares its pins
with release 1.3's committed table ``doc/generated/embc_cluster_1.3_pins.csv``
row by row, below the title lines: both the pin table from the routed DEF
and the pins read back from the abstract, each with its name, direction,
edge, layer, position and order. The abstract's outline is compared with
release 1.3's, 468.072 x 212.490 um. A difference in either is a miss, with
the differing rows in ``pins_1.3_1.4.txt``.

``make handoff-record``, which runs ``make handoff-record-1.4``, copies
release 1.4's excerpts into ``runs/`` and its four cluster tables into
``doc/generated``. Bank 1.2's tables stay as release 1.2 committed them.
Every hand-off compares the seven committed tables byte by byte with those
that it wrote, in ``committed_tables.txt``, and a committed table that
differs or is missing is a miss.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Committed file
     - Copied from ``build/handoff``
   * - ``runs/handoff_1.4_timing_model.txt``
     - ``reports/timing_model_1.4_excerpt.txt``
   * - ``runs/handoff_1.4_rules.txt``
     - ``reports/rules_1.4.txt``
   * - ``runs/handoff_1.4_pins.txt``
     - ``reports/pins_1.3_1.4.txt``
   * - ``doc/generated/embc_cluster_1.4_pins.csv``,
       ``doc/generated/embc_cluster_1.4_scan_chains.csv``,
       ``doc/generated/embc_cluster_1.4_spares.csv``,
       ``doc/generated/embc_cluster_1.4_spare_leaves.csv``
     - ``embc_cluster_1.4/``
   * - ``doc/generated/embc_bank_1.2_scan_chains.csv``,
       ``doc/generated/embc_bank_1.2_spares.csv``,
       ``doc/generated/embc_bank_1.2_spare_leaves.csv``
     - Not copied. Compared with ``embc_bank_1.2/``.

``make handoff-fail-cases`` runs each check on an input that breaks it,
made from the views that ``make handoff-views`` wrote, and fails unless
every check fails as expected.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Bad input
     - Expected
   * - ``kept_blocked``
     - The abstract with an M7 obstruction over the 21st kept track
     - ``kept tracks blocked: 1``
   * - ``kept_pin``
     - The abstract with a pin shape of ``lkp_valid`` on that track
     - blocked by ``pin lkp_valid``
   * - ``track_open``
     - The abstract without its first M7 obstruction
     - ``other tracks left open: 3``
   * - ``model_slow_setup``
     - The func model at SS with the setup of ``lkp_valid`` 25 ps higher
     - ``lkp_valid setup differs``
   * - ``sdc_unmatched``
     - Bank 1.2's written functional constraints with a delay on a port
       that does not exist
     - ``port 'no_such_port' not found``
   * - ``spef_missing``
     - An ended run folder that timed SS and FF and holds only ``SS.spef``
     - ``sign-off timed FF``
   * - ``spef_unfinished``
     - The same folder without its report
     - ``has not ended``
   * - ``chain_cut``
     - Bank 1.2's netlist with one scan input cut
     - ``scan_chains embc_bank: FAIL``
   * - ``spare_table_none``
     - Release 1.4's routed top before its spare islands
     - ``no spare cells``
   * - ``committed_changed``
     - The committed tables with one cell kind changed in
       ``embc_bank_1.2_spares.csv``
     - ``embc_bank_1.2_spares.csv: differs``
   * - ``pin_order_swapped``
     - Release 1.3's pin table with the order of ``lkp_data[0]`` and
       ``lkp_data[1]`` swapped
     - ``differs from release 1.3's in 4 lines``
   * - ``abstract_pin_moved``
     - The abstract with its first shape moved 0.064 um east
     - the abstract's pins differ from release 1.3's
   * - ``outline_changed``
     - Release 1.3's outline given as 468.072 x 214.650 um
     - ``outline: ... differs``
   * - ``rules_cut``
     - Bank 1.2's rules report cut before its padding verdict
     - ``no verdict for padding``
   * - ``run_partial``
     - A sign-off report of ``embc_cluster_1.4`` with the verdict PARTIAL,
       which records the handed GDS
     - ``ended in PARTIAL``
   * - ``run_other_gds``
     - A sign-off report with the verdict PASS that records the handed GDS's
       SHA-256 under release 1.0's path, ``build/embc_cluster/final``
     - ``records no GDS at build/embc_cluster_14/final/embc_cluster.gds``

The macros of the kit (``fakeram_256x64``, ``fakeram_32x46``,
``fakeregfile_128x64``, ``fakeram7_256x32``) have typical views only, so
every timing and power figure that rests on them is an estimate. This
includes the timing models of the cluster at SS and FF.

Abstract
~~~~~~~~

The abstract is written from the cluster's routed database with every layer
that the cluster uses closed over the whole outline, and then opened where
your routes may pass:

* M7 stays closed between the kept tracks and is open on them (see `Kept M7
  tracks`_).
* The M8 straps are obstructions of their own shapes, and M8 is open
  between them.
* The M9 straps are the ``VDD`` and ``VSS`` pins, with no obstruction on
  M9.

M1 to M6 stay closed over the whole outline. The kept-track check reads the
abstract back into OpenROAD with the technology LEF and takes the M7 track
grid from the routed DEF. It fails when an obstruction or pin shape comes
closer to a kept track's centre than half a wire width plus the minimum
spacing, and when any other M7 track is not closed over the whole height, so
that a chip wire could run over the cluster's own wires. On release 1.4's
abstract all 1,829 kept tracks are open and none of the other 5,485 is
(run r21).

Timing model
~~~~~~~~~~~~

The cluster has six Liberty models, for the functional and the scan shift
mode at SS, TT and FF. Each is written in a session with only that corner's
cells and bank 1.2's views of the same corner loaded, and from the mode's
constraints without their ``set_driving_cell`` lines, because the model
writer counts the clock port's driving cell into every arc. Every check and
arc of a model counts from the clock edge at the cluster's clock pin, with
the clock tree inside the model. The port budgets of *Culcairn-EMBC
interface* count from the mean clock arrival at the port registers instead,
which is later by the tree's insertion delay. Balance the chip's clock tree
to these insertion delays, from each clock pin to the mean arrival at the
registers of release 1.4's layout (run r21,
``runs/handoff_1.4_timing_model.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean clock arrival at the registers, ps
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 392.6
     - 287.3
     - 228.2
   * - ``fab_clk``
     - 179.1
     - 129.3
     - 101.1

Each model is timed again in a top of its own, with the constraints that it
is written from, and compared port by port with the routed design timed at
the same corner with the same constraints and extracted wires: the setup and
hold time of every input, the earliest and latest clock-to-output delay of
every output, and every input-to-output delay. The comparison fails on a gap
above 5 ps at any port of the lookup, sum, AXI, invalidate, AHB (with
``irq`` and ``fab_rst_n``) and scan groups, and on a check that only one
side has. Both sides read the same constraints and wires, so a gap is the
model's own error, from table lookup at the port's slew and load and from
arcs merged over many paths. 5 ps lies under the 8 ps hold uncertainty that
the constraints keep at every port, so an integration timed on the model
loses at most that margin, and it is 0.4% of the core period.

On release 1.4's layout the comparison fails in one group, and the hand-off
lists it as a miss (run r21). In the scan shift mode the models ask for
more setup at the AHB inputs than the routed design: up to 5.88 ps more at
SS (``ahb_haddr[2]``, 20 inputs above 5 ps), 3.81 ps at TT and 2.78 ps at
FF. Every other group of both modes keeps within 1.30 ps, and the
functional mode's AHB group within 0.63 ps. The table of gaps by port group
is in ``runs/handoff_1.4_timing_model.txt``.

The gap comes from the model writer, not from the design. The shift models
are written under the mode's case analysis of ``scan_en`` at 1, and under
it the writer gives those 20 inputs 5.4 to 5.9 ps more setup (and, on run
r19's layout, the fabric clock's minimum period 5.9 ps more) than the timer
of the same session reports; the timer's figures at these ports are the
same with and without that case. A probe on the routed database, not part of the
flow, wrote the shift model at SS from the same constraints without the
``scan_en`` case: its setup at ``ahb_haddr[2]`` is 424.01 ps against the
design's 423.88 ps. The shipped models keep the case, so at these ports
they are pessimistic by up to 5.88 ps, against about 5 ns of slack at the
shift clock.

The bounds on the reset inputs are not in the models. ``core_rst_n`` and
``fab_rst_n`` are bounded by ``set_max_delay`` with the clock latency
ignored, and a model states their checks against its clock pin, so its
figures are 200 to 350 ps more lenient than the routed design's. Time the
resets' assertion with the bounds in the hand-off constraints, which keep
them.

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a new layout, not an ECO. Release 1.3's RTL with the changes
of *Culcairn-EMBC specification*, section "Release 1.4: a new layout with
three faults mended", is synthesized afresh and laid out by release 1.0's
cluster flow settings, so the floorplan, pins, power grid, clock trunks,
kept M7 tracks and padding follow the same scripts. The partitions are bank
1.2, unchanged, and its views serve release 1.4 as they are. The flow keeps
sites for spare islands free in the spine from placement on, and release
1.2's spare stage then adds islands of spare cells to the routed top. For
the chip, every layer of the top changes, base layers included, and the
partitions inside it stay as they are in release 1.3.

Release 1.4 was laid out twice. Views of the first layout (run r19, which
left top cells beyond the spare islands' reach) are replaced by those of
run r21 in every file: GDS, netlist, DEF, parasitics, constraints, timing
models and spare tables. The pins, pin order, pin shapes, outline, abstract
and scan chain table are equal between the two.

No port, register, bit or reset value changes. The outline, ports, pins,
pin order and pin shapes are release 1.3's: the hand-off finds all 846 pins
of the pin table and of the abstract equal to release 1.3's, and the
outline equal (run r21, ``runs/handoff_1.4_pins.txt``). The abstract is
byte-equal to release 1.2's (SHA-256 ``e23b38ae...``, as in
``runs/handoff_1.2_compare.txt``), which differs from release 1.3's only in
the order in which it lists its pins.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Release 1.4
     - Why
   * - GDS, netlist, DEF
     - Every cell of the top is placed and every net routed anew. Bank 1.2
       is merged in as in release 1.3.
     - The change reaches the input and output stages in the spine as well
       as the register block.
   * - Parasitics
     - Extracted by release 1.4's own sign-off run.
     - New layout.
   * - Abstract
     - Equal to release 1.2's, and to release 1.3's but for the order of
       its pins.
     - The abstract shows only the outline, the pins, the kept tracks and
       the M8 and M9 straps, which the same scripts place alike.
   * - Constraints
     - Written from the same constraints on the new layout. The port
       budgets name the registers nearest the new layout's mean clock
       arrival, ``u_combine.g_lane[3].u_add23.s1_exponent[3]`` for the core
       clock and ``u_regs_ahb.hrdata_reg[22]`` for the fabric clock.
     - The reference is the register whose clock arrival at SS lies nearest
       the mean arrival.
   * - Timing models
     - The same pins, arcs and checks, with figures from the new layout.
       The insertion delays differ (`Timing model`_).
     - New clock tree.
   * - Pin table
     - Equal but for its title line.
     - The same pin script.
   * - Scan chains
     - Every top chain is stitched anew (see `Scan`_). The partition chains
       are bank 1.2's.
     - The chains are stitched by location after placement.
   * - Rules report
     - Measured on release 1.4's DEF.
     - New layout.
   * - Spare tables
     - 43 islands of 602 spare and tie cells (559 spares, 43 tie-low) at
       places of their own, every spare tied. The table has release 1.2's
       columns, without ``status`` and ``function``.
     - The islands are planned into the free sites of the new routed top,
       among them 41 sites kept free in the spine from placement on. No
       spare is used.

Software and the chip see the following behaviours of release 1.3 mended.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.3
     - Release 1.4
   * - Lookups taken (``lkp_valid`` and ``lkp_ready`` high) before a write
       that clears ``CTRL.ENABLE``
     - The last one to three of them can be held until ``ENABLE`` is set
       again, so a drain before moving the table can wait forever.
     - They complete and their bags leave while ``ENABLE`` stays clear.
   * - A register read under way when ``core_rst_n`` asserts
     - Ends with ERROR, with OKAY and the register's data, or with OKAY
       and 0.
     - Ends with ERROR, or with OKAY and the register's data.
   * - A register write under way when ``fab_rst_n`` asserts
     - Can take effect in part, such as half of ``BASE`` or a part-written
       ``PERF_WINDOW``.
     - Takes effect whole or not at all.
   * - Both resets released together, and a read as the first access
     - Can end OKAY with 0 where the acknowledge's path is slow.
     - Ends with ERROR, or with OKAY and the register's data.
   * - First access after ``fab_rst_n`` rises
     - The port waits 3 ``fab_clk`` cycles before it starts a crossing.
     - The port waits 6 cycles, so that access can take a few more wait
       states, within the bound of 16.

The notes of releases 1.1 to 1.3 against the release before each are those
of commit cbf6f6a.

Outline and pins
----------------

The outline is 468.072 x 212.49 um. Four partitions of 201.42 x 99.9 um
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
       (about x = 209.6 um), 23.7 um long
   * - South
     - ``ahb_`` (86), ``irq``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``fab_rst_n``, ``core_clk``, ``fab_clk``, ``scan_in``,
       ``scan_out`` (192)
     - 285
     - M5
     - Every second track, from about x = 209.6 um, 27.4 um long, in the
       order listed

The cluster's signals use M1 to M7. M8 and M9 carry power only, and no pin
lies on them but the supply pins.

Every pin of the routed layout is listed in
``doc/generated/embc_cluster_1.4_pins.csv``, which the pin table script
writes from the routed DEF. Each row gives the pin's name, direction, edge,
layer, place along the edge in um from the edge's low end, and its order
along the edge from the same end. ``make handoff`` writes the table into
the view and compares it with release 1.3's (see `Hand-off views`_), and
``make handoff-record`` copies it into ``doc/generated``. The floorplan
check holds every pin to its edge: lookups west, sums east, AXI and
invalidates north, and AHB, interrupt, scan, test, clocks and resets south.

Kept M7 tracks
~~~~~~~~~~~~~~

Every fourth M7 track over the whole cluster is kept for your routes: the
tracks with index 0, 4, 8 and so on of the M7 track grid, counted from the
west. Each is covered by a routing blockage one wire wide over the whole
height of the die, so 1,829 of the 7,314 M7 tracks are yours. The cluster
puts no wire or strap on them, and the rules report of release 1.4's
routed layout finds no shape on any of them (run r21,
``runs/handoff_1.4_rules.txt``).

Your router sees the kept tracks as openings in the abstract. M7 is one
obstruction between each pair of neighbouring kept tracks, ending 0.048 um
from the kept track's centre, so each kept track is an opening 0.096 um wide
over the whole height of the cluster: room for one 0.032 um wire with the
0.032 um spacing on each side. The openings are centred 0.016 um plus a
multiple of 0.256 um from the cluster's west edge. Place the cluster so that
its M7 grid (first track 0.016 um from its west edge, 0.064 um pitch) lies
on your M7 tracks, and the router takes every opening as a free track. A
wire on a kept track can change to M8 between the M8 straps, and M8 and M9
are open between their straps too.

Power
~~~~~

``VDD`` and ``VSS`` pins are the cluster's M9 straps, 1.6 um wide and
1.6 um apart, one pair every 6.4 um, running north to south over the whole
cluster. They are cut across the last 20 um of the channel at the east edge,
to leave the sums' pins free. Connect your grid to every strap. Inside the cluster
the M9 straps feed an M8 mesh of the same size, single-wire M7 straps off
the kept tracks, M5 and M6 straps and M1 and M2 rails, and each partition's
own grid with its supply pins on M6.

The cluster draws 354.2 mW at TT, 0.7 V, on the workload run of its
testbench, so each rail carries about 506 mA. Of that, 344.0 mW is the four
partitions' (82.5 mW each, from the partition's own run) and the sketch
memories', and the rest is the top's logic (run r21). The static drop limit
of 3% a rail is shared as 2% for the top's grid and 1% for a partition's,
measured from the M9 pins. Your grid's drop to those pins is not included.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Top, to the worst partition's supply pins
     - Inside that partition
     - As the chip sees it
   * - ``VDD``
     - 13.11 mV, 1.87% (``u_bank3``)
     - 3.01 mV, 0.43%
     - 16.12 mV, 2.30%
   * - ``VSS``
     - 13.10 mV, 1.87% (``u_bank0``)
     - 2.44 mV, 0.35%
     - 15.54 mV, 2.22%

The figures are the sign-off command's static analysis of each level, the
top in release 1.4's whole run and the partition in bank 1.2's, added by
``make checks-rail`` (run r21). Power and drop are estimates, because the
memories have typical views only and sign-off counts their power from the
specification's figures.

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
       inside. Hold it low for at least 4 ``core_clk`` cycles and at least
       2 ``fab_clk`` cycles. It is also the AXI port's ARESETn, so reset
       the AXI interconnect with it. No port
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
end with ERROR until the core is out of reset. A register read under way
when ``core_rst_n`` asserts ends with ERROR, or with OKAY and the register's
data. A fabric reset leaves the lookups, fills, sums and registers as they
are, and a register write under way when ``fab_rst_n`` asserts takes effect
whole or not at all.

After every core reset, software must:

#. read ``ID`` (0x000) until it returns OKAY,
#. write ``BASE_LO`` (0x010) and ``BASE_HI`` (0x014) with the address of
   the embedding table,
#. set ``CTRL.ENABLE`` (bit 0 of 0x004).

``lkp_ready`` stays low until ``ENABLE`` is set and ``STATUS.READY`` has
risen. ``STATUS.READY`` rises between the 256th and the 264th ``core_clk``
edge after ``core_rst_n`` rises, once the tags and the sketch are cleared.
Nothing is fetched before that.

To move the embedding table, clear ``CTRL.ENABLE``, wait until every bag of
the lookups taken before that write has left on the sum port, write
``BASE_LO`` and ``BASE_HI``, invalidate the keys that must be fetched
afresh, and set ``ENABLE`` again. The lookups taken before the write
complete while ``ENABLE`` stays clear.

Invalidates
-----------

``inv_valid`` has no ready. The cluster takes an invalidate in every core
cycle in which ``inv_valid`` is high from the fourth ``core_clk`` edge after
``core_rst_n`` rises, so you must keep ``inv_valid`` high in
at most one of any four consecutive ``core_clk`` cycles. Invalidates win the
miss queue's arbitration over the banks' miss requests, so an ``inv_valid``
held high by a fault stops every miss from being answered and the lookup
port stalls. The cluster does not detect this.

AXI read port
-------------

The cluster is an AXI4 read manager on ``core_clk``, reset by
``core_rst_n``, with no write channels. Each fetch is one AR request for a
whole 128-byte row: address aligned to 128 bytes, ``axi_arlen`` 7,
``axi_arsize`` 16 bytes and ``axi_arburst`` INCR, so those fields are
constant. ``axi_arid`` is the miss-queue entry, 0 to 31. At most 32
requests are outstanding, each with its own ID, and at most one for any
key. Your interconnect must return exactly 8 beats for each request, with
``axi_rlast`` on the eighth and the beats of one ID in order. Beats of
different IDs may come back interleaved and in any order. A response other
than OKAY fails the whole fill: the row is not installed, and every bag
that waited on it leaves with zero data and ``sum_error`` set
(*Culcairn-EMBC interface*, sections "Fills" and "Where requests meet").

Interrupt
---------

``irq`` is an active-high level interrupt on ``fab_clk``, driven from a
register. It is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, and
follows a change of either register within 4 ``fab_clk`` cycles, because
the status lives in the core domain and crosses a synchronizer. A write of
``IRQ_STATUS`` or ``IRQ_ENABLE`` has taken effect on ``irq`` when the write
completes. Take it into
a level-sensitive input of your interrupt controller.

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - Bit
     - Source
     - Set when
     - Releases
   * - 0
     - ``FILL_ERROR``
     - A fill completes with an error response.
     - 1.0 on
   * - 1
     - ``HALVE_DONE``
     - A halving pass of the sketch ends.
     - 1.1 on
   * - 2
     - ``WINDOW_DONE``
     - A measurement window (``PERF_WINDOW``) closes.
     - 1.3 on

Each source is enabled by its bit of ``IRQ_ENABLE`` (0x024) and cleared by
writing 1 to its bit of ``IRQ_STATUS`` (0x020), so a handler reads
``IRQ_STATUS`` to find the source. *Culcairn-EMBC interface*, sections
"Halving-done interrupt (release 1.1)" and "Window-done interrupt (release
1.3)", specify when ``HALVE_DONE`` and ``WINDOW_DONE`` are set and cleared.

Releases without a source read 0 from its bit of both registers and ignore
writes to it: bit 1 on release 1.0, and bit 2 on releases 1.0 to 1.2.
Software written for those releases that sets such a bit of ``IRQ_ENABLE``,
for example by writing 0xFFFFFFFF, enables ``HALVE_DONE`` or
``WINDOW_DONE`` on release 1.4. ``irq`` then also rises at the end of every
halving pass or measurement window and stays high until that bit of
``IRQ_STATUS`` is cleared. Such software must either write ``IRQ_ENABLE``
with those bits at 0 or handle the two sources. ``ID`` reads the same in
every release.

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
     - 442 flops, chain 30 at 412
   * - Top, 1 chain
     - fabric
     - ``fab_clk``
     - 31
     - 89 flops
   * - ``u_bank0`` to ``u_bank3``, 16 chains each
     - core
     - ``core_clk``
     - ``32+16b+15`` to ``32+16b`` for bank ``b``
     - 443 to 445 flops

Make the top's patterns afresh for release 1.4. Its chains are stitched by
location on the new placement, and every chain of the top has another
length than in release 1.3 (441, 444 and 435 core flops, 88 fabric flops).
The 64 partition chains are bank 1.2's, as in release 1.3. The top's 13,761
own scan flops all lie on its chains, and its 86 spare flops lie on none,
each with its clock, data and scan pins on its island's tie net (run r21).
``doc/generated/embc_cluster_1.4_scan_chains.csv`` lists every chain with
its ports, clock, length and the partition chain it passes through, written
from the routed netlist. ``make scanshift-c14`` shifts every chain of
release 1.4's routed netlist with bank 1.2's, and ``make scan-chains-c14``
checks the table against the plan: every planned chain once, none longer
than 500 flops.

Spare cells and metal-only changes
----------------------------------

Both levels hold islands of spare cells, so that a later fix that fits in
them can be made in the metal layers alone. The spares take sites that
filler cells gave up. Bank 1.2's 34 islands (476 spare and tie cells, 1.61%
of its standard cells) are release 1.2's. Release 1.4's top has 43 islands
of its own, which release 1.2's spare stage plans into the free sites of
the routed top: 602 spare and tie cells (559 spares and 43 tie-low cells),
0.82% of the top's standard cells. The top's flow keeps 41 sites of 4 rows
by 3.24 um free in the spine from placement to the fill step, since the
spine is otherwise full from edge to edge. Release 1.4 uses no spare, so
every spare of both levels is tied.

The islands are placed to bring every standard cell of a level within
20 um, in a straight line, of an island's centre. Both levels meet this:
the farthest top cell lies 19.9 um from an island's centre (run r21).

Every island holds the same cells, at the library's small RVT drives:

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 52

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - Polarity, a small delay
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - Repair of a long new wire, hold
   * - ``nand``, ``nor``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - Any small function
   * - ``aoi``, ``oai``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - A two-input multiplexer with an inverter, AND-OR terms
   * - ``ao``
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - An OR into an enable or a D input
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - Compare, parity, toggle
   * - ``sdff``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - A new state bit, the scan flop of the chains. Its only output is the
       inverted ``QN``.
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - Drives the island's tie net

Each cell is named ``spare_<island>_<kind><n>`` (for example
``spare_12_nand1``), and the islands are numbered in rows from the
south-west. Every input of an island's spares is on the island's tie net
``spare_<island>_tie``, low, and every output is open. This includes the
flops' ``CLK``, ``D``, ``SI`` and ``SE``, so a spare flop loads no clock net
and is on no scan chain. The scan chain tables accept a scan flop off the
chains only when it is such a tied spare. AOI22, OAI22 and the flop have
five or more signal pins, so they keep one site of padding on each side.

The bank's islands are part of the partition, so a change in them is made
in all four bank instances alike. A change that must differ between banks
is made in the top's islands.

Spare tables
~~~~~~~~~~~~

``make handoff`` writes two tables for each level, from the level's routed
database, into the view's folder. Bank 1.2's are committed as release 1.2
wrote them, and ``make handoff-record-1.4`` copies the top's into
``doc/generated``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - File
     - A row for each
     - Columns
   * - ``embc_bank_1.2_spares.csv``, ``embc_cluster_1.4_spares.csv``
     - Spare and tie cell
     - Island, cell, kind, cell master, placed corner (x and y in um, as in
       the DEF), island centre, and the nearest free-running leaf of each
       clock as ``net@free``
   * - ``embc_bank_1.2_spare_leaves.csv``,
       ``embc_cluster_1.4_spare_leaves.csv``
     - Candidate clock leaf of an island
     - Island, island centre, clock, clock gate (its instance, or ``free``),
       leaf net, distance in um

An island's centre is the centre of the box round its cells. A leaf net is a
net of the clock tree, traced from the clock port through buffers, inverters
and clock gates, that reaches register clock pins. A net that reaches a
memory's or partition's clock pin is never listed, because the hold repair
is tuned to that load. For each island the leaf table gives the nearest
free-running leaf of each clock, with no clock gate upstream, and the
nearest leaf behind every clock gate whose nearest leaf lies within 30 um of
the island's centre. A distance is the straight line from the island's
centre to the centre of the nearest cell on the net. The clocks are ``clk``
in the bank, the partition's core clock pin, and ``core_clk`` and
``fab_clk`` at the top. Read the distance before you choose an island for a
new flop. The top's islands in the channels between the partitions lie among
repeaters, far from any register, so their nearest leaf can be far away.
The table script checks each island's centre against the plan of the
level's spare stage, and fails on a layout without spares, which
``make handoff-fail-cases`` shows on release 1.4's routed top before its
islands (case ``spare_table_none``).

Release 1.4 uses no spare, so its tables have no ``status`` or ``function``
column, and every spare in them is free for a later change. The spares of
release 1.3's table, the 13 used ones among them, are other cells in other
places and do not apply to release 1.4.

Making a change
~~~~~~~~~~~~~~~

#. Choose an island near the logic that you change, and the spares that the
   function needs.
#. Take off the tie net only the input pins that the function uses, and
   connect them to their new signals. Keep every other input on the tie
   net, so that no input floats.
#. Connect the outputs. Use a spare inverter where a flop's true value is
   needed.
#. Connect a flop's ``CLK`` to the nearest leaf of the clock and clock gate
   that its function needs, from the leaf table. That is the free-running
   leaf, unless the change says that the bit updates only on a unit's
   enable, and then it is the leaf of that unit's gate. Never use a memory's
   own leaf, or a leaf of another unit's gate.
#. Connect the flop's ``SE`` to the level's ``scan_en``, and stitch its
   ``SI`` and ``QN`` into the nearest chain of the same clock. That chain
   must stay at most 500 flops long. The chain tables give each chain's
   length. A flop behind a clock gate shifts too, because ``scan_en`` opens
   every gate.
#. Route only the nets that you touched, under the level's layer rules: M1
   to M6 in the bank, M1 to M7 at the top, clear of the kept M7 tracks.

The base layers stay as they are in release 1.4: the same cells in the same
places, fill cells included. No cell is added, moved, resized or removed, so
no filler gives way either, and only the spares' pin connections and the
wires and vias of the nets that you touched change. A fix that needs more
than the islands hold needs new base layers.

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

Release 1.4's cluster has a whole sign-off run of its own
(``signoff/embc_cluster_14.toml``, into ``build/signoff/embc_cluster_14``)
on its layout with bank 1.2's views. It includes the cluster's locked limits
unchanged, proves the layout equal to release 1.4's RTL, runs the testbench
with its directed cases of the mended faults, requires the testbench to
catch each of the eight planted faults of the configuration, and allows the
fabric reset's synchronizer no load but one register of its own clock. The
run ends in SIGNOFF PASS (run r21):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run r21
   * - Setup slack, functional mode, SS
     - 0 ps
     - +75.9 ps
   * - Hold slack, FF, both modes
     - 0 ps
     - +6.6 ps
   * - Clock skew at the top's own registers
     - none in sign-off
     - 31.2 ps
   * - Skew at the core clock's port registers, SS
     - 62.5 ps
     - 12.3 ps
   * - Static IR drop at the top, each rail
     - 2%
     - 1.87%
   * - Router and DRC violations, LVS
     - 0, clean
     - 0 and 0, clean
   * - Lines and branches covered, mutants caught (control logic)
     - 90% each, 85% (70%)
     - 100% each, 29 of 30 (18 of 20)
   * - Planted faults caught by the testbench
     - all
     - 8 of 8
   * - Rows summed per 1,000 cycles, equal-work stream
     - at least 500
     - 500

Bank 1.2 is the signed-off bank of release 1.2. Its whole run
(``signoff/embc_bank_spares.toml``, into ``build/signoff/embc_bank_spares``),
which the cluster's run reads, ends in SIGNOFF PASS with setup +69.7 ps at
SS and hold +8.6 ps at FF (run r19, as in run r15).

``make c14-checks`` runs the project's own checks on release 1.4's layout
and sign-off run: the manufacturability rules, the SLVT share, the
cluster-wide skew, flat timing across both levels in both modes at SS and
FF, the combined rail drop, the spare check (every spare tied and open, and
the reach), the scan shift of every chain, the chain table against the
plan, the floorplan targets, the four-state reset simulation of the patched
RTL on seeds 1 to 3, the register halves at the resets' release, and the
failing cases of the spare, chain table and register checks. The bank's
rules and SLVT share are release 1.2's and are not checked again. Every
check passes, the top's spare reach among them (run r21). The cluster-wide
skew is 77.5 ps at SS and 44.1 ps at FF, and the thinnest flat hold slack
is +6.6 ps (functional mode, FF).

``make handoff`` after the whole run misses the 5 ps bound of the timing
model comparison in the scan shift mode (see `Timing model`_), so the
hand-off of run r21 is not free of misses.

``make signoff`` rebuilds bank 1.2 and the cluster of release 1.4 from a
clean checkout to GDS, and runs both whole runs and ``make c14-checks``.
Releases 1.0 to 1.3 are signed off at their own commits (cbf6f6a for release
1.3). The README's table gives every target with its measured figure and
run.

Limitations you should know of:

* Timing and power figures that rest on the memories are estimates, since
  the memories have typical views only. This includes the timing models at
  SS and FF and the rail currents.
* The three SPEF corners are equal, because the kit has one set of
  extraction rules.
* The bounds on the resets are in the hand-off constraints, not in the
  timing models (see `Timing model`_).
* Sign-off's DRC runs on a fifth of the cluster's 10 um windows (207 of
  1,034), as the command draws them. A second draw has been checked on
  release 1.0's layout only.
* The cluster's timing models differ from the routed design by up to
  5.88 ps at the AHB inputs' setup in the scan shift mode, above the
  hand-off's 5 ps bound, the models being the more pessimistic (see
  `Timing model`_).
* Bags of fewer than 14 rows are bound by the drain path and can fall
  below 500 rows per 1,000 cycles, and a bag with more than 32 rows in one
  bank can make that bank's drain wait past its preemption bound
  (*Culcairn-EMBC specification*, section "Size and
  throughput").
