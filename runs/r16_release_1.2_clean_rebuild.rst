r16: release 1.2 from a fresh clone, and its landing checks
===========================================================

Each rebuild ran ``make signoff THREADS=8 SIGNOFF_CORES=12`` and then
``make handoff THREADS=8`` in a fresh clone whose ``build`` linked to an
empty folder, on the machine of run r15.

First rebuild, cb29c1a
----------------------

The bank's whole run of release 1.0 went beside the cluster's flow and the
cluster's run, and the cluster's run started before the bank's had ended.
The cluster's run reads the bank's own run for its check of levels and for
the partitions' power, so it ended in SIGNOFF FAIL::

    FAIL  levels       0 of 1 items passed, 0 s
            fail embc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 24.374, recorded as 354.43 (within 7.09)

Every other check of that run passed with the recorded figures (setup
+24.206 ps, hold +6.792 ps, 500 rows per 1,000 cycles), and the bank's run
ended in SIGNOFF PASS with 17 of 17 figures equal. The rebuild was stopped
there. Commit 58dd9ef waits for each bank run before the run of its
cluster starts, and puts the own checks of releases 1.0 and 1.1 beside the
next cluster run instead.

Second rebuild, 58dd9ef
-----------------------

Started at 05:49 UTC. By 08:15 UTC it had rebuilt every level of the three
releases and ended four of the five whole runs, each in SIGNOFF PASS with
its recorded figures equal (the record check passed in each)::

    SIGNOFF PASS embc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both start checks of release 1.2 passed on the rebuilt starts, and the
stages placed the same 34 and 59 islands (476 and 826 cells) and routed
them with no violation. Every final DEF and the spare levels' netlists are
byte-equal to the working tree's of run r15:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File
     - SHA-256 (first 12), both trees
   * - ``embc_bank/final/embc_bank.def``
     - ad5fa58e2b0c
   * - ``embc_cluster/final/embc_cluster.def``
     - 2b47263955c6
   * - ``embc_cluster_eco/final/embc_cluster.def``
     - d52a75d055c5
   * - ``embc_bank_spares/final/embc_bank.def``
     - fcf16a62ffc2
   * - ``embc_cluster_spares/final/embc_cluster.def``
     - d42b300d79c1
   * - ``embc_bank_spares/final/embc_bank.v``
     - a36996adfe08
   * - ``embc_cluster_spares/final/embc_cluster.v``
     - 92b4eea6b833

Release 1.0's own checks, beside release 1.1's run, ended with no failure
(rules, SLVT, skew, flat timing, rail, four-state, scan shift with its cut
chain, floorplan targets). At the time of this record the top's spare run,
release 1.1's own checks beside it, the hand-off and release 1.2's own
checks had not ended.

The machine stopped at about 08:30 UTC, while the top's spare run was in
its checks, and every run ended with it. This rebuild left no verdict for
the top's spare run, release 1.1's own checks, the hand-off or release
1.2's own checks.

Third rebuild, 58dd9ef
----------------------

A fresh clone of 58dd9ef into an empty build folder, on a machine that
came up with an empty cache, started at 09:38 UTC. It rebuilt every level
of the three releases and ended all five whole runs in SIGNOFF PASS, each
with its recorded figures equal (the record check passed in each)::

    SIGNOFF PASS embc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS embc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS embc_cluster_spares: 31 passed; not applicable: antenna, rebuilt, faults

Main figures of the five runs, each equal to the README's:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Power TT (mW)
     - Synth cells
     - Cell area (um²)
   * - ``embc_bank``
     - +69.7
     - +9.0
     - 82.51
     - 23,187
     - 4,613
   * - ``embc_bank_spares``
     - +69.7
     - +8.6
     - 82.51
     - 23,187
     - 4,675.5
   * - ``embc_cluster``
     - +24.2
     - +6.8
     - 354.42
     - 43,706
     - 10,585
   * - ``embc_cluster_eco``
     - +24.2
     - +6.8
     - 354.43
     - 43,726
     - 10,587
   * - ``embc_cluster_spares``
     - +24.2
     - +6.8
     - 354.43
     - 43,726
     - 10,695

The last files of the whole runs are dated 10:32 (bank), 11:24 (bank
spares), 11:47 (cluster), 13:00 (ECO) and 14:18 UTC (cluster spares).
``make signoff`` took 325 min in all (user 2,069 min), against the
plan's "about four hours" at 12 cores (review row P4), which this rebuild
missed. The second rebuild of the same commit had ended four of the runs
in 2 h 26 min; the stages and runs are the same, and the cause of the
slower run on this machine was not looked into.

Every final DEF and the spare levels' netlists are again byte-equal to
the table above. Release 1.0's and 1.1's own checks, beside the next
cluster run, ended with no failure. ``make signoff`` then ended with one
failure, the listed one: release 1.2's spare check at the top
(``signoff/pending``, ``spares-reach-embc_cluster``)::

    spares embc_bank: PASS, 34 islands, 476 cells added (1.61%), farthest cell 19.831 um
    spares embc_cluster: FAIL (reach: 1957 cells beyond 20 um); 59 islands, 826 cells added (1.14%), farthest cell 28.319 um
    signoff: FAIL: spares-checks

Every other own check of release 1.2 passed with r15's figures: rules at
both levels, SLVT, clock skew 75.9 ps SS and 40.3 ps FF, flat timing,
four-state, scan shift, floorplan and scan targets with 68 and 118 spare
flops accepted off the chains, and the failing cases (start DEF changed,
island removed, unreadable input, spare flop clocked from a leaf net), each
failing as expected.

``make handoff THREADS=8`` after it took 12.5 min and ended with::

    manifest: 94 files, commit 58dd9ef2dfa6 (clean), 0 misses

So the verdicts and main figures of the README's release 1.2 column, and of
releases 1.0 and 1.1, were reproduced from 58dd9ef by make alone; the one
open item is the top's spare reach, as listed.

Landing checks
--------------

``.ci/run`` in a fresh clone of e27dec6 with an empty HOME, at nice 5
beside the first rebuild: 10 passed, 0 failed, in 1,066 s (aim 20
minutes). The ECO's function checks took 1,064 s of it, the bank's 651 s,
release 1.0's cluster 331 s, and ``test-floorplan-bad`` with its new
``spare_clock`` case 113 s::

    test-floorplan-bad: embc_bank spare_clock failed at scan_chains: 16 chains traced, 7118 of 7119 scan flops on them; spare_0_sdff0 is on no chain and is no listed spare: CLK on clk, not spare_0_tie
    10 passed, 0 failed
