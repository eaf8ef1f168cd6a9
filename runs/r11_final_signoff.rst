r11: whole sign-off of the final layouts
========================================

Both levels were rebuilt from an empty build folder on the layouts that r10
routed, with the clock-trunk stage after detailed routing (e2595d6), and
then run whole through the sign-off command with ``--record``, bank first.
Every flow stage ran at 8 threads.

Clock-trunk stage
-----------------

The manufacturability rules allow clock-trunk wire below the trunk layers
only within 10 um of a leaf buffer's pin. On each level the router had left
one short jog of a trunk on the layer below:

::

    clock_eco: clknet_2_1__f__08089_ on M4 from (86.412 42.492) to (86.604 42.492)
    clock_eco: clknet_2_1__f__15269_ on M5 from (266.892 110.288) to (266.892 110.416)

The stage after detailed routing finds such pieces, gives the net route
guides on the trunk layers over the jog, removes its wire and routes it
again. Both levels ended with no jog left and no router violation, and the
rules report passes on both.

Cluster DRC: M7 strap ends
--------------------------

The bank's run ended in SIGNOFF PASS. The cluster's first run passed every
group but one:

::

    FAIL  drc          3 of 4 items passed, 1936 s
        fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (201.62, 4.69) in embc_cluster, (268.18, 211.05) in embc_cluster, (266.90, 211.05) in embc_cluster
        note: the deck ran on 207 of the die's 1034 windows; --seed draws others

The top's M7 straps are single wires exactly one cut wide, and the kit's via
from M7 to M8 puts no M7 around its cuts, so along a strap only the strap's
own length encloses a cut. The grid builder ended straps at the outer edge
of their last M8 crossing, which left 4 nm of M7 past the end cut. All such
ends lay on the top row of M8 straps (y = 211.07 um) or where a strap was
trimmed to its first crossing, so the three markers were the drawn windows'
share of 334 such ends.

A step after the grid now runs each strap end on to 12 nm past its last cut
(7ab51d1). The ends moved by 8 nm, into free space, and the routed design
and its timing were otherwise unchanged (the flow's final worst setup slack
was +12.99 ps before and after). A DRC run of other windows (``--only drc
--seed 2``, 207 windows) found no judged marker on the changed layout
before the whole run.

Results
-------

The whole runs (``signoff run ... -j 14 --record`` for the bank and the
first cluster run, ``-j 12`` for the second) and the release runs
(``--release``, each in a folder of its own) ended as follows. The release
runs hold every figure to the record in ``runs/signoff.csv`` and found them
equal. The lines of each run are in ``r11_signoff_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup at SS / hold at FF
     - IR drop
   * - ``embc_bank``, ``--record``
     - e2595d6
     - SIGNOFF PASS, 28 passed
     - +69.7 ps / +9.0 ps
     - 0.43% (VDD)
   * - ``embc_cluster``, ``--record``
     - 8253d80 (flow of e2595d6)
     - SIGNOFF FAIL on drc (V7.M7.EN.1)
     - +24.2 ps / +6.8 ps
     - 1.87%
   * - ``embc_cluster``, ``--record``
     - 7ab51d1
     - SIGNOFF PASS, 29 passed
     - +24.2 ps / +6.8 ps
     - 1.87% VDD, 1.87% VSS
   * - ``embc_bank``, ``--release``
     - e2595d6
     - SIGNOFF PASS, 29 passed (record 17 of 17)
     - +69.7 ps / +9.0 ps
     - 0.43%
   * - ``embc_cluster``, ``--release``
     - 7ab51d1
     - SIGNOFF PASS, 30 passed (record 18 of 18)
     - +24.2 ps / +6.8 ps
     - 1.87%

Both levels measure 500 rows per 1,000 cycles on the equal-work stream with
no sum-engine cycle lost, and 498 bag-wise. Coverage is 100% of lines and
branches at both levels. Mutants: 28 of 30 and 17 of 20 (control) at the
bank, 29 of 30 and 18 of 20 at the cluster. The cluster draws 354.4 mW at TT
on the workload run, 344.0 mW of it in the partitions and memories.

Own checks on the same layouts
------------------------------

The project's own checks read the sign-off runs' netlists and parasitics.
The skew and flat timing checks first stopped in their count of
unannotated drivers: the timer returns NULL for the net of a pin on no net,
and the final top netlist has three such pins (unused outputs of adder
cells). The count now takes them as unloaded and names them (a5120ed). After
that every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +24.2 / +176.0 / +974.0 / +1,424.5 ps; hold +24.1 / +3.7 / +21.3 / +5.6 ps
   * - cluster-wide skew, partition registers included
     - 75.8 ps at SS, 40.3 ps at FF (limit 100)
   * - rail drop as the chip sees it
     - VDD 13.11 + 3.01 mV = 2.30%, VSS 13.10 + 2.44 mV = 2.22% (limit 3%)
   * - manufacturability rules
     - pass at both levels; no shape on any of the 1,829 kept tracks
   * - SLVT share
     - 0% at both levels
   * - scan shift
     - 16 bank chains and 96 cluster chains; the cut chain fails
   * - four-state reset simulation
     - pass, seeds 1 to 3
   * - floorplan and scan targets
     - pass at both levels
   * - hand-off views (``make handoff-views``)
     - pass; largest model gap 1.55 ps (limit 5 ps); kept tracks open in the
       abstract 1,829 of 1,829

The thinnest hold slacks are at the top: the scan inputs of
``u_combine.upper_data`` (+3.7 ps) and ``u_miss_queue.hold_key`` (+4.8 ps)
and the partial-sum registers ``u_drain_control.part_data`` (+5.7 ps),
all in the functional mode at FF.

Clean rebuild
-------------

``make signoff SIGNOFF_CORES=12 THREADS=8`` in a fresh clone of a5120ed,
with an empty build folder, ran for 86 minutes and ended with every step
passing:

.. list-table::
   :header-rows: 1

   * - step
     - working tree
     - fresh clone
   * - ``embc_bank`` whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, record 17 of 17 equal
   * - ``embc_cluster`` whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, record 18 of 18 equal
   * - flat timing, worst setup / hold
     - +24.2 / +3.7 ps
     - +24.2 / +3.7 ps
   * - skew at SS / FF
     - 75.8 / 40.3 ps
     - 75.8 / 40.3 ps
   * - rail drop VDD / VSS
     - 2.30% / 2.22%
     - 2.30% / 2.22%
   * - rules, SLVT, four-state, scan shift, floorplan targets
     - pass
     - pass
   * - hand-off views
     - 33 files, no miss
     - 33 files, no miss

The final DEFs and netlists of both levels are byte for byte equal to the
working tree's, and so are the abstract, the timing models, the written
constraints and the pin and chain tables. The GDS files differ only in the
time stamps of their library and structure records, and the SPEF files in
their date line. ``make handoff`` run after it wrote every view again.

The landing checks (``.ci/run``) in a fresh clone of 6951827 with an empty
HOME passed all nine in 934 s, the cluster's function checks being the
longest at 931 s, with the clean rebuild's own checks running beside them.

The protocol models (``make model``, rumur 2025.02.02) were run on the
same commit: the 4 passing runs found no error, and each of the 12 runs
with one fix removed stopped on its own counterexample.

Not run here: the DRC deck on the windows that neither draw reached.

Note added with release 1.1: the four-state runs above took their seed in
the simulator alone, and the testbench took its clock phase from a seed of
its own, which was 1 in all three. Since run r13 the script gives the seed
to both, and seeds 1 to 3 pass on release 1.0's RTL.
