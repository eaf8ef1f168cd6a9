r09: whole sign-off runs of both levels to their end
====================================================

Both levels were run through the whole sign-off command on the layouts of
r07 (bank) and r08 layout 4 (cluster), with 12 jobs, after the last
testbench change. The RTL is the frozen RTL of 650f2c0, and neither layout
changed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - time
     - result
   * - ``signoff run signoff/embc_cluster.toml -j 12 --record``
     - ``embc_cluster``
     - 64 minutes
     - SIGNOFF OPEN: 28 passed, open: goals
   * - ``signoff run signoff/embc_bank.toml -j 12 --record``
     - ``embc_bank``
     - 28 minutes
     - SIGNOFF PASS: 27 passed

The cluster's run is the first to reach the end of its GDS check and its
mutants. Every check passed, and the only open item is the throughput goal
of ``signoff/pending``::

  PASS  mutants      2 of 2 items passed, 3157 s
  PASS  drc          3 of 3 items passed, 3845 s
        note: the deck ran on 203 of the die's 1012 windows; --seed draws others
        note: 201111 markers lie in 15 rules that stock blocks break too, and are not judged
  OPEN  goals        0 of 1 items passed, 0 s
        fail bench_rows_per_kcycle: 487 (at least 500)
  SIGNOFF OPEN embc_cluster (not signed off): 28 passed; open: goals

The 98,784 V7.M8.AUX.2 markers under the top's 1.6 um M8 straps are among
the rules that stock blocks break, as the bank's V4.M5.AUX.2 and V5.M6.AUX.2
are. The M5.W.5 and V1.M2.EN.2 markers seen in the deck's window reports of
r08 were not counted by the check. Its figures went into
``runs/signoff.csv`` (commit 2eb770e):

.. list-table::
   :header-rows: 1

   * - figure
     - ``embc_cluster``
     - ``embc_bank``
   * - setup slack, SS
     - +78.9 ps
     - +83.6 ps
   * - hold slack, FF
     - +5.6 ps
     - +7.7 ps
   * - timed endpoints
     - 57,763
     - 29,248
   * - cells, synthesized (partitions not counted at the top)
     - 42,516
     - 21,716
   * - power at TT, workload activity
     - 353.1 mW, each partition at 82.3 mW
     - 82.3 mW
   * - wire length
     - 544,051 um
     - 273,523 um

Mutants that survived: at the cluster, bit 17 of the lookup counter, bit 22
of the fill-error counter and the miss queue's waiter-slot write; at the
bank, the fill-buffer clock gate closed in reset, the drain's wait count,
one partial-sum read enable and the beside-read term. Each stands in the
specification's table of survivors with its reason. The bank's run repeats
r07's figures exactly, with the present testbench.

The cluster run's report folder was emptied a few minutes after it ended,
when a dry run of ``make signoff`` (``make -n`` runs recipes that call make)
started the command again on the same folder and was stopped. Its printed
summary above, kept in its log, and its rows in ``runs/signoff.csv`` are
what remain of it. The reports of the same layout come from the rebuild
below.

Rebuild from a clean checkout
-----------------------------

``make SIGNOFF_CORES=12 signoff`` was then run in a fresh clone of 22d00af
with an empty build folder. The flow rebuilt both levels cell for cell (the
final DEF of each level equals the one above), and the bank's run ended in
SIGNOFF PASS. The cluster's run passed every check of its own but failed
two others::

  FAIL  levels       0 of 1 items passed
        fail embc_bank: no run of its own has judged this GDS
  FAIL  record       15 of 16 items passed
        fail power_mw: 23.928, recorded as 353.06 (within 7.06)
  SIGNOFF FAIL embc_cluster (not signed off): 26 passed; failed: levels, record; open: goals

Between the two runs, ``make cluster-views handoff`` called the bank's
final stage again, and the flow's stock GDS rule streams on every call,
with a new time stamp in the file. The cluster's run then found no bank run
that had judged the new GDS, and counted the top's own 23.9 mW without the
partitions' power. The final stage of each level now streams the GDS only
when it is missing or older than the final DEF (d7b674c), and the rebuild
was started again from a fresh clone of that commit.

The second rebuild (``make SIGNOFF_CORES=12 signoff`` in a fresh clone of
d7b674c, empty build folder, started 06:54 and through the cluster's
sign-off by 08:42) made the same layouts and ended as it should::

  SIGNOFF PASS embc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS  levels       1 of 1 items passed
  OPEN  goals        0 of 1 items passed
        fail bench_rows_per_kcycle: 487 (at least 500)
  PASS  record       16 of 16 items passed
  SIGNOFF OPEN embc_cluster (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable there, since a clone outside the working
tree has no locked limits beside it. The runs in the working tree above
compared them (lock, 2 of 2 items passed). Figures from the two reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ``embc_bank``
     - ``embc_cluster``
   * - setup slack, func, SS / FF
     - +83.6 / +541.2 ps
     - +78.9 / +179.3 ps
   * - hold slack, func, SS / FF
     - +24.5 / +7.7 ps
     - +29.5 / +5.6 ps
   * - setup slack, shift, SS
     - +5,255.5 ps
     - +931.9 ps
   * - clock arrival (core clock, SS), skew, port skew
     - 237.1 ps, 23.4 ps, 15.7 ps
     - 391.2 ps, 31.2 ps (top registers), 11.7 ps
   * - static drop
     - 0.43% (3.0 mV)
     - 1.86% (13.1 mV)
   * - GDS check
     - 0 judged markers, 16,916 in stock rules (40 of 200 windows)
     - 0 judged markers, 201,111 in stock rules (203 of 1,012 windows)
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - power at TT
     - 82.3 mW, 75.7 mW in the memories
     - 353.1 mW, 343.1 mW in the partitions and memories

The project's own checks then ran on the rebuilt layouts, now with
sign-off's parasitics at both levels: rules and SLVT share pass at both
levels, and the cluster-wide skew at the core clock, partition registers
included, is 72.5 ps at SS and 41.8 ps at FF (limit 100 ps; it was 69.1
and 39.2 ps with the flow's parasitics of the top in r08). Flat timing
passes in both modes at both corners: worst setup +78.9 ps (func, SS), worst
hold +1.6 ps (func, FF) and +3.8 ps (shift, FF). The four-state reset
simulation passes for seeds 1 to 3, the scan shift passes all 16 chains of
the bank and all 96 of the cluster, and the netlist with a cut chain fails on
exactly that chain. The floorplan and scan target checks pass at both
levels. The rebuild took 2 hours 21 minutes and ended with every step clean.
