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

Four releases are handed off. Both levels of release 1.0 are signed off.
Release 1.1 is a functional ECO on release 1.0's routed cluster that adds a
second interrupt source (see `Interrupt`_). Release 1.2 adds islands of
spare cells to both levels, and release 1.3 wires some of the top's spares
into a third interrupt source in the metal layers alone. Every release keeps
release 1.0's outline, ports, pins and kept tracks, so any of them fits the
same place in the chip. `Release 1.1 against release 1.0`_ and the sections
after it give what differs in the views, and `Sign-off state`_ names the
runs behind every view.

Hand-off views
--------------

``make handoff`` writes six views into ``build/handoff``, one folder
each: ``embc_bank`` and ``embc_cluster`` of release 1.0,
``embc_cluster_1.1`` of release 1.1, ``embc_bank_1.2`` and
``embc_cluster_1.2`` of release 1.2, and ``embc_cluster_1.3`` of release
1.3. The bank is unchanged in release 1.1, so its release 1.0 view serves
both, and release 1.3 uses bank 1.2 in the same way. The target first
brings the layouts up to date (``make bank-views``, ``make cluster-views``,
``make eco-final``, ``make spares-cluster`` and ``make metal-final``, each
with every stage before it) and then runs ``make handoff-views``. That
target rebuilds nothing. It reads the routed databases and the sign-off runs
under ``build``, so you can also run it alone on the layouts that are there.
None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File in ``build/handoff/VIEW``
     - Source
   * - GDS
     - ``VIEW.gds``
     - The file that the view's sign-off configuration names, copied. The
       cluster's GDS has the four partitions merged in.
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
     - Sign-off's own extraction, one file for each corner that sign-off
       timed. The kit's extraction rules have one corner, so the three files
       are equal.
   * - Abstract
     - ``embc_cluster.lef``, ``embc_cluster_1.1.lef``,
       ``embc_cluster_1.2.lef``, ``embc_cluster_1.3.lef``
     - Written from the routed database, see `Abstract`_.
   * - Timing model
     - ``VIEW_MODE_CORNER.lib`` of the four cluster views, ``MODE``
       ``func`` or ``shift``, ``CORNER`` ``SS``, ``TT`` or ``FF``
     - Written from the routed database, see `Timing model`_.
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
     - The manufacturability rules measured on the routed DEF.
   * - Spare tables (from release 1.2)
     - ``VIEW_spares.csv``, ``VIEW_spare_leaves.csv``
     - Each spare cell and each island's candidate clock leaf nets, written
       from the routed database, see `Spare tables`_. Release 1.3's table
       marks the spares that its change uses.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Layout
     - Sign-off run
   * - ``embc_bank``
     - ``build/embc_bank``
     - ``build/signoff/embc_bank``
   * - ``embc_cluster``
     - ``build/embc_cluster``
     - ``build/signoff/embc_cluster``
   * - ``embc_cluster_1.1``
     - ``build/embc_cluster_eco``, the ECO's layout
     - ``build/signoff/embc_cluster_eco``, from
       ``signoff/embc_cluster_eco.toml``
   * - ``embc_bank_1.2``
     - ``build/embc_bank_spares``, the bank's spare layout
     - ``build/signoff/embc_bank_spares``
   * - ``embc_cluster_1.2``
     - ``build/embc_cluster_spares``, the top's spare layout with bank 1.2
     - ``build/signoff/embc_cluster_spares``
   * - ``embc_cluster_1.3``
     - ``build/embc_cluster_metal``, the metal-only layout with bank 1.2
     - ``build/signoff/embc_cluster_metal``, from
       ``signoff/embc_cluster_metal.toml``

Only the file names carry the release. Inside the files the design is
``embc_cluster`` or ``embc_bank`` in every release: the GDS top cell, the LEF macro, the
Liberty cell, the netlist module and the DEF and SPEF design. The Liberty
libraries are named by view, mode and corner (``embc_cluster_func_slow``
against ``embc_cluster_1_1_func_slow``). Load the views of one release at a
time.

``build/handoff/reports`` holds the hand-off's own checks of each release.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Report
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Kept tracks in the abstract
     - ``lef_kept_tracks.txt``
     - ``lef_kept_tracks_1.1.txt``
     - ``lef_kept_tracks_1.2.txt``
     - ``lef_kept_tracks_1.3.txt``
   * - Timing models against the routed design, and the excerpt
     - ``timing_model.txt``, ``timing_model_excerpt.txt``
     - ``timing_model_1.1.txt``, ``timing_model_1.1_excerpt.txt``
     - ``timing_model_1.2.txt``, ``timing_model_1.2_excerpt.txt``
     - ``timing_model_1.3.txt``, ``timing_model_1.3_excerpt.txt``
   * - Rules excerpt of the cluster and the bank
     - ``rules.txt``
     - ``rules_1.1.txt``
     - ``rules_1.2.txt``
     - ``rules_1.3.txt``
   * - Abstracts and views compared with the release before
     - \-
     - ``abstract_1.0_1.1.txt``
     - ``compare_1.2.txt``
     - ``abstract_1.2_1.3.txt``

``build/handoff/MANIFEST`` gives the commit and whether the working tree had
changes, and for each of the six views its sign-off run with the verdict,
whether the GDS, the DEF and the constraints are those that the run read,
and the SHA-256 and source of every file. The reports follow. Run
``sha256sum -c SHA256SUMS`` in ``build/handoff`` to check a copy.

A view that cannot be made, or that does not match its sign-off run, is a
miss. It is written to ``build/handoff/NOTES`` and to the manifest, and the
target fails once it has written everything else. A sign-off run that left
no report, or whose verdict is not PASS, is a miss too, so a hand-off without
a miss holds only views whose sign-off run passed. The GDS and the DEF are
matched to the run by the file that each was copied from as well as by its
SHA-256, because the ECO's run reads release 1.0's final DEF as its start
beside its own layout, so release 1.0's GDS cannot pass as release 1.1's. The
parasitics come from the sign-off run alone. A corner that sign-off timed
without leaving its SPEF, or a view whose run folder holds no timed corner,
is a miss, and the flow's one-corner extraction is never handed over in its
place. Constraints that match nothing in the layout, such as a port that
newer constraints name, are a miss too, because the views would lack that
port's budget. The cluster abstracts of releases 1.1 and 1.3 are each
compared with that of the release before, in ``abstract_1.0_1.1.txt`` and
``abstract_1.2_1.3.txt``, and a difference there is written out for you but
is no miss.

``make handoff-record`` runs one target for each release, from
``make handoff-record-1.0`` to ``make handoff-record-1.3``, which copy the
excerpts into ``runs/`` and the tables into ``doc/generated``. Each later
release's files have names of their own, so the committed files of the
releases before it are never overwritten, and the hand-off reports any
committed table that differs from the one it wrote as a miss.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Committed file
     - Copied from ``build/handoff``
   * - ``runs/handoff_timing_model.txt``
     - ``reports/timing_model_excerpt.txt``
   * - ``runs/handoff_rules.txt``
     - ``reports/rules.txt``
   * - ``doc/generated/embc_cluster_pins.csv``,
       ``doc/generated/embc_cluster_scan_chains.csv``
     - ``embc_cluster/``
   * - ``doc/generated/embc_bank_scan_chains.csv``
     - ``embc_bank/``
   * - ``runs/handoff_1.1_timing_model.txt``
     - ``reports/timing_model_1.1_excerpt.txt``
   * - ``runs/handoff_1.1_rules.txt``
     - ``reports/rules_1.1.txt``
   * - ``doc/generated/embc_cluster_1.1_pins.csv``,
       ``doc/generated/embc_cluster_1.1_scan_chains.csv``
     - ``embc_cluster_1.1/``
   * - ``runs/handoff_1.3_timing_model.txt``,
       ``runs/handoff_1.3_rules.txt``, ``runs/handoff_1.3_compare.txt``
     - ``reports/timing_model_1.3_excerpt.txt``, ``reports/rules_1.3.txt``,
       ``reports/abstract_1.2_1.3.txt`` without its differing lines
   * - ``doc/generated/embc_cluster_1.3_pins.csv``,
       ``doc/generated/embc_cluster_1.3_scan_chains.csv``,
       ``doc/generated/embc_cluster_1.3_spares.csv``,
       ``doc/generated/embc_cluster_1.3_spare_leaves.csv``
     - ``embc_cluster_1.3/``

``make handoff-fail-cases`` runs each check on an input that breaks it and
fails unless every check fails.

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
     - The bank's written functional constraints with a delay on a port
       that does not exist
     - ``port 'no_such_port' not found``
   * - ``spef_missing``
     - A run folder that timed SS and FF and holds only ``SS.spef``
     - ``sign-off timed FF``
   * - ``chain_cut``
     - The bank's netlist with one scan input cut
     - ``scan_chains embc_bank: FAIL``
   * - ``rules_cut``
     - The bank's rules report cut before its padding verdict
     - ``no verdict for padding``
   * - ``run_partial``
     - A sign-off report of ``embc_cluster_1.1`` with the verdict PARTIAL,
       which records the handed GDS
     - ``ended in PARTIAL``
   * - ``run_start_gds``
     - A sign-off report with the verdict PASS that records the handed GDS's
       SHA-256 under release 1.0's path, ``build/embc_cluster/final``
     - ``records no GDS at build/embc_cluster_eco/final/embc_cluster.gds``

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
that a chip wire could run over the cluster's own wires. On the layout of
run r11 all 1,829 kept tracks were open and none of the other 5,485 was.

Timing model
~~~~~~~~~~~~

Each release of the cluster has six Liberty models, for the functional and
the scan shift mode at SS, TT and FF. Each is written in a session with only that corner's
cells and the partition views of the same corner loaded, and from the
mode's constraints without their ``set_driving_cell`` lines, because the
model writer counts the clock port's driving cell into every arc. Every
check and arc of a model counts from the clock edge at the cluster's clock
pin, with the clock tree inside the model. The port budgets of
*Culcairn-EMBC interface* count from the mean clock arrival at the port
registers instead, which is later by the tree's insertion delay. Balance
the chip's clock tree to these insertion delays, from each clock pin to the
mean arrival at the registers on the layout of run r11:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean clock arrival at the registers, ps
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 374.5
     - 274.1
     - 217.5
   * - ``fab_clk``
     - 172.3
     - 126.1
     - 99.8

These are release 1.0's. On release 1.1's layout the same script measures
core_clk at 374.53, 274.10 and 217.52 ps and fab_clk at 172.25, 126.08 and
99.78 ps (SS, TT, FF, run r13), given at the end of
``runs/handoff_1.1_timing_model.txt``; balance to those for release 1.1.
Release 1.3's figures are given in the same way at the end of
``runs/handoff_1.3_timing_model.txt``: core_clk at 374.58, 274.13 and
217.54 ps and fab_clk at 172.25, 126.08 and 99.78 ps (SS, TT, FF, run r17).

Each model is timed again in a top of its own, with the constraints that it
was written with, and compared port by port with the routed design timed at
the same corner with the same constraints and extracted wires: the setup and
hold time of every input, the earliest and latest clock-to-output delay of
every output, and every input-to-output delay. The comparison fails on a gap
above 5 ps at any port of the lookup, sum, AXI, invalidate, AHB (with
``irq`` and ``fab_rst_n``) and scan groups, and on a check that only one
side has. Both sides read the same
constraints and wires, so a gap is the model's own error, from table lookup
at the port's slew and load and from arcs merged over many paths. 5 ps lies
under the 8 ps hold uncertainty that the constraints keep at every port, so
an integration timed on the model loses at most that margin, and it is 0.4%
of the core period. On the layout of run r11 the largest gap was 1.55 ps
(``sum_data[212]``, clock to output, functional mode at SS), and the table
of gaps by port group is in ``runs/handoff_timing_model.txt``. Release
1.1's models are compared in the same way, with their table in
``runs/handoff_1.1_timing_model.txt``. Their largest gap is also 1.55 ps,
at the same port (run r13).

The bounds on the reset inputs are not in the models. ``core_rst_n`` and
``fab_rst_n`` are bounded by ``set_max_delay`` with the clock latency
ignored, and a model states their checks against its clock pin, so its
figures are 200 to 360 ps more lenient than the routed design's. Time the
resets' assertion with the bounds in the hand-off constraints, which keep
them.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds 14 cells to the top's core register block of release 1.0's
routed cluster, in sites that filler cells gave up, and routes the nets that
they touch again. Apart from those fillers, no cell of release 1.0 is moved,
resized or removed, and the bank partitions are release 1.0's. The ECO's
sign-off run holds release 1.0's ports, pins, pin order, outline and
placement as frozen. *Culcairn-EMBC specification*, section "ECO 1:
halving-done interrupt (release 1.1)", lists the cells and how they were
placed and routed. Every view of ``embc_cluster_1.1`` is written again from
the ECO's layout and sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Release 1.1
     - Why
   * - GDS, netlist, DEF
     - The new cells and their wires, the nets routed again and the fillers
       next to the new cells differ.
     - The change itself.
   * - Parasitics
     - Extracted by the ECO's own sign-off run.
     - The routed nets changed.
   * - Abstract
     - Equal to release 1.0's (``abstract_1.0_1.1.txt``).
     - The abstract shows the outline, the pins, the kept tracks and the M8
       and M9 straps, and the ECO changes none of them.
   * - Constraints
     - Equal but for the register that the core clock's port budgets name
       with ``-reference_pin``, now ``u_regs_core.count_merges[22]`` in
       place of ``u_output_stage.g_entry[8].stored[124]``. The budgets and
       the fabric clock's reference register are unchanged.
     - The reference is the register whose clock arrival at SS lies nearest
       the mean arrival, and the three new flip-flops move the core clock's
       mean.
   * - Timing models
     - The same pins, arcs and checks, with figures from the ECO's layout,
       under library names of their own.
     - The routed nets and the clock's leaf loads changed.
   * - Pin table
     - Equal but for its title line.
     - The pins are frozen.
   * - Scan chains
     - Chain 7 is 444 flops long instead of 441 (see `Scan`_). Every other
       chain is unchanged.
     - The new flip-flops are stitched into chain 7.
   * - Rules report
     - Measured on the ECO's DEF.
     - The ECO's route must keep the rules too.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds spare-cell islands to release 1.1's bank and top, in sites
that filler cells gave up, and routes only their tie nets. No cell, port,
pin or outline of release 1.1 changes (section `Spare cells and metal-only
changes`_). The top of release 1.2 holds bank 1.2 four times.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Release 1.2
     - Why
   * - GDS, netlist, DEF
     - The spares, their tie nets and the fillers round them differ, at
       both levels.
     - The change itself.
   * - Parasitics
     - Extracted by each level's own sign-off run.
     - The tie wires and their rerouted neighbours.
   * - Abstract
     - The cluster's is equal to release 1.1's, and the bank's partition
       abstract to release 1.0's (``compare_1.2.txt``).
     - The spares change no pin, outline or blockage.
   * - Timing models
     - The same pins, arcs and checks. The top's models keep within 1.6 ps
       of the routed design at every port group.
     - The rerouted neighbours of the tie wires move slews by fractions of
       a picosecond, and the bank's own timing views follow.
   * - Scan chains
     - Unchanged at both levels. The 68 spare flops of the bank and the 118
       of the top are on no chain, each with its clock, data and scan pins
       on its island's tie net.
     - A spare joins a chain only in a metal-only change.
   * - Spare tables
     - New.
     - For a metal-only change.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 wires 13 of release 1.2's spares at the top into the core
register block for ``WINDOW_DONE`` (see `Interrupt`_), in the metal layers
alone. Every cell of release 1.2 stays with its master, place and
orientation, fill and decap included, and only the wires and vias of the 37
nets that the change touched differ. The partitions are bank 1.2, and its
views serve release 1.3 as they are. *Culcairn-EMBC specification*, section
"Release 1.3: WINDOW_DONE in metal alone", lists the spares and how each net
was routed.

For the chip, only the masks of M1 to M5 and V1 to V4 change, and they are
released anew. The new wire lies on M2 to M5 and its vias on V1 to V4, and
no wire was added to or taken from M1. V5, M6, V6, M7, V7, M8, V8 and M9 are
release 1.2's with all that they hold (the clock trunks, the kept M7 tracks
and the power straps among it), and so are the base layers. Release 1.3's
sign-off run holds those eight layers, the base layers, the ports, pins, pin
order and outline unchanged against release 1.2's final layout.

No pin, outline or abstract change is expected, because the abstract shows
only the outline, the pins, the kept tracks and the M8 and M9 straps. The
hand-off's comparison of the two abstracts (``abstract_1.2_1.3.txt``) is
confirms it: the two abstracts are equal but for the order in which they
list their pins (VDD and VSS come first in release 1.3's); every pin shape
and the rest of the abstract are the same (run r17,
``runs/handoff_1.3_compare.txt``). A tool that compares the files byte by
byte sees them differ.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Release 1.3
     - Why
   * - GDS, netlist, DEF
     - The wires and vias of the touched nets, and the connections of the
       13 used spares, differ.
     - The change itself.
   * - Parasitics
     - Extracted by release 1.3's own sign-off run.
     - The routed nets changed.
   * - Abstract
     - Expected equal to release 1.2's.
     - The change touches no pin, outline, kept track or strap.
   * - Timing models
     - The same pins, arcs and checks, with figures from release 1.3's
       layout.
     - The routed nets and the loads of two clock leaves changed.
   * - Pin table
     - Expected equal but for its title line.
     - The pins are frozen.
   * - Scan chains
     - Chain 6 is 444 flops long instead of 441 (see `Scan`_). Every other
       chain is unchanged.
     - The three used spare flops are stitched into chain 6.
   * - Spare tables
     - The spare table gains two columns: ``status``, ``used`` for the 13
       spares that the change wired in and ``tied`` for the rest, and
       ``function``, the signal that a used spare makes.
     - A later change must take only spares that are still tied.
   * - Rules report
     - Measured on release 1.3's DEF.
     - The change's route must keep the rules too.

Release 1.3's views carry its name: ``build/handoff/embc_cluster_1.3``
holds ``embc_cluster_1.3.gds`` (bank 1.2 merged four times),
``embc_cluster_1.3.lef``, ``embc_cluster_1.3.v``, ``embc_cluster_1.3.def``,
``embc_cluster_1.3.func.sdc`` and ``embc_cluster_1.3.shift.sdc``,
``embc_cluster_1.3_{SS,TT,FF}.spef``,
``embc_cluster_1.3_{func,shift}_{SS,TT,FF}.lib`` and the tables
``embc_cluster_1.3_pins.csv``, ``embc_cluster_1.3_scan_chains.csv``,
``embc_cluster_1.3_rules.txt``, ``embc_cluster_1.3_spares.csv`` and
``embc_cluster_1.3_spare_leaves.csv``. Use bank 1.2's views
(``embc_bank_1.2``) with them.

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
``doc/generated/embc_cluster_pins.csv``, which the pin table script writes
from the routed DEF. Each row gives the pin's name, direction, edge, layer,
place along the edge in um from the edge's low end, and its order along the
edge from the same end. ``make handoff`` writes the same table for every
view, and ``make handoff-record`` copies each release's cluster table into
``doc/generated`` (``embc_cluster_1.1_pins.csv`` for release 1.1). The
floorplan check holds every pin to its edge: lookups west, sums east, AXI
and invalidates north, and AHB, interrupt, scan, test, clocks and resets
south.

Kept M7 tracks
~~~~~~~~~~~~~~

Every fourth M7 track over the whole cluster is kept for your routes: the
tracks with index 0, 4, 8 and so on of the M7 track grid, counted from the
west. Each is covered by a routing blockage one wire wide over the whole
height of the die, so 1,829 of the 7,314 M7 tracks are yours. The cluster
puts no wire or strap on them, and the rules report of the routed layout
(run r11) found no shape
on any of them.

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

The cluster draws 354.4 mW at TT, 0.7 V, on the workload run of its
testbench, so each rail carries about 506 mA. Of that, 343.9 mW is the four
partitions' (82.5 mW each, from the partition's own run) and the sketch
memories', and the rest is the top's logic. The static drop limit of 3% a
rail is shared as 2% for the top's grid and 1% for a partition's, measured
from the M9 pins. Your grid's drop to those pins is not included.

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

The figures are the sign-off command's static analysis of each level on the
layouts of release 1.0 in run r11, added by ``make checks-rail``.
``make checks-eco`` adds release 1.1's drops in the same way, from the ECO's
own sign-off run and release 1.0's bank. They are the same, 2.30% (VDD) and
2.22% (VSS), in run r13. Power and drop are
estimates, because the memories have typical views only and sign-off counts
their power from the specification's figures.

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
end with ERROR until the core is out of reset. A fabric reset leaves the
lookups, fills, sums and registers as they are.

After every core reset, software must:

#. read ``ID`` (0x000) until it returns OKAY,
#. write ``BASE_LO`` (0x010) and ``BASE_HI`` (0x014) with the address of
   the embedding table,
#. set ``CTRL.ENABLE`` (bit 0 of 0x004).

``lkp_ready`` stays low until ``ENABLE`` is set and ``STATUS.READY`` has
risen. ``STATUS.READY`` rises between the 256th and the 264th ``core_clk``
edge after ``core_rst_n`` rises, once the tags and the sketch are cleared.
Nothing is fetched before that.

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
     - 1.3

Each source is enabled by its bit of ``IRQ_ENABLE`` (0x024) and cleared by
writing 1 to its bit of ``IRQ_STATUS`` (0x020), so a handler reads
``IRQ_STATUS`` to find the source. *Culcairn-EMBC interface*, sections
"Halving-done interrupt (release 1.1)" and "Window-done interrupt (release
1.3)", specify when ``HALVE_DONE`` and ``WINDOW_DONE`` are set and cleared.

Release 1.0 reads 0 from bit 1 of both registers and ignores writes to it.
Note that software that wrote ones to the undefined bits of ``IRQ_ENABLE``
on release 1.0, such as 0xFFFFFFFF, enables ``HALVE_DONE`` on release 1.1.
``irq`` then also rises at the end of every halving pass and stays high
until bit 1 of ``IRQ_STATUS`` is cleared. Such software must either
write ``IRQ_ENABLE`` with bit 1 at 0 or handle ``HALVE_DONE``. ``ID`` reads
the same in both releases. To tell them apart, write 1 to bit 1 of
``IRQ_ENABLE`` and read it back, which gives 0 on release 1.0 only.

In the same way, releases 1.0 to 1.2 read 0 from bit 2 of both registers
and ignore writes to it. Software that wrote ones to bit 2 of
``IRQ_ENABLE`` on release 1.2 enables ``WINDOW_DONE`` on release 1.3, and
``irq`` then rises each time a measurement window closes and stays high
until bit 2 of ``IRQ_STATUS`` is cleared. Such software must either write
``IRQ_ENABLE`` with bit 2 at 0 or handle ``WINDOW_DONE``. A write of 1 to
bit 2 of ``IRQ_ENABLE`` reads back as 1 on release 1.3 only.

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
     - at most 441 flops, but chain 7 at 444 from release 1.1 and chain 6
       at 444 in release 1.3
   * - Top, 1 chain
     - fabric
     - ``fab_clk``
     - 31
     - 88 flops
   * - ``u_bank0`` to ``u_bank3``, 16 chains each
     - core
     - ``core_clk``
     - ``32+16b+15`` to ``32+16b`` for bank ``b``
     - 443 to 445 flops

Release 1.1 adds three flip-flops to chain 7 (``scan_in[7]`` to
``scan_out[7]``, ``core_clk``), which grows from 441 to 444 flops. They
follow ``irq_level_reg`` in ``u_regs_core``, so that part of the chain runs
``irq_level_reg``, ``halving_last``, ``halve_done_reg``,
``halve_done_enable_reg``, then ``ack_rdata_reg[13]``, which followed
``irq_level_reg`` directly in release 1.0.
Every other chain is the same in both releases. Patterns made for release
1.0 do not fit chain 7 of release 1.1.

The scan shift simulation of release 1.0's signed-off netlists passes on all
96 chains (run r11). ``make scanshift-eco`` shifts every chain of release
1.1's routed netlist, with release 1.0's bank netlist, in the same way, and
all 96 pass, chain 7 at 444 flops (run r13).
``doc/generated/embc_cluster_scan_chains.csv`` and
``doc/generated/embc_cluster_1.1_scan_chains.csv`` list every chain of each
release with its ports, clock, length and the partition chain it passes
through, written from the routed netlist.

Release 1.3 stitches its three used spare flops into chain 6
(``scan_in[6]`` to ``scan_out[6]``, ``core_clk``), which grows from 441 to
444 flops. They go between ``u_regs_core.halve_period_reg[21]`` and
``u_regs_core.halve_period_reg[20]``, which followed each other directly in
release 1.2, in the order ``spare_43_sdff0``, ``spare_43_sdff1``,
``spare_45_sdff1``. Every other chain is the same as in release 1.2, so
patterns made for release 1.2 do not fit chain 6 of release 1.3.
``make scanshift-metal`` shifts every chain of release 1.3's routed
netlist with bank 1.2's, and ``make scan-chains-metal`` writes
``embc_cluster_1.3_scan_chains.csv`` and compares each chain's length with
release 1.2's: all 96 chains shift, and chain 6 alone changed, from 441 to
444 flops (run r17).

Spare cells and metal-only changes
----------------------------------

Release 1.2 adds islands of spare cells to both levels, so that a later fix
that fits in them can be made in the metal layers alone. The spares take
sites that filler cells gave up, and no cell, port, pin or function of
release 1.1 changes. The islands are placed to bring every standard cell of
a level within 20 um, in a straight line, of an island's centre. The bank
meets this. At the top, some cells in the full rows of the spine lie farther
away, and this stands as an open item in ``signoff/pending``.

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

``make handoff`` writes two tables for each level of release 1.2, from the
level's routed database, into the view's folder, and
``make handoff-record-1.2`` copies them into ``doc/generated``. For the
number of islands and cells of each level, see the spare table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - File
     - A row for each
     - Columns
   * - ``embc_bank_1.2_spares.csv``, ``embc_cluster_1.2_spares.csv``
     - Spare and tie cell
     - Island, cell, kind, cell master, placed corner (x and y in um, as in
       the DEF), island centre, and the nearest free-running leaf of each
       clock as ``net@free``
   * - ``embc_bank_1.2_spare_leaves.csv``,
       ``embc_cluster_1.2_spare_leaves.csv``
     - Candidate clock leaf of an island
     - Island, island centre, clock, clock gate (its instance, or ``free``),
       leaf net, distance in um

An island's centre is the centre of the box round its cells. A leaf net is a
net of the clock tree, traced from the clock port through buffers, inverters
and clock gates, that reaches register clock pins. A net that reaches a
memory's or partition's clock pin is never listed, because the hold repair
was tuned to that load. For each island the leaf table gives the nearest
free-running leaf of each clock, with no clock gate upstream, and the
nearest leaf behind every clock gate whose nearest leaf lies within 30 um of
the island's centre. A distance is the straight line from the island's
centre to the centre of the nearest cell on the net. The clocks are ``clk``
in the bank, the partition's core clock pin, and ``core_clk`` and
``fab_clk`` at the top. Read the distance before you choose an island for a
new flop. The top's islands in the channels between the partitions lie among
repeaters, far from any register, so their nearest leaf can be far away.
The table script fails on a layout without spares, and
``make handoff-fail-cases`` runs it on release 1.0's bank to show this (case
``spare_table_none``).

Release 1.3's top has the same islands as release 1.2's, and its spare
table ``embc_cluster_1.3_spares.csv`` adds two columns to each row:
``status``, which is ``used`` for a spare that release 1.3 wired into the
logic and ``tied`` for the rest, and ``function``, the signal that a used
spare makes. The 13 used spares are those of the committed list
``metal/used_spares.txt``. The table script checks that exactly the listed
spares drive logic, and ``make handoff-fail-cases`` shows it failing on the
list with one used spare left off (case ``spare_used_unlisted``). Take only
spares marked ``tied`` for a later change.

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

The base layers stay as they are in release 1.2: the same cells in the same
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

Both levels of release 1.0 are signed off. On the layouts that its views
are written from, the whole sign-off run of each level ends in SIGNOFF PASS,
and so does its release run, which also holds every figure to the recorded
one (run r11). The project's own checks pass on the same layouts: flat
timing across both levels in both modes at SS and FF, the cluster-wide skew,
the manufacturability rules, the SLVT share, the scan shift of every chain,
the four-state reset simulation, the floorplan targets and the combined rail
drop. In run r11 the four-state simulation's three seeds all ran with the
testbench's seed 1, which sets the phase between the two clocks, because the
seed reached the simulator only. The script now passes it to the testbench
too. The README's table gives every target with its measured figure and
run.

Release 1.1's cluster has a whole sign-off run of its own
(``signoff/embc_cluster_eco.toml``, into ``build/signoff/embc_cluster_eco``)
on the ECO's layout with release 1.0's bank partitions. It includes release
1.0's limits unchanged, takes release 1.0's final layout as its frozen
start, allows no cell of release 1.0 but fillers to be moved or removed, and
proves the ECO's layout equal to the patched RTL. ``make eco-checks`` runs
the project's own checks on the ECO's layout and sign-off run: the
manufacturability rules, the SLVT share, the cluster-wide skew, flat timing
in both modes at SS and FF, the combined rail drop, the scan shift of every
chain, the four-state reset simulation of the patched RTL and testbench, and
the floorplan targets. Release 1.1's views are signed off only when that run
ends in SIGNOFF PASS, which the manifest checks, and ``make eco-checks``
passes. Both hold in run r13: the whole run and the release run end in
SIGNOFF PASS, and every own check passes, the four-state runs on seeds 1 to
3.

Release 1.2 has a whole sign-off run of each level of its own
(``signoff/embc_bank_spares.toml`` and ``signoff/embc_cluster_spares.toml``)
on its spare layouts, the top with bank 1.2's views. Each includes the
level's locked limits unchanged, takes release 1.1's final layout as its
frozen start, allows no start cell to be moved, removed or resized, and
holds the cells added to exactly the planned spares. Both whole runs and
both release runs end in SIGNOFF PASS (run r15), and ``make spares-checks``
passes every own check on the two layouts but one: the spare check finds
1,957 of the top's standard cells more than 20 um from an island's centre,
the farthest 28.3 um, where the spine's rows are full.

Release 1.3 has a whole sign-off run of its own
(``signoff/embc_cluster_metal.toml``, into
``build/signoff/embc_cluster_metal``) on its metal-only layout with bank
1.2's views. It includes the cluster's locked limits unchanged, takes
release 1.2's final layout as its frozen start with the base layers and the
layers V5 to M9 kept, allows no cell to be added, moved, removed or
resized, and proves the layout equal to the resynthesized release 1.3 RTL.
``make metal-checks`` runs the project's own checks on release 1.3's layout
and sign-off run, among them the spare check against the list of used
spares and the hold at FF of every flop on the two clock leaves that the
change joined. A partial run of the sign-off items frozen, goals on cells,
routing, slack, equivalence, structure and crossings passed. The whole run
and the release run end in SIGNOFF PASS, and ``make metal-checks`` passes
every check but the top's spare reach, which stays the listed miss of
release 1.2 (run r17).

Limitations you should know of:

* Timing and power figures that rest on the memories are estimates, since
  the memories have typical views only. This includes the timing models at
  SS and FF and the rail currents.
* The three SPEF corners are equal, because the kit has one set of
  extraction rules.
* The bounds on the resets are in the hand-off constraints, not in the
  timing models (see `Timing model`_).
* Sign-off's DRC runs on a fifth of the cluster's 10 um windows (207 of
  1,034), as the command draws them. Another draw of 207 windows found no
  judged marker on release 1.0's layout.
* Bags of fewer than 14 rows are bound by the drain path and can fall
  below 500 rows per 1,000 cycles, and a bag with more than 32 rows in one
  bank can make that bank's drain wait past its preemption bound
  (*Culcairn-EMBC specification*, section "Size and
  throughput").
