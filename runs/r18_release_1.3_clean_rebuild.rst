r18: clean rebuild of release 1.3
=================================

A fresh clone of commit 32210d1 went into an empty build folder, and
``make signoff THREADS=8 SIGNOFF_CORES=12`` rebuilt releases 1.0 to 1.3 with
every start check, ran the whole sign-off of bank 1.2 and cluster 1.3 and
then release 1.3's own checks; ``make handoff THREADS=8`` followed. The
machine ran nothing else of weight.

Every start check passed (release 1.0's for ECO 1, release 1.1's for both
spare stages, release 1.2's for the metal-only stage), the stage used the
13 committed spares, and both whole runs ended in SIGNOFF PASS, the
cluster's with its record check: every figure within the record of run
r17.

::

    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster_metal: 32 passed; not applicable: antenna, rebuilt
    spares embc_cluster: FAIL (reach: 1957 cells beyond 20 um); 59 islands, 826 cells added (1.14%), farthest cell 28.319 um, 13 used
    metal-checks: FAIL: checks-spares-metal
    signoff: FAIL: metal-checks

The one failure is the top's spare reach, the listed miss of release 1.2
(``signoff/pending``). Every other own check gave run r17's figures: flat
hold +3.7 ps (func, FF) and +5.6 ps (shift, FF), rail drop 2.30% VDD and
2.22% VSS, the touched leaves' worst hold at FF +35.5 / +18.0 ps and
+54.3 / +23.5 ps.

The final DEFs of every level of every release and release 1.3's netlist
are byte-equal to the working tree's of run r17:

.. list-table::
   :header-rows: 1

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
   * - ``embc_cluster_metal/final/embc_cluster.def``
     - 9d78faac8a87
   * - ``embc_cluster_metal/final/embc_cluster.v``
     - 5bb6d4cdb727

Release 1.3's GDS files have the same size; the 207 records that differ
are the library's and the cells' dates (BGNLIB and BGNSTR).

Time
----

``make signoff`` took 112 minutes (6,696 s), against the aim of about four
hours (row T4). Each step, from ``build/signoff-logs/times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - bank 1.0 to GDS with its views (``bank-views``)
     - 100
   * - bank 1.2 with its views (``spares-bank-views``)
     - 45
   * - cluster 1.0 to GDS with its views (``cluster-views``)
     - 409
   * - ECO 1 (``eco-final``)
     - 58
   * - release 1.2's cluster (``spares-cluster``)
     - 138
   * - release 1.3 (``metal-final``), used list, resynthesis
     - 84, 30, 10
   * - whole run of bank 1.2 at 4 jobs, beside the rebuild
     - 1,931
   * - whole run of cluster 1.3 at 12 jobs
     - 2,640
   * - own checks of release 1.3
     - 1,980

The flows took 15 minutes; the bank's run then had 17 minutes left, in
which the cluster's run waited with 8 cores idle. The bank's run would end
sooner at more jobs once the flows end.

Hand-off
--------

``make handoff`` took 9.4 minutes and wrote 108 files from the clean
commit. Release 1.3's views had no miss, its abstract equals release 1.2's
but for the order of its pins, and the 16 committed tables of releases 1.0
to 1.3 are byte-equal to the ones written. The manifest missed the
sign-off parasitics and run records of releases 1.0 to 1.2, since
``make signoff`` makes no whole run of them (``make signoff-all`` does),
and the target failed on those 8 misses, as in run r17.
