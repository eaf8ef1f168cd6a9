r17: WINDOW_DONE in metal alone on release 1.2's spares, and its sign-off
=========================================================================

Release 1.3 adds the window-done interrupt (*Culcairn-EMBC interface*,
section "Window-done interrupt (release 1.3)") with 13 of release 1.2's
spare cells, in M1 to M5 and V1 to V4 alone. ``make metal-final`` made it
on release 1.2's final cluster DEF, which ``make`` rebuilt in this session
byte-equal to run r16's (SHA-256 ``d42b300d79c1...``, committed in
``metal/release-1.2_embc_cluster.sha256``; ``make metal-start-changed``
shows the check failing on a DEF with one cell moved by a site). The whole
run of ``signoff/embc_cluster_metal.toml`` with ``--record`` ended in
SIGNOFF PASS on the layout of commit 3bd7fc4 (the stage's later commits
change only a log line and the pictures, and the stage rebuilds the same
files), after the whole run of bank 1.2 (``signoff/embc_bank_spares.toml``,
SIGNOFF PASS, 28 minutes at 6 jobs) that its check of levels reads.

The spares
----------

``flow/embc_cluster_metal/change.tcl`` checks each start net that the
change reads against its driver and load count, then takes, for each of the
13 functions, the unused spare of its kind nearest the start cells it joins
(from the spare table of release 1.2). Islands 43 (eight cells), 39 (three),
45 (two, one of them the configuration flop) and 46 (one) were used; 754
spares stay tied. The new flops sit 3.2 to 13.5 um from their aim, the
gates 1.8 to 14.7 um. The flops joined the free-running leaf
``clknet_leaf_167_core_clk`` and the configuration registers' leaf
``clknet_leaf_7__15216_``, each with the scan enable of the nearest flop
on its leaf, and went into the chain of 441 flops at the link ``_00465_``
between ``halve_period_reg[21]`` and ``halve_period_reg[20]`` (444 with
them). The list is committed as ``metal/used_spares.txt``; the
specification's section on release 1.3 gives each function.

The route
---------

The first try routed the changed nets in the full design with the other
nets made special. Nets that only gained a pin kept their wiring where it
lay on M2 to M5, but six of them (``_15808_``, ``net21399``, ``_16320_``,
``net20779``, ``_16335_`` and ``halve_done_enable_n``), which have wire on
M6 or M7 in release 1.2, were routed again almost whole, because the
global route's guides stopped at M5. With guides to M7 the router kept
them but drew a new V5 via and M6 wire on ``_16335_`` and moved a jog of
``clknet_leaf_167_core_clk``.

So every net that gains pins now gets only a branch: in the scratch design
its old wiring becomes fixed shapes of the net itself, its old pins are
taken off, and a pin of the net on the nearest old segment (M2 to M5,
without its end extensions) anchors the branch. A pin square at a segment's
end gave a branch ending inside the old wire's extension, which the wiring
check reads as an open (``net15208``), and a pin on the whole segment gave
branch wire lying along the old wire; the splice now cuts such stretches
back to the old segment's end (17 wires). Nets that lose a pin (four tie
nets, ``_16360_``, ``_00465_`` and ``irq_halve_done``) and the 13 new nets
are routed whole; each start net among them has nothing above M5 in
release 1.2, which the stage checks before it takes a net.

The route of 37 nets took 4.4 s; the spliced design had no wiring fault
(``check_wiring``) and no violation of the router's rules, and every
other net's wiring is release 1.2's text. New wire, all nets together:

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
   * - New wire (um)
     - 0
     - 7.9
     - 12.4
     - 228.9
     - 334.5

Each net's wire by layer is in ``build/embc_cluster_metal/change/changed_nets.csv``.

Sign-off
--------

::

    PASS  frozen       13 of 13 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 857 s
    PASS  routing      6 of 6 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 2181 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 666 s
    SIGNOFF PASS embc_cluster_metal: 31 passed; not applicable: antenna, rebuilt, record

Frozen passed on ports, pins, pin order, outline, ``base_layers`` (0
changes) and each of V5, M6, V6, M7, V7, M8, V8 and M9. The five planted
faults each turned the bench from pass to fail. The run took 56 minutes at
10 jobs.

Release 1.2's figures that moved (run r15 against this run, both from
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, worst (ps)
     - +24.15
     - +24.19
   * - Hold slack, worst (ps)
     - +6.81
     - +6.77
   * - Wire length (um)
     - 561,189
     - 561,707
   * - Power (mW)
     - 354.428
     - 354.431
   * - Timed endpoints
     - 58,723
     - 58,735
   * - Excepted endpoints
     - 1,656
     - 1,664
   * - Resynthesized cells (equivalence reference)
     - 43,726
     - 43,769

Cell area, die and core area, the period and the bench figures did not
move. Static drop stayed 1.87% on VDD and on VSS.

The release run (``signoff run --release``, its own ``--out``) ended in
SIGNOFF PASS with 32 checks passed, the record among them: every figure
equal to the rows that the whole run wrote.

Own checks
----------

``make metal-checks`` took 34.5 minutes at 4 threads and failed only on
the top's spare reach, the listed miss of release 1.2
(``signoff/pending``):

::

    spares embc_cluster: FAIL (reach: 1957 cells beyond 20 um); 59 islands, 826 cells added (1.14%), farthest cell 28.319 um, 13 used
    metal-checks: FAIL: checks-spares-metal

Every other check passed: trunks, kept tracks and padding; flat timing
setup +24.2 ps and hold +25.6 ps (func, SS), hold +3.7 ps (func, FF, at
``u_combine.upper_data[260]/SI``, away from the change), hold +5.6 ps
(shift, FF); skew 75.9 ps (SS) and 40.4 ps (FF); rail drop as the chip
sees it 2.30% VDD and 2.22% VSS; SLVT share 0%; all 96 chains shift, chain
6 now 444 flops; four-state runs of seeds 1 to 3; the floorplan and scan
targets; the used list; the spare check with a used spare left off the
list, and the start check with a moved cell, each failing as they must.

The flops on the two clock leaves that gained a branch, worst hold at FF
from the flow's final parasitics (every flop in
``build/metal-paths/touched_leaves_hold.csv``):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Flops
     - Hold on D, func (ps)
     - Hold on SI, shift (ps)
   * - ``clknet_leaf_167_core_clk``
     - 24 to 26
     - +36.2 to +35.5
     - +18.7 to +18.0
   * - ``clknet_leaf_7__15216_``
     - 7 to 8
     - +55.1 to +54.3
     - +24.6 to +23.5

On the sign-off parasitics the worst were +34.2 and +16.7 ps, and +54.0
and +23.1 ps. The new endpoints, setup at SS and hold at FF in ps: the
three flops' D pins, tied in release 1.2, have +762.3 / +71.3, +604.1 /
+51.9 and +637.9 / +124.0; ``ack_rdata_reg[2]`` moved from +389.6 / +95.9
to +302.0 / +106.1, and ``irq_level_reg`` from +590.8 / +81.7 to +578.2 /
+82.3.

Hand-off
--------

``make handoff`` wrote release 1.3's views with no miss. The abstract of
release 1.3 equals release 1.2's but for the order of its pins (VDD and
VSS are listed first); every pin shape is the same
(``runs/handoff_1.3_compare.txt``). The timing model's largest gap is
1.55 ps, at ``sum_data[212]`` (``runs/handoff_1.3_timing_model.txt``). The
16 committed tables of releases 1.0 to 1.3 are byte-equal to the ones
written. The manifest missed the sign-off parasitics and run records of
releases 1.0 to 1.2, because this build folder holds none of their whole
runs, so the target failed on those 8 misses.

Not run and open
----------------

The clean rebuild (``make signoff`` from a fresh clone of 32210d1 into an
empty build folder, then ``make handoff``) is run r18. The landing checks
(``.ci/run``) were not run on release 1.3's commits. The flow's own flat
timing check cannot time flops behind a clock gate in the shift mode,
because holding ``scan_en`` at 1 on the port takes away the gate's clock
arc; the sign-off run's shift mode times them, and ``metal-paths`` holds the
flops' scan enables instead, but ``checks-flat-timing``'s shift figures of
every release cover the free-running flops only.
