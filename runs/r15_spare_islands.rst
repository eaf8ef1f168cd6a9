r15: spare-cell islands on release 1.1's bank and cluster, and their sign-off
=============================================================================

Release 1.2 adds islands of spare cells to both levels (*Culcairn-EMBC
specification*, section "Spare cells (release 1.2)"). They were made by
``make spares-bank`` and ``make spares-cluster`` on release 1.1's routed
bank and cluster, which ``make`` rebuilt in this session with the committed
final DEF checksums (``ad5fa58e...`` for the bank, ``d52a75d0...`` for the
cluster), and signed off by whole runs of ``signoff/embc_bank_spares.toml``
and ``signoff/embc_cluster_spares.toml`` with ``--record``, on the layouts of
commit ef03a50 (the stage files have not changed since). Both ended in
SIGNOFF PASS, and so did both release runs.

Placement of the islands at the top
-----------------------------------

The bank took its islands at the first attempt. At the top three placements
were made on the same start, each judged by the spare check and the route:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Placement
     - Result
     - Cause and next step
   * - Each cell in a whole run of filler cells, 6 um boxes
     - The plan stopped: no box with room lay within 20 um of a cell at
       (263.3, 72.8) um. 1,076 cells of the top's 72,668 lie beyond 20 um of
       every 6 um box with room (from the plan's layout summary).
     - The spine's rows beside the east partitions' pins are full. Any free
       site was allowed next, and boxes of up to 10 um where 6 um had none.
   * - Any free site, boxes of up to 10 um, islands past the reach for the
       rest
     - 70 islands, 980 cells; 1,561 cells beyond 20 um, the farthest
       28.3 um. The first detailed route ended with an M6 short between
       ``net16491`` and ``net17574``, two of release 1.1's nets, at
       (266.3, 100.5) um; the second run of the same route ended clean. A
       variant that planned past the reach in every round put seven islands
       at the mouth of the channel beside the east partitions, and its route
       still had 15 violations there after twelve minutes; it was stopped.
     - The router reaches the partitions' pins through the rows in front of
       them. Islands were kept off a strip along each partition's pin edge
       next.
   * - The same, kept off a 4 um strip along the partitions' pin edges
     - 84 islands in a first plan, then 62 once a new island kept 4 um from
       the others; 3,096 cells beyond 20 um; route clean.
     - The strip took the free sites nearest the packed rows. It was
       narrowed to 2 um.
   * - The same, kept off a 2 um strip
     - 59 islands, 826 cells (1.14%); 1,957 cells beyond 20 um, the
       farthest 28.3 um; route clean (0 violations, no round of rerouting).
     - Taken as release 1.2.

The cells beyond 20 um lie in the spine's full rows (the spare check's
counts by 20 um square from the second placement: 643 at x 200 to 220 um,
y 0 to 20 um, the south-west corner between the south edge, the west
partition and the sketch memories; 538 at x 240 to 280 um, y 60 to 80 um;
362 at x 240 to 280 um, y 120 to 140 um). These rows hold the hold buffers
of the partitions' inputs and the test and reset logic, and no 10 um box
there has room for an island. The miss stands in ``signoff/pending``.

The plan of release 1.2 also put six islands (1, 2, 4, 5, 6 and 7) into one
stretch of the sketch channel at x 230.9 to 231.3 um, y 5 to 20 um, two of
them 0.16 um apart, because that stretch is the free space nearest the
south-west corner's cells and the plan's coverage count by 2 um bins let it
take one place twice. At least three of them give no reach that the others
do not. A rule against a centre within 4 um of one planned in the same round
would remove them; it changes the layout, so it is left for a later
release.

Sign-off's LVS failure and its fix
----------------------------------

The first whole run of the top failed LVS::

    FAIL  lvs          1 of 3 items passed, 450 s
            fail gds/cells: 24354 cells differ between the GDS and the database: FILLER_101_4604 (DECAPx10_ASAP7_75t_L) is not at its place in the GDS, ...

The top's final stage sets the LEF list on the command line to read bank
1.2's abstract, which replaced the LVT cells' LEF that the platform appends
to that list. The GDS merge then placed every flipped LVT cell without its
size, off its site. Commit ef03a50 names that LEF; the merge was redone
with the final DEF unchanged, and the second whole run passed LVS (7 of 7).

Islands
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - ``embc_bank``
     - ``embc_cluster`` (top)
   * - Islands (channel, open rows, past the reach)
     - 34 (6, 28, 0)
     - 59 (4, 51, 4)
   * - Cells added (spares, tie-low)
     - 476 (442, 34)
     - 826 (767, 59)
   * - Share of the level's standard cells
     - 1.61% of 29,632
     - 1.14% of 72,668
   * - Islands with a box wider than 6.5 um
     - 0 (largest 3.2 x 4.1 um)
     - 8 (largest 9.8 x 4.1 um)
   * - Farthest cell from an island's centre; cells beyond 20 um
     - 19.8 um; 0
     - 28.3 um; 1,957 of 73,494
   * - Filler cells that gave way (decap among them, their area)
     - 493 (424, 100.8 um\ :sup:`2`)
     - 1,033 (785, 152.0 um\ :sup:`2`)
   * - Filler cells put back in the sites left over
     - 752
     - 1,079
   * - Decap cells in the final layout, release 1.0, 1.1 and 1.2
     - 31,273, 31,273, 31,088
     - 19,780, 19,762, 19,256
   * - Decap cell area, release 1.0, 1.1 and 1.2
     - 6,678.1, 6,678.1, 6,607.6 um\ :sup:`2` (-70.5, -1.1%)
     - 3,435.7, 3,433.4, 3,315.5 um\ :sup:`2` (-120.2 against 1.0 with
       1.1's 18 cells, -3.5%)
   * - Tie nets routed; router violations at the end
     - 34; 0
     - 59; 0
   * - Nets rerouted, as sign-off's frozen check counts them
     - 104
     - 296
   * - Clock trunks below their layers after the route
     - 0
     - 0

The decap counts are of ``DECAP*`` cells in each final DEF, and their area
is the cells' LEF area. The stage logs::

    spares: 34 islands, 476 cells (442 spares, 34 tie-low), 1.61% of the 29632 standard cells before them
    spares_route: 0 nets in violations after routing
    spares: 59 islands, 826 cells (767 spares, 59 tie-low), 1.14% of the 72668 standard cells before them
    spares_route: 0 nets in violations after routing
    clock_eco: 0 clock trunks with wire below M6 that the rule does not allow

Sign-off
--------

``signoff run signoff/embc_bank_spares.toml -j 6 --record``::

    PASS  frozen       5 of 5 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1390 s
    SIGNOFF PASS embc_bank_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/embc_cluster_spares.toml -j 12 --record``::

    PASS  frozen       5 of 5 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1726 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS embc_cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read exactly 476 and 826 cells added, none moved, removed or
resized. The release runs (``--release``, each with its own ``--out``)
ended in SIGNOFF PASS at both levels, 30 checks at the bank with 17 of 17
recorded figures equal, and 31 at the top with 18 of 18 equal::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS embc_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embc_cluster_spares: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1's figures against 1.2's, from whole sign-off runs (the bank's
release 1.0 run r11, the top's run r13, and this run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.2
     - Change
   * - Bank setup slack, func, SS
     - +69.696 ps
     - +69.696 ps
     - 0
   * - Bank hold slack, func, FF
     - +8.980 ps
     - +8.612 ps
     - -0.368 ps
   * - Bank clock skew (sign-off's), SS
     - 25.595 ps
     - 25.595 ps
     - 0
   * - Bank static IR drop
     - 0.430%
     - 0.430%
     - 0
   * - Bank power at TT
     - 82.513 mW
     - 82.513 mW
     - +0.0004 mW
   * - Top setup slack, func, SS
     - +24.211 ps
     - +24.152 ps
     - -0.059 ps
   * - Top setup slack, shift, SS
     - +936.2 ps
     - +936.5 ps
     - +0.3 ps
   * - Top hold slack, func and shift, FF
     - +6.808 ps
     - +6.806 ps
     - -0.002 ps
   * - Top clock skew (sign-off's), SS
     - 35.802 ps
     - 35.911 ps
     - +0.109 ps
   * - Top static IR drop, VDD
     - 1.873%
     - 1.873%
     - 0
   * - Top power at TT
     - 354.426 mW
     - 354.428 mW
     - +0.002 mW
   * - Flat timing, worst setup, func SS
     - +24.2 ps
     - +24.2 ps
     - 0
   * - Flat timing, worst hold, func FF / shift FF
     - +3.9 / +5.7 ps
     - +4.0 / +5.7 ps
     - +0.1 / 0 ps
   * - Cluster-wide skew, SS / FF
     - 75.8 / 40.3 ps
     - 75.9 / 40.3 ps
     - +0.1 / 0 ps
   * - Rail drop as the chip sees it, VDD / VSS
     - 2.30% / 2.22%
     - 2.30% / 2.22%
     - 0

No path failed after the spares went in, so no repair was made. The bank's
hold slack moved by the tie wires' rerouted neighbours; the top's by the
bank's new views and its own rerouted nets.

Own checks of release 1.2
-------------------------

``make spares-checks``, its parts run one by one on these layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``checks-1.2``
     - PASS: rules at both levels (1,829 of 1,829 kept tracks clear, no
       padding violation, no trunk wire off its layers), SLVT 0% of 30,108
       and 73,494 cells, skew 75.9 ps SS and 40.3 ps FF, flat timing func
       SS +24.2 / +25.6 ps, func FF +176.0 / +4.0 ps, shift SS +974.3 /
       +21.2 ps, shift FF +1,424.7 / +5.7 ps (setup / hold), rail 2.30% VDD
       and 2.22% VSS of 0.7 V.
   * - ``checks-spares``
     - bank PASS (34 islands, 476 cells, 1.61%, farthest 19.831 um); top
       FAIL on reach (1,957 cells beyond 20 um, the farthest 28.319 um,
       ``hold25873`` at (202.959, 0.405) um), count, ties, outputs and names
       pass.
   * - ``scanshift-spares``
     - PASS: 16 bank chains and 96 cluster chains shift, 68 spare flops in
       the bank netlist and 118 at the top accepted as tied and open.
   * - ``test-floorplan-spares``
     - PASS at both levels: 7,118 of 7,186 scan flops on the bank's 16
       chains and 13,756 of 13,874 on the top's 32, the rest tied spares.
   * - ``fourstate-eco``
     - Release 1.1's RTL, unchanged; as in run r13.
   * - ``spares-start-changed``
     - PASS: a start DEF with one cell moved a site fails at each level.
   * - ``checks-spares-fail-cases``
     - PASS: the bank without its island 23 fails reach (782 cells beyond
       20 um, the farthest 27.082 um); a missing DEF exits 2.
   * - ``spares-scan-fail-cases``
     - PASS: a spare flop with its clock on a leaf net fails the floorplan
       check, the chain table and the scan shift.

The hand-off views of release 1.2 (``make handoff-views``) were all
written, and their checks pass: the top's abstract is byte-equal to release
1.1's and keeps the kept tracks open, the top's timing models keep within
1.56 ps of the routed design, the rules excerpt of both levels passes, and
the spare tables list 34 and 59 islands with their candidate clock leaves
(``runs/handoff_1.2_*.txt``, ``doc/generated/*_1.2_*.csv``). In this
working tree the manifest lists three misses, the GDS of release 1.0's two
levels and of release 1.1's cluster: the rebuild at the start of this
session streamed them again with new time stamps after the sign-off runs
of runs r11 and r13 had read them. Only their date records differ.

Not run or not checked
----------------------

* A metal-only change that uses the spares.
* A dynamic supply analysis of the decap that gave way.
* The four-state simulation on release 1.2 itself; its RTL is release
  1.1's, whose run stands.
