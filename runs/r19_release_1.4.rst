r19: release 1.4, three faults mended and the cluster laid out anew
===================================================================

Release 1.3 had three faults in RTL, at the lookup port and in the
register crossing. A lookup taken just before a write that clears
``CTRL.ENABLE`` could be held in the input stage until ``ENABLE`` was set
again, because ``accept_open`` took ``ENABLE``. A read under way at a core
reset could end OKAY with data 0, because the core reset cleared
``ack_rdata_reg`` while the fabric half could still take it. And the fabric
reset's asynchronous assertion reached ``service``, so a write near its
edge could land in part, while the fabric half also cleared the request
fields that the core half could still see. ``eco/release_1.4_rtl.patch``
mends the three (*Culcairn-EMBC specification*, section "Release 1.4: a new
layout with three faults mended"), and the cluster was laid out anew by
release 1.0's flow settings beside bank 1.2 (``flow/embc_cluster_14``).

Tests before and after
----------------------

The bench's new directed cases were first run on both RTLs (Poppy, one
thread):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - ENABLE cleared at 32 offsets across a bag of 12 hits (``hits``)
     - fails at 3 offsets (the last lookup taken 1 to 3 cycles before
       ``lkp_ready`` fell; no bag left within 200 cycles)
     - passes; bags left at most 80 cycles after their last lookup
   * - Reads of ``ID`` and ``BASE_LO`` across a core reset at 48 offsets
       (``core_reset``)
     - fails: OKAY with 00000000 from 5.00 ns after the address phase
     - passes; 20 ERROR and 28 OKAY with the right data for each register

A write that lands in part cannot be shown by the RTL. The sign-off
crossing check shows the path instead, once the entry of ``fab_rst_n``
asks for three stages (the synchronizer's second flop may feed one flop of
its clock and nothing else). Its lines, from ``crossings/crossings.tsv``
and the run's log:

::

    release 1.3, entry as released (stages 2): passes, and lists only
    func  fab_rst_n  asynchronous  u_regs_core.u_fab_reset_sync.first   core_clk  reset/fab_rst_n
    func  fab_rst_n  asynchronous  u_regs_core.u_fab_reset_sync.second  core_clk  reset/fab_rst_n

    release 1.3, entry with stages = 3:
    FAIL  crossings    8 of 9 items passed, 57 s
          fail reset/fab_rst_n: fab_rst_n to u_regs_core.u_fab_reset_sync.first: stage 2 of 3
          (u_regs_core.u_fab_reset_sync.second) must feed one flip-flop of its own clock and nothing
          else, and feeds spare_43_sdff1, u_regs_core.ack_reg, u_regs_core.count_lost[0][0] and 241 more

    release 1.4, entry with stages = 3 (the whole run below):
    PASS  crossings    9 of 9 items passed
    func  fab_rst_n  asynchronous  u_regs_core.u_fab_reset_sync.first   core_clk  reset/fab_rst_n
    func  fab_rst_n  asynchronous  u_regs_core.u_fab_reset_sync.second  core_clk  reset/fab_rst_n

The same file shows the core reset's asynchronous assertion (entry
``other/core_rst_n``). In release 1.3 it reached 23 registers and pins,
among them the output stage's read pointer, count and valid and the enable
of the output register's clock gate (``u_output_stage.u_output_gate.u_icg.ENA``),
whose 256 data flops have no reset. In release 1.4 it reaches 10: the two
reset synchronizers, the two registered resets and the registers that take
the ports' handshakes (``edge_valid``, ``beat_valid``, ``request_valid``,
``fill_event``, ``left_valid``), each cleared by the registered reset.

The review of the change
------------------------

A review of the patch (*Culcairn-EMBC design review*, rows V1 to V4) showed
one more fault of the same crossing, in release 1.3 too. With both resets
released together, the fabric half, held in its own reset, never sees the
core reset, and the acknowledge that the core half raises at the end of its
reset can reach it after its wait of 3 cycles. The first read then ended
OKAY with the previous read's data. A zero-delay simulation does not show
it, so ``tests/cases/regs/embc_regs_release_tb.sv`` holds the two register
halves alone with 1.25 ns on the acknowledge and the read data, the bound
of the constraints, and releases the core reset from 2.5 ns before to 7.5
ns after the fabric reset in 62.5 ps steps at eight fabric phases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fabric half's wait after its reset
     - Result (1,288 steps)
   * - 3 cycles (release 1.3, and release 1.4's first layout)
     - 120 reads of ``ID`` OKAY with 00010000 (``make regs-release-bad``)
   * - 4 or 5 cycles
     - no fault (trial)
   * - 6 cycles (release 1.4)
     - no fault: 372 OKAY, 916 ERROR, 120 of the OKAYs after the core's
       end-of-reset acknowledge (``make regs-release``)

The wait became 6, the read data's gate also takes ``~rst``, the core
reset sweep reads ``BASE_LO`` beside ``ID`` (a read of the constant ``ID``
alone passed a wrong mend), and the crossing reason of the synchronized
core reset was corrected.

Layouts
-------

The first layout of the patched RTL (before the review's mends) and the
released one, each made by ``make c14-views`` at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - Release 1.4
   * - Synthesis
     - 43,731 cells, 13,764 registers
     - 43,663 cells, 13,765 registers
   * - Worst setup in the flow's final report
     - +37.3 ps
     - +45.0 ps
   * - Sign-off setup (SS) and hold (FF), func
     - +49.8 ps and +7.6 ps (partial run)
     - +63.3 ps and +8.1 ps (whole run)
   * - Spare islands
     - 61, 854 cells, 1.18%
     - 50, 700 cells, 0.97%
   * - Cells beyond 20 um of every island
     - 748, the farthest 24.4 um
     - 1,395, the farthest 25.2 um
   * - Flat hold at FF, func (own check)
     - +0.4 ps, on the flow's parasitics
     - +2.5 ps, on sign-off's parasitics

The spare stage plans its islands into the routed layout's filler runs, so
their number and reach follow the layout. Both layouts leave the middle of
the spine (about x 240 to 270 um, y 80 to 140 um) without a filler run that
holds an island. The reach stays listed in ``signoff/pending``, as in
release 1.2 (1,957 cells beyond, the farthest 28.3 um).

Sign-off
--------

Bank 1.2's whole run, ``signoff run signoff/embc_bank_spares.toml -j 4``,
ended in SIGNOFF PASS (setup +69.7 ps, hold +8.6 ps), as in run r15. The
cluster's whole run, ``signoff run signoff/embc_cluster_14.toml -j 12
--record``, took 43 minutes:

::

    PASS  crossings    9 of 9 items passed, 121 s
    PASS  slack        42 of 42 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  bench        16 of 16 items passed, 963 s
    PASS  coverage     7 of 7 items passed, 1047 s
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 787 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS embc_cluster_14: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +63.3 ps (func, SS), hold +8.1 ps (func, FF), clock skew 31.9 ps,
port skew 15.0 ps, IR drop 1.87% (13.11 mV), 354.2 mW, 0 router and DRC
violations, 100% of lines and branches, mutants 29 of 30 and 18 of 20 in
control logic, 8 of 8 planted faults caught, 500 rows per 1,000 cycles
(498 bag-wise), 2,513 crossings.

The release run, ``signoff run signoff/embc_cluster_14.toml --release -j 8
--out build/signoff-release/embc_cluster_14``, took 58 minutes beside the
hand-off runs and the first 45 minutes of the clean rebuild, and ended in
SIGNOFF PASS
with every recorded figure equal:

::

    PASS  faults       8 of 8 items passed, 799 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embc_cluster_14: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks
----------

``make c14-checks CHECKS_THREADS=3`` took 17 minutes, beside the end of the
cluster's run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Rules (trunk layers, kept M7 tracks, padding), SLVT
     - pass; 0% SLVT
   * - Skew across the cluster, partition registers included
     - 75.0 ps (SS), 48.7 ps (FF), limit 100 ps
   * - Flat timing, func and shift, SS and FF
     - setup +63.3 ps (func, SS); hold +25.6 ps (func, SS), +2.5 ps
       (func, FF), +29.1 ps (shift, SS), +6.8 ps (shift, FF)
   * - Rail drop as the chip sees it
     - 2.30% VDD (13.11 + 3.01 mV), 2.22% VSS (13.10 + 2.44 mV), limit 3%
   * - Spare check
     - fails on reach (1,395 cells beyond 20 um, the farthest 25.2 um), the
       listed miss; count, ties, open outputs and names pass
   * - Scan shift, chain table
     - 96 of 96 chains shift; 96 chains of 89 to 445 flops
   * - Floorplan and scan targets, placed and final
     - pass
   * - Four-state, seeds 1 to 3
     - pass, no control output unknown after reset
   * - Register halves at the resets' release
     - pass, and its bad case fails as it should
   * - Bad inputs: an island removed, chain tables cut and overlong
     - each fails its check
