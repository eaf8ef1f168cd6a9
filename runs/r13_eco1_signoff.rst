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
