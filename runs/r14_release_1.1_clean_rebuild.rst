r14: release 1.1 from a fresh clone
===================================

``make signoff SIGNOFF_CORES=12 THREADS=8`` ran in a fresh clone of
06360ae (release 1.1's design, constraints and flow, which are those of
a70cd2a, with run records after it) into an empty build folder, then
``make handoff``. It rebuilt release 1.0's two levels, signed them off,
made the ECO on the rebuilt routed cluster, proved it, signed it off, wrote
the views of both releases and ran the own checks of both.

Verdicts and main figures
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``embc_bank``
     - ``embc_cluster`` (1.0)
     - ``embc_cluster_eco`` (1.1)
   * - Verdict of the whole run
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Record check against ``runs/signoff.csv``
     - 17 of 17 equal
     - 18 of 18 equal
     - 18 of 18 equal
   * - Setup slack at SS
     - +69.7 ps
     - +24.2 ps
     - +24.2 ps
   * - Hold slack at FF
     - +9.0 ps
     - +6.8 ps
     - +6.8 ps
   * - Power at TT
     - 82.5 mW
     - 354.4 mW
     - 354.4 mW
   * - Synthesized cells
     - 23,187
     - 43,706
     - 43,726 (patched RTL)
   * - Throughput, rows per 1,000 cycles
     - 500
     - 500
     - 500
   * - ECO cells added, moved, removed
     - \-
     - \-
     - 14, 0, 0

Every figure equals the README's and the records of runs r11 and r13. The
final DEFs and netlists of all three layouts are byte-equal to the working
tree's (SHA-256 ``ad5fa58e...`` bank DEF, ``2b472639...`` release 1.0's
cluster DEF, ``d52a75d0...`` release 1.1's cluster DEF), and so is the
patched RTL's synthesis. The ECO's start check passed on the rebuilt
release 1.0 DEF, and its equivalence proof ended EQUIVALENT.

Own checks and hand-off
-----------------------

Every own check of both releases passed with the figures of runs r11 and
r13:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.0
     - Release 1.1
   * - Rules, SLVT share
     - pass, 0%
     - pass, 0%
   * - Flat timing, setup func SS / hold func FF / hold shift FF
     - +24.2 / +3.7 / +5.6 ps
     - +24.2 / +3.9 / +5.7 ps
   * - Cluster-wide skew, SS / FF
     - 75.8 / 40.3 ps
     - 75.8 / 40.3 ps
   * - Rail drop as the chip sees it, VDD / VSS
     - 2.30% / 2.22%
     - 2.30% / 2.22%
   * - Scan shift
     - 96 chains pass; a cut bank chain fails alone
     - 96 chains pass
   * - Four-state reset simulation, seeds 1 to 3
     - pass
     - pass (patched RTL and testbench)
   * - Floorplan and scan targets
     - pass at both levels
     - pass
   * - Start check on a changed DEF, equivalence on an edited netlist
     - \-
     - both fail, as they must

``make handoff-views`` in the same recipe wrote 56 files for the three
views with no miss; the manifest names commit 06360ae as clean.
``make handoff`` after it made nothing again (every stage kept by its
content record, the ECO kept, both GDS kept) and wrote the views once more
in 4.5 minutes, with no miss. Release 1.1's abstract equals release 1.0's
(SHA-256 ``e23b38ae...``), and its DEF, netlist, abstract, timing models,
pin and chain tables, and the rules and timing-model excerpts are
byte-equal to the working tree's and to the files committed in
``doc/generated`` and ``runs/``; release 1.0's too.

Time
----

``make signoff`` took 120 minutes 47 s at 12 sign-off jobs and 8 threads.
The DRC check, the longest of each whole run, took 754 s for the bank,
1,586 s for release 1.0's cluster and 1,666 s for the ECO. Nothing else ran
on the machine but document edits.

Landing checks
--------------

``.ci/run`` in a fresh clone of f52a0cb with an empty HOME, after the
rebuild, on an otherwise idle machine: 10 passed, 0 failed, in 824 s. The
ECO's function checks (lock, design, bench, coverage, mutants, after
``make eco-sources``) took 823 s, the bank's 437 s, and release 1.0's
cluster lock, design and bench 240 s; the flow checks ran beside them on
four cores.
