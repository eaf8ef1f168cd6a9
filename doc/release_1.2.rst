Culcairn-EMBC release 1.2
=========================

Release 1.2 is release 1.1 with islands of spare cells in both levels, made
as ECOs on release 1.1's routed bank and cluster. Its design, constraints
and flow are those of commit 58dd9ef; the commits after it change
documents and run records only. The RTL, every function, port, pin,
outline and placed cell are release 1.1's. Every figure below names the run
that made it; the records are in ``runs/``.

The ``make`` targets, stages and document sections that this note names
are those of commit cbf6f6a, which rebuilds and signs off releases 1.0 to
1.3. Release 1.4 lays the cluster out anew (*Culcairn-EMBC release 1.4*).

The change
----------

Every island holds two INVx1, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1,
an OAI22x1, an AO21x1, an XOR2x1 and two SDFHx1 scan flip-flops, all RVT,
with every input (the flops' clock, data, scan input and scan enable
included) on the island's tie net from its own TIELOx1, and every output
open. The cells are named ``spare_<island>_<kind><n>`` and the tie nets
``spare_<island>_tie``. The islands are placed by coverage into sites that
filler cells gave up; no start cell is moved, resized or removed.
*Culcairn-EMBC specification*, section "Spare cells (release 1.2)", gives
the placement and the rules for using a spare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run r15)
     - ``embc_bank``
     - ``embc_cluster`` (top)
   * - Islands
     - 34
     - 59
   * - Cells added (spares and tie-low cells)
     - 476, 1.61% of the level's standard cells
     - 826, 1.14%
   * - Spare flops off the chains, tied
     - 68 (in each of the four bank instances)
     - 118
   * - Farthest standard cell from an island's centre
     - 19.8 um
     - 28.3 um, 1,957 cells beyond 20 um
   * - Filler cells that gave way, decap among them
     - 493, 424
     - 1,033, 785
   * - Nets rerouted (sign-off's frozen check)
     - 104
     - 296

The bank's islands are part of the partition, so a change in them is the
same in all four bank instances. The top's 20 um reach is not met: its
spine's rows beside the partitions' pins and in its south-west corner are
full, and no start cell may move. It stays open in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` writes release 1.2's views beside those of releases 1.0
and 1.1, under names of their own (``embc_bank_1.2``, ``embc_cluster_1.2``),
and one manifest for all three. *Culcairn-EMBC integration notes*, section
"Hand-off views", describes each view, and section "Spare cells and
metal-only changes" the spare tables.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2
   * - GDS
     - ``embc_bank_1.2.gds``; ``embc_cluster_1.2.gds`` with bank 1.2
       merged four times
   * - Abstract
     - ``embc_cluster_1.2.lef``, byte-equal to release 1.1's
   * - Timing model
     - ``embc_cluster_1.2_{func,shift}_{SS,TT,FF}.lib``, checked against
       the flat routed design
   * - Netlist, DEF, constraints
     - ``.v``, ``.def``, ``.func.sdc`` and ``.shift.sdc`` of each level
   * - Parasitics
     - ``_{SS,TT,FF}.spef`` of each level, from its sign-off run
   * - Pin table, scan chains, rules report
     - ``_pins.csv``, ``_scan_chains.csv``, ``_rules.txt`` of each level
   * - Spare tables
     - ``_spares.csv`` (each spare cell, its place and island) and
       ``_spare_leaves.csv`` (each island's candidate clock leaf nets) of
       each level

Bank 1.2's abstract is byte-equal to release 1.0's. Its timing views are
not, because their table indices follow the slews of the routed bank, which
the tie wires' rerouted neighbours moved slightly. The top of release 1.2
is built and signed off with bank 1.2's views.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Whole sign-off of ``embc_bank_spares`` with ``--record`` (run r15)
     - SIGNOFF PASS, 29 checks, among them frozen (ports, pins, pin order,
       outline and placement of release 1.1's bank kept) and the goals of
       exactly 476 cells added, none moved, removed or resized. Setup
       +69.7 ps at SS, hold +8.6 ps at FF, IR drop 0.43%, 82.5 mW at TT.
   * - Whole sign-off of ``embc_cluster_spares`` with ``--record`` (run r15)
     - SIGNOFF PASS, 30 checks, with the goals of exactly 826 cells added,
       none moved, removed or resized. Setup +24.2 ps at SS, hold +6.8 ps at
       FF, IR drop 1.873%, 354.4 mW at TT.
   * - Release runs, ``signoff run --release`` on both (run r15)
     - SIGNOFF PASS at both levels: 30 checks with all 17 recorded
       figures equal at the bank, 31 checks with all 18 equal at the top.
   * - Start checks (``make spares-start-changed``)
     - A start DEF with one cell moved by a site fails the check at each
       level.
   * - Own checks of release 1.2 (``make spares-checks``, run r15)
     - All pass but the spare check's reach at the top (1,957 cells beyond
       20 um of an island's centre, the farthest 28.3 um; the bank's
       farthest is 19.8 um). Rules at both levels (1,829 of 1,829 kept
       tracks clear, no padding violation, no trunk off its layers), SLVT
       0%, flat timing (setup +24.2 ps func SS, hold +4.0 ps func FF and
       +5.7 ps shift FF), skew 75.9 ps SS and 40.3 ps FF, rail 2.30% VDD
       and 2.22% VSS, scan shift of all 16 and 96 chains with the 68 and 118
       tied spare flops accepted, floorplan and scan targets, and the
       failing cases of the start checks, the spare check and the scan
       scripts' spare rule.
   * - ``make signoff`` from a fresh clone into an empty build folder,
       then ``make handoff``
     - From a fresh clone of 58dd9ef (run r16), 325 min: SIGNOFF PASS in
       all five whole runs with every recorded figure equal, final DEFs
       byte-equal to r15's, own checks of 1.0 and 1.1 passing, and one
       failure, the listed spare reach at the top. ``make handoff``: 94
       files, no miss.

Allowed items and exceptions
----------------------------

Release 1.2 has release 1.1's allowed items, crossings, exceptions and
coverage exclusions, unchanged. Its sign-off configurations add the
``[frozen]`` table from each level's release 1.1 layout and the goals on
added, moved, removed and resized cells. The sign-off command counts no
filler among them, accepts the tied inputs and open outputs of the spares,
and needs no entry for them in equivalence.

What was not run
----------------

Everything that the notes of releases 1.0 and 1.1 list as not run holds for
release 1.2 too. Besides:

* A timing repair: no path failed after the spares went in, so none was
  made.
* A dynamic analysis of the supply: the decap cells that gave way to the
  spares are not refilled where a spare stands (decap cell area down 1.1% in
  the bank and 3.4% at the top against release 1.1), and the static drop is
  unchanged.
* A metal-only change using the spares; release 1.3 will be the first.
