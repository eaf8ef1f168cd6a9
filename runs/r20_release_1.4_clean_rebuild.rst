r20: clean rebuild of release 1.4
=================================

A fresh clone of commit b0137d6 went into an empty build folder, and
``make signoff THREADS=8 SIGNOFF_CORES=12`` rebuilt bank 1.0, bank 1.2 and
cluster 1.4, ran the whole sign-off runs of bank 1.2 and cluster 1.4 and
then ``make c14-checks``. Its first 40 minutes ran beside run r19's release
run and hand-off.

::

    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster_14: 31 passed; not applicable: frozen, antenna, rebuilt
    c14-checks: FAIL: checks-spares-c14
    signoff: FAIL: c14-checks

The one failure is the top's spare reach, the listed miss
(``signoff/pending``). The final DEFs of bank 1.2 (``fcf16a62ffc2``) and
cluster 1.4 (``128fca46220e``) and the cluster's final netlist
(``3023a43097bc``) are byte-equal to the working tree's of run r19.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - bank 1.0 to GDS with its views
     - 81
   * - bank 1.2 with its views
     - 44
   * - cluster 1.4 from synthesis to its views
     - 264
   * - whole run of bank 1.2 at 8 jobs, beside the cluster's build
     - 953
   * - whole run of cluster 1.4 at 12 jobs
     - 2,597
   * - own checks of release 1.4
     - 1,046
   * - ``make signoff`` in all
     - 4,721 (79 minutes)

Not run on this clone: ``make handoff`` and ``.ci/run``.
