Culcairn-EMBC release 1.4
=========================

Release 1.4 is release 1.3 with three faults of its RTL mended, at the
lookup port and in the register crossing, and the cluster laid out anew.
No port, register, bit, reset value or pin changes, and the bank partition
is release 1.2's. Its design and constraints are those of commit 8443c7b
and its flow that of commit 5332330. Every figure below names the run that
made it; the records are in ``runs/``.

Release 1.4 has been laid out twice. The first layout (commit 8443c7b, run
r19) left 1,395 of the top's cells beyond the 20 um reach of every spare
island. The second keeps sites for the islands free from placement on, and
meets the reach (run r21). It is the released one, and its views replace
the first layout's; pins, their order and shapes, the outline and the
interface are the same.

What changes for software and the chip
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.3
     - Release 1.4
   * - A write clears ``CTRL.ENABLE`` while a bag's last lookups are being
       taken
     - Up to three lookups taken at the port before the write's OKAY can
       be held until ``ENABLE`` is set again, so their bag does not leave
     - Every lookup taken at the port is issued, and its bag leaves while
       ``ENABLE`` stays clear
   * - A register read is under way when ``core_rst_n`` asserts
     - Can end OKAY with data 0
     - Ends with ERROR, or with OKAY and the register's value
   * - A register write is under way when ``fab_rst_n`` asserts
     - Can take effect in part (half of ``BASE``, part of
       ``PERF_WINDOW``)
     - Takes effect whole or not at all
   * - Both resets are released together and the first access is a read
     - Can end OKAY with data 0 where the acknowledge's path is slow
     - Ends with ERROR, or with OKAY and the register's value
   * - First access after ``fab_rst_n`` rises
     - The port waits 3 cycles after its reset
     - The port waits 6 cycles after its reset, within the bound of 16
       wait states

*Culcairn-EMBC interface*, sections "Registers", "AHB-Lite transfers" and
"Resets", specifies the behaviour. *Culcairn-EMBC specification*, section
"Release 1.4: a new layout with three faults mended", gives each cause and
mend.

How it is built
---------------

Release 1.4's RTL is release 1.0's locked RTL with the patch pairs of
releases 1.1, 1.3 and 1.4 applied to a copy (``make c14-sources``). It is
synthesized anew and laid out by release 1.0's cluster flow, hooks and
settings beside bank 1.2 (``flow/embc_cluster_14``), so floorplan, pins,
power grid, clock trunks, kept M7 tracks and padding follow release 1.0's
scripts. The flow keeps 41 sites in the spine free for islands from the
power grid to the fill step, and release 1.2's spare stage then adds spare
islands to the routed top (*Culcairn-EMBC specification*, section "Release
1.4: a new layout with three faults mended"). ``make signoff`` rebuilds bank 1.0, bank 1.2 and cluster 1.4 and
signs off bank 1.2 and cluster 1.4. The stages of releases 1.1 to 1.3 stay
in the tree and run at their own commits.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (run r17)
     - Release 1.4, first layout (run r19)
     - Release 1.4 (run r21)
   * - Setup slack, func, SS
     - +24.2 ps
     - +63.3 ps
     - +75.9 ps
   * - Hold slack, func, FF
     - +6.8 ps
     - +8.1 ps
     - +6.6 ps
   * - Flat hold slack, func and shift, FF
     - +3.7 ps, +5.6 ps
     - +2.5 ps, +6.8 ps
     - +6.6 ps, +9.7 ps
   * - Skew across the cluster, SS and FF
     - 75.9 ps, 40.4 ps
     - 75.0 ps, 48.7 ps
     - 77.5 ps, 44.1 ps
   * - Static IR drop, top / as the chip sees it
     - 1.87% / 2.30% VDD, 2.22% VSS
     - 1.87% / 2.30% VDD, 2.22% VSS
     - 1.87% / 2.30% VDD, 2.22% VSS
   * - Power on the workload
     - 354.4 mW
     - 354.2 mW
     - 354.2 mW
   * - Synthesized cells, registers
     - 43,769, 13,763 (resynthesis)
     - 43,663, 13,765
     - 43,663, 13,765
   * - Spare islands at the top
     - 59, 826 cells, 13 used
     - 50, 700 cells (0.97%), none used
     - 43, 602 cells (0.82%), none used
   * - Top cells beyond 20 um of every island
     - 1,957, the farthest 28.3 um
     - 1,395, the farthest 25.2 um
     - none; the farthest cell 19.9 um
   * - Scan chains
     - 96, the longest 444 flops
     - 96, the longest 445 flops
     - 96, the longest 445 flops
   * - Throughput on the equal-work stream
     - 500 rows per 1,000 cycles
     - 500 rows per 1,000 cycles
     - 500 rows per 1,000 cycles

Hand-off views
--------------

``make handoff`` writes bank 1.2's views as ``embc_bank_1.2`` and cluster
1.4's as ``embc_cluster_1.4`` into ``build/handoff``, with the tables
``doc/generated/embc_cluster_1.4_*.csv``. The pins, their order and shapes
and the outline are release 1.3's, which the hand-off checks against
release 1.3's committed pin table. *Culcairn-EMBC integration notes*,
section "Release 1.4 against release 1.3", gives what differs.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - The bench on release 1.3's and release 1.4's RTL
     - the new cases fail on release 1.3 and pass on release 1.4; all 12
       runs pass on release 1.4 in Poppy and Verilator (run r19)
   * - ``make regs-release`` and ``make regs-release-bad``
     - pass; the unit test fails with the fabric half's wait at 3 (runs r19
       and r21)
   * - Whole sign-off of bank 1.2
     - SIGNOFF PASS (run r19); the cluster's run of run r21 reads it
   * - Whole sign-off of ``embc_cluster_14`` with ``--record``
     - SIGNOFF PASS, 30 checks, 40 minutes at 12 jobs, 8 of 8 planted
       faults caught (run r21; the first layout's in run r19)
   * - Release run, ``signoff run --release`` on ``embc_cluster_14``
     - SIGNOFF PASS, 31 checks, the record check with 18 of 18 figures
       equal (run r21)
   * - Own checks (``make c14-checks``)
     - every check passed, the top's spare reach among them (run r21)
   * - ``make handoff``
     - 39 files with the sign-off parasitics and records of both whole
       runs; pins, pin order, shapes and outline equal to release 1.3's,
       the abstract equal to release 1.2's, the 7 committed tables equal,
       rules, abstract, scan and spare checks pass; the timing model check
       fails at 20 AHB inputs' setup in the shift mode at SS, by up to
       5.88 ps against its 5 ps limit, the model asking for more setup
       than the design (listed in ``signoff/pending``; run r21)
   * - ``make signoff`` from a fresh clone
     - both whole runs SIGNOFF PASS and every own check passed, final DEFs
       byte-equal to the working tree's, about 86 minutes in two calls
       (run r21; the first layout's in run r20)
   * - ``.ci/run``
     - passed on de5c43d, the first layout's last commit, in 884 s, and on
       bf94f0f in a fresh clone with an empty HOME, 11 passed, 0 failed,
       980 s

Open
----

- The cluster's timing model differs from the routed design by up to
  5.88 ps at SS, against the hand-off check's 5 ps, at the AHB inputs'
  setup in the shift mode (``signoff/pending``). The model writer adds the
  gap under the shift mode's case analysis of ``scan_en``, and the models
  are the more pessimistic (*Culcairn-EMBC integration notes*, section
  "Timing model").
- The thinnest flat hold slack is +6.6 ps (func, FF), after the 8 ps hold
  uncertainty.
