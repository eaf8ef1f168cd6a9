r21: release 1.4 laid out again with island sites kept free
===========================================================

Release 1.4's first layout (run r19) left 1,395 of the top's standard cells
beyond 20 um of every spare island's centre, the farthest 25.2 um. The
spare stage places islands into free sites of the routed layout, and the
middle of the spine had none. Commit 5332330 keeps sites for islands free
from the power grid to the fill step (``flow/embc_cluster_14/reserve_islands.tcl``
and ``release_islands.tcl``; *Culcairn-EMBC specification*, section
"Release 1.4: a new layout with three faults mended"). The RTL, synthesis,
constraints, bank and every other flow setting are those of run r19.

Layouts
-------

Each layout was made by ``make c14-final THREADS=8`` from the floorplan on
(about 2.8 minutes), and judged by the flow's final report and the spare
check before any sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - First layout (run r19)
     - First plan: spine and channel's arms, pin edges kept off by 2 um
     - Released plan: spine alone, pin edges kept off by 4 um
   * - Island sites kept free
     - none
     - 58
     - 41
   * - Top standard cells before the islands
     - 72,122
     - 68,872
     - 73,356
   * - Hold buffers at global route
     - 6,137
     - 4,052 (rows packed where 1,040 fixes wanted cells)
     - 6,082
   * - Flow's final report: worst setup, hold misses at FF
     - +45.0 ps, 0
     - +12.7 ps, 7 (worst -23.5 ps)
     - +61.0 ps, 0
   * - Spare islands, cells, share
     - 50, 700, 0.97%
     - 49, 686, 1.00%
     - 43, 602, 0.82%
   * - Cells beyond 20 um of every island
     - 1,395, the farthest 25.2 um
     - 459, the farthest 28.1 um (x 200 to 220, y 0 to 20 um)
     - none, the farthest 19.9 um

The first plan was made with the islands' planner at its own settings and
6 um boxes. Its centres could fall off the rows (beside the sketch memories
or above the channel), and the site search failed there; with 2 um boxes
every centre lies on rows. Its sites beside the west partition's pin edge
lay 2 um from the edge, inside the strip that the spare stage's 6 um box
keeps off, so the spare stage could not use them and the south-west corner
of the spine stayed out of reach. The first plan also ended with the 7 hold
misses above, on partition outputs into the drain control's registers in
the west arm of the channel, where the hold repair found the rows packed.
The released plan changes two things at once: it keeps the pin edges off
by 4 um, with each site inside the 6 um box round its planned centre, and
it keeps sites in the spine alone, since the channel's arms keep free room
of their own (their density limit during placement). Whether the sites in
the arms caused the hold misses was not isolated: only these two layouts
were made.

Sign-off
--------

Bank 1.2's whole run of run r19 (SIGNOFF PASS, setup +69.7 ps, hold
+8.6 ps) was not run again; the bank is unchanged, and the cluster's run
reads it. The cluster's whole run, ``signoff run
signoff/embc_cluster_14.toml -j 12 --record``, took 40 minutes:

::

    PASS  crossings    9 of 9 items passed, 109 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  bench        16 of 16 items passed, 854 s
    PASS  coverage     7 of 7 items passed, 947 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1680 s
    PASS  faults       8 of 8 items passed, 731 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS embc_cluster_14: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +75.9 ps (func, SS), hold +6.6 ps (func, FF), clock skew 31.2 ps,
port skew 12.3 ps (core clock, SS), IR drop 1.87% (13.11 mV) on each rail,
354.2 mW, 0 router and DRC violations, 100% of lines and branches, mutants
29 of 30 and 18 of 20 in control logic, 8 of 8 planted faults caught, 500
rows per 1,000 cycles (498 bag-wise), 2,513 crossings.

The release run, ``signoff run signoff/embc_cluster_14.toml --release -j 8
--out build/signoff-release/embc_cluster_14``, took 54 minutes beside the
own checks, the hand-off and the first build steps of the clean rebuild
below, and ended in SIGNOFF PASS with every recorded figure equal:

::

    PASS  faults       8 of 8 items passed, 778 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embc_cluster_14: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks
----------

``make c14-checks CHECKS_THREADS=3`` took 16 minutes, beside the end of the
whole run and the start of the release run, and passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Rules (trunk layers, kept M7 tracks, padding), SLVT
     - pass; 0% SLVT
   * - Skew across the cluster, partition registers included
     - 77.5 ps (SS), 44.1 ps (FF), limit 100 ps
   * - Flat timing, func and shift, SS and FF
     - setup +69.7 ps (func, SS); hold +25.6 ps (func, SS), +6.6 ps
       (func, FF), +41.1 ps (shift, SS), +9.7 ps (shift, FF)
   * - Rail drop as the chip sees it
     - 2.30% VDD (13.11 + 3.01 mV), 2.22% VSS (13.10 + 2.44 mV), limit 3%
   * - Spare check
     - pass: 43 islands, 602 cells (0.82%), every cell within 20 um, the
       farthest 19.887 um; every spare tied and open
   * - Scan shift, chain table
     - 96 of 96 chains shift; 96 chains of 89 to 445 flops; 86 spare flops
       off the chains, tied
   * - Floorplan and scan targets, placed and final
     - pass
   * - Four-state, seeds 1 to 3
     - pass
   * - Register halves at the resets' release
     - pass, and its bad case fails as it should
   * - Bad inputs: an island removed, chain tables cut and overlong
     - each fails its check; the island removed now fails on the reach too
       (2,184 cells beyond, the farthest 32.5 um), which the case requires
       since commit a17c26c

Hand-off
--------

``make handoff-views HANDOFF_THREADS=3``, after the whole run, wrote 39
files. Pins, pin order, shapes and outline are equal to release 1.3's (846
pins), the abstract is byte-equal to release 1.2's, and the scan chain and
pin tables are equal to run r19's. The spare tables changed with the new
islands and were committed (``make handoff-record``); the second call found
all 7 committed tables equal. The one miss is the timing model check in the
shift mode: the models ask for up to 5.88 ps more setup at 20 AHB inputs at
SS (3.81 ps at TT, 2.78 ps at FF), against the check's 5 ps; every other
port is within 1.30 ps (``runs/handoff_1.4_timing_model.txt``).

The cause was probed on this layout's routed database outside the flow,
with the shift SS model's constraints as the hand-off wrote them. Written
as shipped, the model's setup at ``ahb_haddr[2]`` is 429.76 ps; written
from the same constraints without ``set_case_analysis 1`` on ``scan_en``,
424.01 ps; the routed design's is 423.88 ps with or without that case. On
run r19's layout the same probe gave 348.77, 342.83 and 342.80 ps at
``ahb_hsel``, and removing the case of ``test_mode`` alone, or the derates,
left the gap. The model writer thus adds the gap under the ``scan_en``
case, and the shipped models are the more pessimistic. The miss stays
listed in ``signoff/pending``.

Clean rebuild
-------------

A fresh clone of commit 6b582a7 went into an empty build folder, and
``make c14-views THREADS=4`` built bank 1.0, bank 1.2 and cluster 1.4 to
their views in 313 seconds, beside the release run. The clone was then
brought to commit c7b95f2 (comments of ``reserve_islands.tcl`` only) and
``make signoff THREADS=8 SIGNOFF_CORES=12`` ran in it, with the floorplan
stage run again on the changed script and every later stage kept on equal
content:

::

    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS embc_cluster_14: 31 passed; not applicable: frozen, antenna, rebuilt
    c14-checks: PASS, release 1.4's own checks
    signoff: every step ended without a failure; each level's verdict is in its run above

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - bank 1.0, bank 1.2 and cluster 1.4 to their views (``make c14-views``, 4 threads)
     - 313
   * - in ``make signoff``: the levels brought up to date
     - 74
   * - whole run of bank 1.2 at 8 jobs, beside the cluster's build
     - 914
   * - whole run of cluster 1.4 at 12 jobs
     - 2,943
   * - own checks of release 1.4
     - 982
   * - ``make signoff`` in all
     - 4,876 (81 minutes)

The final DEFs of bank 1.2 (``fcf16a62ffc2``) and cluster 1.4
(``c29af9ff006a``) and the cluster's final netlist (``4e771ff9df3c``) are
byte-equal to the working tree's, and so are the recorded figures that the
clone's run wrote. Unlike run r20, the build was split into the two calls
above, so its time is their sum, about 86 minutes.
