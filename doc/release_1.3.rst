Culcairn-EMBC release 1.3
=========================

Release 1.3 is release 1.2 with a third interrupt source, ``WINDOW_DONE``,
made in the metal layers alone on release 1.2's routed cluster. Its design,
constraints and flow are those of commit 32210d1. The bank partition is
release 1.2's. Every figure below names the run that made it; the records
are in ``runs/``.

The ``make`` targets, stages and document sections that this note names
are those of commit cbf6f6a, which rebuilds and signs off releases 1.0 to
1.3. Release 1.4 lays the cluster out anew (*Culcairn-EMBC release 1.4*).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 8 44

   * - Register
     - Bit
     - Access
     - Reset
     - Meaning
   * - ``IRQ_STATUS``
     - 2 ``WINDOW_DONE``
     - W1C
     - 0
     - Set in the core cycle after the measurement window closes, so once
       for each window that closes
   * - ``IRQ_ENABLE``
     - 2 ``WINDOW_DONE``
     - RW
     - 0
     - Enables bit 2 onto ``irq``

The window closes when ``PERF_WINDOW`` goes from a non-zero value to 0, by
counting down or by a write of 0. A write that keeps the window open, and a
write of 0 while it is closed, set nothing. A window that closes in the core
cycle of a write of 1 to bit 2 leaves the bit set. A core reset clears the
bit and the window together and sets nothing, and a fabric reset leaves the
bit as it is. ``irq`` follows the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits
0 to 2. Bits 0 and 1, every other register, every port and the banks are as
in release 1.2. *Culcairn-EMBC interface*, section "Window-done interrupt
(release 1.3)", specifies it.

Note that software which wrote ones to bit 2 of ``IRQ_ENABLE`` in release
1.2 (0xFFFFFFFF, for example) enables ``WINDOW_DONE`` in release 1.3. It then
takes an interrupt each time a measurement window closes, until it clears
bit 2 of ``IRQ_STATUS`` or writes 0 to bit 2 of ``IRQ_ENABLE``. Reading bit
2 of ``IRQ_ENABLE`` back after writing 1 to it tells the releases apart:
releases 1.0 to 1.2 return 0.

The logic is three scan flip-flops and ten gates, all of them spares of
release 1.2's top islands 39, 43, 45 and 46, wired into the core register
block. No cell is added, removed, moved or resized, fill and decap
included. *Culcairn-EMBC specification*, section "Release 1.3: WINDOW_DONE
in metal alone", lists each spare with its function and each net with its
route. Release 1.3's RTL is release 1.0's locked RTL with ECO 1's patch and
then ``eco/window_done_rtl.patch`` applied, and its resynthesis is the
reference of the equivalence check. The layout stage starts from release 1.2's final
cluster DEF as ``make`` rebuilds it, after checking its committed checksum.

Masks
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Release 1.3
   * - Base layers (cells, places, fill)
     - Release 1.2's
   * - M1 to M5, V1 to V4
     - Changed, and released anew. The new wire of the 37 touched nets lies
       on M2 to M5 (583.9 um) with its vias on V1 to V4. No wire was added
       to or taken from M1, so its shapes are those of release 1.2.
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - Release 1.2's, with the clock trunks, the kept M7 tracks and the
       power straps

Hand-off views
--------------

``make handoff`` writes release 1.3's cluster views beside those of the
earlier releases, under names of their own, into
``build/handoff/embc_cluster_1.3``, and one manifest for all four releases.
*Culcairn-EMBC integration notes*, section "Release 1.3 against release
1.2", gives what differs from release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3
   * - GDS
     - ``embc_cluster_1.3.gds``, with bank 1.2 merged four times
   * - Abstract
     - ``embc_cluster_1.3.lef``, expected equal to release 1.2's; the
       hand-off's comparison: equal but for the order of the pins (VDD and
       VSS listed first), every pin shape the same (run r17)
   * - Timing model
     - ``embc_cluster_1.3_{func,shift}_{SS,TT,FF}.lib``, checked against
       the flat routed design; largest gap 1.55 ps at ``sum_data[212]``
       (func, SS), limit 5.0 ps (run r17)
   * - Netlist, DEF, constraints
     - ``embc_cluster_1.3.v``, ``.def``, ``.func.sdc`` and ``.shift.sdc``
   * - Parasitics
     - ``embc_cluster_1.3_{SS,TT,FF}.spef``, from release 1.3's sign-off
       run
   * - Pin table, scan chains, rules report
     - ``embc_cluster_1.3_pins.csv``, ``embc_cluster_1.3_scan_chains.csv``
       (chain 6 grows from 441 to 444 flops), ``embc_cluster_1.3_rules.txt``
   * - Spare tables
     - ``embc_cluster_1.3_spares.csv``, which marks the 13 used spares
       ``used`` with their function and the rest ``tied``, and
       ``embc_cluster_1.3_spare_leaves.csv``
   * - Bank partition
     - release 1.2's ``embc_bank_1.2`` views

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - The layout stage (``make metal-final``)
     - 13 spares used and 754 still tied. 37 nets routed on M2 to M5, 17
       of them as a branch of their release 1.2 wiring and 20 whole. The
       spliced design has no open net and no violation of the router's
       rules.
   * - Partial sign-off run, ``signoff run signoff/embc_cluster_metal.toml
       --only frozen,goals,routing,slack,equiv,structure,crossings``
     - The items frozen, routing, slack, equiv, structure and crossings
       passed, and so did the goals on cells. Frozen: 0 changes in ports,
       pins, pin order, outline, base layers and each of V5 to M9, with 37
       nets rerouted. Goals: 0 cells added, removed, moved and resized (the
       bench and die-area goals measured nothing without their checks).
       Worst setup +24.2 ps and worst hold +6.8 ps over modes and corners,
       as in release 1.2. 13,763 of 13,763 registers and 367 of 367 outputs
       proved equal to the resynthesis.
   * - Whole sign-off of ``embc_cluster_metal`` with ``--record`` (run r17)
     - SIGNOFF PASS, 31 checks passed, 56 minutes at 10 jobs; frozen
       with 0 base-layer changes and V5 to M9 unchanged, 5 of 5 faults
       caught
   * - Release run, ``signoff run --release`` on ``embc_cluster_metal``
       (run r17)
     - SIGNOFF PASS, 32 checks passed, every recorded figure equal
   * - Own checks of release 1.3 (``make metal-checks``, run r17): rules,
       SLVT, skew, flat timing, rail drop, the spare check with the used
       list and its failing case, scan shift, chain table, four-state,
       floorplan and scan targets, the start check's failing case, the used
       list, and the hold at FF of the flops on the two touched clock
       leaves (``metal-paths``)
     - every check passed but the spare check's reach at the top, the
       listed miss of release 1.2 (1,957 cells beyond 20 um, the farthest
       28.3 um); 34.5 minutes
   * - ``make handoff`` of all four releases
     - release 1.3's views with no miss; the abstract, model, rule,
       scan and spare checks passed for every release, and the 16
       committed tables are byte-equal. The manifest missed the sign-off
       parasitics and run records of releases 1.0 to 1.2, whose whole runs
       this build folder did not hold (``make signoff-all`` makes them),
       so the target failed on those 8 misses (run r17)
   * - ``make signoff`` from a fresh clone into an empty build folder,
       against the bound of about four hours at 12 cores
     - both whole runs SIGNOFF PASS, every final DEF byte-equal, only
       failure the listed top reach, 112 minutes (run r18); ``make
       handoff`` after it as in run r17
   * - Landing checks (``.ci/run``)
     - not run on release 1.3's commits

Verification of the change
--------------------------

The testbench's model carries bit 2 in every present check of
``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``, unmasked. Directed cases join
the present runs: in ``hits`` a window counted down, one closed by a write
of 0, one restarted by a write, a write of 0 while closed, back-to-back
windows, writes of ``IRQ_STATUS`` that write 0 or clear bit 0 or 1 alone
while bit 2 is set, and a sweep that places a clear in the core cycle of
the set and fails unless one did; in ``core_reset`` a reset during a
window; in ``fab_reset`` a fabric reset alone. Five ``[[fault]]`` entries in
the sign-off configuration plant a set on any closed window, a clear on any
write of ``IRQ_STATUS``, an enable that does not gate ``irq``, the status
read back on bit 3 and the enable read back from the status, and each must
turn the bench from pass to fail. The bench on release 1.3's RTL and
netlist and the fault check run in the whole sign-off run, and all passed
(run r17).

Allowed items and exceptions
----------------------------

Release 1.3 has release 1.2's allowed items, crossings, exceptions and
coverage exclusions, unchanged. Its sign-off configuration adds the
``[frozen]`` table from release 1.2's final layout with the base layers and
the layers V5 to M9 kept, the goals of no cell added, removed, moved or
resized, and the ``[[fault]]`` entries.

Two items of release 1.2 stay open, because neither can be closed in metal:

* The top's spare reach: 1,957 of its standard cells lie beyond 20 um of
  every island's centre, the farthest 28.3 um, in the spine's full rows
  beside the partitions' pins and in its south-west corner (run r15). It
  stays in ``signoff/pending``.
* Islands planned twice into one stretch of the sketch channel: the plan of
  release 1.2 put islands 1, 2, 4, 5, 6 and 7 at x 230.9 to 231.3 um, y 5
  to 20 um, and at least three of them add no reach (run r15).

Both stay listed until a release that may change the base layers.

What was not run
----------------

Everything that the notes of releases 1.0 to 1.2 list as not run holds for
release 1.3 too. Besides:

* The landing checks, as the table above says. The spare check's reach fails at the top, as in
  release 1.2.
* A timing repair: no path failed in the whole run's slack check, so none
  was made.
* The router's result in the scratch design, where it ends with 328 markers
  on M1 and M2, is not checked as such. Only the wiring of the 37 changed
  nets is taken from it, and the spliced design is checked instead.
