r13: ECO 1 on release 1.0's routed cluster, and its sign-off
============================================================

ECO 1 adds ``HALVE_DONE`` and its enable to the core register block
(*Culcairn-EMBC specification*, section "ECO 1: halving-done interrupt
(release 1.1)"). It was made by ``make eco-final`` on release 1.0's routed
cluster, rebuilt by ``make`` with release 1.0's final DEF checksum, and
signed off by a whole run of ``signoff/embc_cluster_eco.toml`` with
``--record`` on the layout of commit 955cd33 (the ECO's stage files have not
changed since). The run ended in SIGNOFF PASS.

Gate-level change
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Cells added
     - 14: 3 SDFHx1, 2 INVx1, 2 NOR2x1, 2 AND2x2, 1 AND3x1, 1 OAI22x1,
       1 AOI22x1, 1 AO21x1, 1 OA221x2, all RVT
   * - Pins of release 1.0's cells moved to new nets
     - 3 (``load_slew22742/A``, ``_46954_/B``,
       ``ack_rdata_reg[13]/SI``)
   * - Filler cells that gave way
     - 18, all decap cells of 4 to 22 sites
   * - Filler cells added in the 7 sites left over
     - 6 (``FILLER_ECO_*``)
   * - Start cells moved, resized or removed
     - 0
   * - Nets routed again by the script
     - 30 (16 new, 14 of release 1.0 whose pins changed)
   * - Nets rerouted, as sign-off's frozen check counts them
     - 43
   * - Router violations after the incremental route
     - 28 in the first pass, 0 after the second
   * - Clock trunks below M6 after the route
     - 0

``make eco-final`` took 49 s at 8 threads from release 1.0's routed
cluster to the merged GDS. The stage log::

    eco-start: PASS build/embc_cluster/final/embc_cluster.def is release 1.0's final cluster DEF
    eco_change: 14 cells placed, 18 filler cells removed, 7 sites left to fill
    [INFO DRT-0199]   Number of violations = 0.
    clock_eco: 0 clock trunks with wire below M6 that the rule does not allow
    eco_fill: 6 filler cells added

Sign-off
--------

``signoff run signoff/embc_cluster_eco.toml -j 12 --record``, 26 minutes::

    PASS  frozen       5 of 5 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  bench        16 of 16 items passed, 807 s
    PASS  coverage     7 of 7 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1570 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS embc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 14 cells added (at most 28), 0 moved and 0 removed (at most
0 each). The command counts no filler among the removed or added cells, so
the fillers that gave way need no bound of their own. The equivalence check
compares the routed netlist with the patched RTL resynthesized by release
1.0's script (43,726 cells).

Release 1.0's figures against 1.1's, both from whole sign-off runs (r11 and
this run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (r11)
     - 1.1
     - Change
   * - Setup slack, func, SS
     - +24.206 ps
     - +24.211 ps
     - +0.005 ps
   * - Setup slack, func, FF
     - +175.954 ps
     - +175.954 ps
     - 0
   * - Setup slack, shift, SS
     - +937.7 ps
     - +936.2 ps
     - -1.5 ps
   * - Hold slack, func and shift, FF
     - +6.792 ps
     - +6.808 ps
     - +0.016 ps
   * - Hold slack, func and shift, SS
     - +32.874 ps
     - +33.088 ps
     - +0.214 ps
   * - Clock skew (sign-off's), SS
     - 35.789 ps
     - 35.802 ps
     - +0.013 ps
   * - Core clock latency, SS
     - 392.73 ps
     - 392.75 ps
     - +0.02 ps
   * - Static IR drop, VDD
     - 1.873%
     - 1.873%
     - 0
   * - Power at TT
     - 354.425 mW
     - 354.426 mW
     - +0.001 mW
   * - Placed cells (fillers apart)
     - 72,654
     - 72,668
     - +14
   * - Cell area
     - 10,584.8 um2
     - 10,587.0 um2
     - +2.2 um2
   * - Wire length
     - 560,069 um
     - 560,478 um
     - +409 um
   * - Timed endpoints
     - 58,711
     - 58,723
     - +12
   * - DRC (judged markers), LVS
     - 0, clean
     - 0, clean
     -
   * - Bench, coverage, mutants
     - 500 rows a kcycle, 100% (1,472 lines, 625 branches), 29 of 30
     - 500, 100% (1,484, 630), 29 of 30
     - the same survivors

No path failed after the change, so no repair was made. The worst paths
of both releases are the same ones, away from the new cells.

``make eco-paths`` times the endpoints that the ECO touched, flat across
both levels in the functional mode, with each release's own netlist and
sign-off parasitics (slack in ps, setup / hold):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (``u_regs_core.``)
     - 1.0, SS
     - 1.1, SS
     - 1.0, FF
     - 1.1, FF
   * - ``irq_level_reg`` D
     - 646.4 / 131.9
     - 602.2 / 175.6
     - 931.1 / 59.7
     - 911.2 / 80.1
   * - ``ack_rdata_reg[1]`` D
     - 359.3 / 203.3
     - 311.2 / 205.3
     - 815.6 / 97.1
     - 789.4 / 94.9
   * - ``ack_rdata_reg[13]`` SI
     - 1,055.4 / 59.6
     - 948.8 / 102.4
     - 1,137.9 / 21.5
     - 1,086.8 / 46.5
   * - ``halving_last`` D / SI
     - \-
     - 905.2 / 141.5, 1,053.9 / 90.8
     - \-
     - 1,059.3 / 66.3, 1,140.8 / 34.5
   * - ``halve_done_reg`` D / SI
     - \-
     - 802.3 / 118.4, 1,074.0 / 75.7
     - \-
     - 1,037.7 / 48.5, 1,147.6 / 28.2
   * - ``halve_done_enable_reg`` D / SI
     - \-
     - 764.5 / 236.8, 999.4 / 70.2
     - \-
     - 1,015.8 / 105.4, 1,114.6 / 22.8

The thinnest of the new paths is the enable flop's scan input at FF,
+22.8 ps of hold, against +17.8 ps at ``irq_level_reg``'s scan input in the
same run and the design's thinnest flat hold of +3.9 ps.

Equivalence proof
-----------------

``make eco-equiv`` proves the routed netlist equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

It took 11 s. Two earlier jobs ended INCONCLUSIVE (exit 2) after 12 and 14
minutes: the first held no reset, and the second took release 1.0's
synthesis stages as hints, against which the patched reference's registers
found no relation. With both resets held and the patched RTL's own stages
it passes. ``make eco-equiv-bad`` (irq_level's new AND input moved to
``HALVE_DONE`` alone) ends ``NOT-EQUIVALENT (exit 1)`` in about a minute.

Release run
-----------

``signoff run signoff/embc_cluster_eco.toml --release -j 12`` with its own
output folder, 31 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS embc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

``make eco-checks`` on the ECO's layout and its whole run's folder, beside
release 1.0's figures of run r11:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - 1.0 (r11)
     - 1.1
   * - Rules: trunk layers, kept tracks, padding
     - pass, 1,829 kept tracks clear, 27,294 padded cells
     - pass, 1,829 kept tracks clear, 27,300 padded cells, 0 violations,
       no trunk wire off M6 and M7
   * - SLVT share
     - 0% of 72,654 cells
     - 0% of 72,668 cells
   * - Flat timing, func SS, setup / hold
     - +24.2 / +24.1 ps
     - +24.2 / +24.1 ps
   * - Flat timing, func FF, setup / hold
     - +176.0 / +3.7 ps
     - +176.0 / +3.9 ps
   * - Flat timing, shift SS, setup / hold
     - +974.0 / +21.3 ps
     - +974.3 / +21.2 ps
   * - Flat timing, shift FF, setup / hold
     - +1,424.5 / +5.6 ps
     - +1,424.7 / +5.7 ps
   * - Cluster-wide skew, SS / FF
     - 75.8 / 40.3 ps
     - 75.8 / 40.3 ps
   * - Rail drop as the chip sees it, VDD / VSS
     - 2.30% / 2.22%
     - 2.30% / 2.22%
   * - Scan shift
     - 96 chains pass
     - 96 chains pass; chain 7 traced and shifted at 444 flops
   * - Four-state reset simulation
     - pass, seeds 1 to 3 (the testbench's seed 1 in all three)
     - pass, seeds 1 to 3 on the patched RTL and testbench
   * - Floorplan and scan targets
     - pass (on the placed DEF)
     - pass (on the ECO's final DEF), chains of 88 to 444 flops

``make handoff-views`` then wrote release 1.1's views beside release 1.0's.
The timing model lies within 1.55 ps of the routed design
(``runs/handoff_1.1_timing_model.txt``), the abstract is byte-equal to
release 1.0's, and the chain table differs from release 1.0's in chain 7
alone. In this working tree the manifest missed one item, release 1.0's
cluster GDS: the flow's rebuild under content records (run r12) streamed
it again with new time stamps after release 1.0's whole run had read it.
The clean rebuild of release 1.1 (run r14) runs both in order.

Faults on the way
-----------------

- The first frozen check stopped in its netlist reader: the script named a
  new net and a new cell alike (``u_regs_core.eco_halve_done_clear``), which
  Verilog forbids. The nets lost their ``eco_`` prefix.
- The first fill named its cells ``ECO_FILLER_*``, and sign-off's logic
  count took the six of them for logic (43,672 against 43,666). They are
  named ``FILLER_ECO_*`` now.
- A first placement put a padded cell one site from a padded neighbour; the
  placement check found it (DPL-0011). The search now keeps both cells'
  padding.

Not checked
-----------

The DRC check draws a fifth of the windows, as in release 1.0. The
sign-off mutant draw places none of its mutants in the new logic (the
specification's section on the ECO says what stands in for it).
