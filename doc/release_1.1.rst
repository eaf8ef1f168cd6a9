Culcairn-EMBC release 1.1
=========================

Release 1.1 is release 1.0 with ECO 1, the halving-done interrupt, made on
release 1.0's routed cluster. Its design, constraints and flow are those of
commit a70cd2a. The commits after it change documents and run records,
and ``checks/eco_paths.tcl``, which only the run record's ``make eco-paths``
reads; no file that ``make signoff`` or ``make handoff`` reads. The bank partition is release 1.0's. Every figure below names
the run that made it; the records are in ``runs/``.

The ``make`` targets, stages and document sections that this note names
are those of commit cbf6f6a, which rebuilds and signs off releases 1.0 to
1.3. Release 1.4 lays the cluster out anew (*Culcairn-EMBC release 1.4*).

The change
----------

``IRQ_STATUS`` bit 1 (``HALVE_DONE``, W1C) is set in the core cycle after
``HALVING`` falls, once for each halving pass that ends, and ``IRQ_ENABLE``
bit 1 enables it onto ``irq``. A pass that ends in the cycle of a clear
leaves the bit set. Bit 0, every other register, every port and the banks
are as in release 1.0. *Culcairn-EMBC interface*, section "Halving-done
interrupt (release 1.1)", specifies it.

Note that software which wrote ones to the undefined bits of
``IRQ_ENABLE`` in release 1.0 enables ``HALVE_DONE`` in release 1.1, and
then takes an interrupt at the end of every halving pass until it clears
bit 1 or writes 0 to it. Reading bit 1 of ``IRQ_ENABLE`` back after writing
1 to it tells the releases apart: release 1.0 returns 0.

The change is three scan flip-flops and eleven gates in the top's core
register block, added on release 1.0's routed database with every start
cell in place (*Culcairn-EMBC specification*, section "ECO 1: halving-done
interrupt (release 1.1)", lists them cell by cell). 18 filler cells gave way
to them and 6 new ones fill the sites left over. Release 1.0's RTL is locked
and its testbench, constraints and flow scripts are unchanged, so ``make``
still rebuilds release 1.0, and the ECO starts from that rebuild after
checking its final DEF's checksum.

Hand-off views
--------------

``make handoff`` writes release 1.1's cluster views beside release 1.0's,
under names of their own, into ``build/handoff/embc_cluster_1.1``, and one
manifest for both releases. *Culcairn-EMBC integration notes*, section
"Hand-off views", describes each view and what differs between the
releases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - GDS
     - ``embc_cluster_1.1.gds``, the four partitions merged
   * - Abstract
     - ``embc_cluster_1.1.lef``, byte-equal to release 1.0's
   * - Timing model
     - ``embc_cluster_1.1_{func,shift}_{SS,TT,FF}.lib``, checked against
       the flat routed design
   * - Netlist, DEF
     - ``embc_cluster_1.1.v``, ``embc_cluster_1.1.def``
   * - Constraints
     - ``embc_cluster_1.1.func.sdc``, ``embc_cluster_1.1.shift.sdc``
   * - Parasitics
     - ``embc_cluster_1.1_{SS,TT,FF}.spef``, from the ECO's sign-off run
   * - Pin table, scan chains, rules report
     - ``embc_cluster_1.1_pins.csv``, ``embc_cluster_1.1_scan_chains.csv``
       (chain 7 grows from 441 to 444 flops), ``embc_cluster_1.1_rules.txt``
   * - Bank partition
     - release 1.0's ``embc_bank`` views

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Whole sign-off of ``embc_cluster_eco`` with ``--record`` (run r13)
     - SIGNOFF PASS: 30 checks, among them frozen (ports, pins, pin order,
       outline and placement of release 1.0 kept) and the goals of 14 cells
       added (at most 28), none moved or removed. Setup +24.2 ps at SS,
       hold +6.8 ps at FF, IR drop 1.873%, 354.4 mW at TT.
   * - Release run, ``signoff run --release`` on ``embc_cluster_eco``
       (run r13)
     - SIGNOFF PASS, 31 checks, all 18 recorded figures equal to the
       record.
   * - Equivalence of the routed ECO with the patched RTL (``make
       eco-equiv``)
     - Equivalent, 11 s. A netlist with one new pin moved
       (``make eco-equiv-bad``) is proven different.
   * - The ECO's start check (``make eco-start-changed``)
     - A start DEF with one cell moved by a site fails the check.
   * - Own checks of release 1.1 (``make eco-checks``)
     - All pass: rules (1,829 of 1,829 kept tracks clear, 0 padding
       violations, no trunk wire off M6 and M7), SLVT 0%, flat timing
       (setup +24.2 ps func SS, hold +3.9 ps func FF, +5.7 ps shift FF),
       skew 75.8 ps SS and 40.3 ps FF, rail 2.30% VDD and 2.22% VSS, scan
       shift of all 96 chains (chain 7 at 444 flops), four-state seeds 1 to
       3 on the patched RTL, floorplan and scan targets.
   * - Own checks of release 1.0 (``make checks``, ``scanshift``,
       ``fourstate``, ``test-floorplan``)
     - As in release 1.0 (run r11). The four-state runs now take the
       testbench's seed too, and pass on seeds 1 to 3.
   * - ``make signoff`` from a fresh clone into an empty build folder,
       then ``make handoff``
     - A fresh clone of 06360ae (a70cd2a with run records), 121 minutes:
       SIGNOFF PASS for ``embc_bank``, ``embc_cluster`` and
       ``embc_cluster_eco`` with every recorded figure equal, release 1.0's
       final DEFs and the ECO's final DEF and netlist byte-equal to the
       working tree's, and every own check of both releases passed with the
       same figures (run r14). ``make handoff`` then rebuilt nothing and
       wrote all 56 files of both releases with no miss.
   * - Landing checks (``.ci/run``)
     - In a fresh clone of f52a0cb with an empty HOME on an idle machine:
       10 passed, 0 failed, in 824 s against the aim of 20 minutes. The
       ECO's function checks took 823 s of it (run r14). A run of d3a714b
       beside the ECO's whole sign-off run took 1,238 s.

Verification of the change
--------------------------

The patched testbench adds the directed cases of design review rows H1 to
H9 to the present twelve runs. All pass on the patched RTL and on the ECO's
synthesized and routed netlists (the sign-off command's gate simulation),
and four runs fail on release 1.0's RTL. Coverage is 100% of 1,484 lines
and 630 branches. The mutant check passes at 29 of 30 (18 of 20 in control
logic) with release 1.0's three survivors (the lookup counter's bit 17, the
fill-error counter's bit 22 and the miss queue's waiter-slot write; release
1.0's note gives the reasons). Its draw puts no mutant into the new logic.
Fourteen mutants of the added lines, made by hand outside the repository,
were all killed.

The same-cycle set and clear rests on the sweep of the ``errors`` run,
which places each clear against its set through a measurement of the
register crossing. That measurement assumes that every register write takes
effect, and every read samples, at the same point of the crossing; the
interface does not state it.

Allowed items and exceptions
----------------------------

Release 1.1 has release 1.0's allowed items, crossings, exceptions and
coverage exclusions, unchanged (*Culcairn-EMBC release 1.0*, section
"Allowed items and exceptions"). Its sign-off configuration adds the
``[frozen]`` table and the goals on added, moved and removed cells. The
sign-off command counts no filler cell among them.

What was not run
----------------

Everything that release 1.0's note lists as not run holds for release 1.1
too. Besides:

* The mutant check on the new logic, as above.
* A timing repair: no path failed after the change, so none was made.
