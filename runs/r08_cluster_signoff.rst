r08: cluster rebuilt, re-gridded and taken through its whole sign-off
=====================================================================

Four layouts of ``embc_cluster`` were made on the bank of r07, each from a
clean cluster build with 8 threads (about 25 minutes to GDS and views). The
RTL is the frozen RTL of 650f2c0. Timing figures are the flow's at the slow
corner for setup, with sign-off's in parentheses where it ran.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - setup (ps)
     - flat timing, worst hold (ps)
     - static drop, VDD / VSS
     - router violations
   * - 1: channel 11.844 um, views with wire delays, reset by its bound
     - a722b1d
     - +39.7 (+49.1)
     - -0.0 at FF on ``inv_key[10]``
     - not run
     - 0
   * - 2: core inputs repaired for hold with 25 ps of margin
     - bc3a2dc
     - +55.8
     - +2.5 at FF (func), +3.6 at FF (shift)
     - 6.06% / 5.79%
     - 0
   * - 3: 6.4 um M8 and M9 mesh, M7 straps every 1.28 um
     - 4132eac
     - +29.2
     - -2.5 at FF on ``scan_in[31]`` (sign-off: -3.5)
     - 1.84% estimated
     - 0
   * - 4: scan inputs out of the input hold margin
     - 6d3a926
     - +49.7 (+78.9)
     - +1.6 at FF (func), +3.9 at FF (shift)
     - 1.84% / 1.86%
     - 0

Layout 1 put the partitions on 0.192 um steps, which keep their M4 and M6
pins on the top's tracks, with the widest channel under the limit (11.844 um,
was 12.036 um). Across the hierarchy the partitions' registers bring the mean
clock arrival, which the port budgets count from, earlier than the top's own,
and flat timing found one input a fraction of a picosecond short of hold at
the fast corner. Layout 2 gives the core inputs 25 ps of hold margin in the
repair after the tree, and every flat check passes.

The first whole sign-off run on layout 2 failed structure (20 constant AXI
address fields and 4 ignored inputs, now listed with their reasons),
crossings (1,120 crossings with no entry, now listed by scheme) and ir::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.055 % (at most 2), 42.4 mV at u_bank3 (358.236, 50.151)
        fail drop/VSS: 5.7929 % (at most 2), 40.6 mV at u_bank1 (358.236, 161.511)

Sign-off loads each partition with the power of its own run (82.3 mW), so
the top's grid carries about 470 mA to the partitions' M6 pins. The currents
of that run converge on each partition's centre, with up to 10 mA along one
M8 strap and 9 mA along one of the partition's M6 pins between two M7
straps 2.56 um apart. Layout 3 makes M8 and M9, which carry power alone, a
6.4 um mesh and puts the M7 straps every 1.28 um, still off the kept tracks.
The same solver, given the partitions' power and sign-off's sheet
resistances, read 6.06% on layout 2 (sign-off: 6.055%) and 1.84% on
layout 3. Every other check of that run passed, gatesim, slack, clocks and
power included; drc and mutants had not run when it was stopped for the new
grid.

The whole run on layout 3 passed every check it reached, power, electrical,
clocks, gatesim and the ir-independent ones included, but missed hold at FF
in both modes::

  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.003541 ns (at least 0), scan_in[31] to
        u_regs_ahb.u_irq_sync.second$_SDFF_PP0_/SI; 1 of 28434 endpoints miss

``scan_in[31]`` is on the fabric clock. The 25 ps input hold margin of
layout 2 named every scan input and gave each a core clock input delay in the
repair, which replaced that port's own, so its hold was never repaired.
Layout 4 leaves the scan inputs out of the margin (229 core inputs take it)
and is re-laid from the clock tree on. That run was stopped for layout 4
before ir, drc and mutants.

The whole run on layout 4 (``signoff run signoff/embc_cluster.toml -j 4
--record``) passed, in its first 67 minutes, every check but three::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks, electrical, sdc, constrained, exceptions, grid, routing, lvs,
        equiv, rtl, crossings, structure, power, bench, coverage

Sign-off's worst setup slack is +78.9 ps at SS and its worst hold +5.6 ps
at FF (its timing reports). The static drop is 1.84% on VDD and 1.86% on VSS,
fed over the 74 M9 pin shapes of each net. The GDS check, gatesim and mutants
were still running: the GDS check cuts the merged GDS into 203 windows and
took about five minutes a window at four jobs. gatesim then passed (24 of
24 items). The GDS check had finished 36 windows when this record was
written. Those windows hold markers of the rules that the bank's passing GDS
check also had (V4.M5.AUX.2, V5.M6.AUX.2, LIG.S.4-5, M4.S.5 and others) and
of three that it had not: V7.M8.AUX.2 (20,274, vias narrower than the wide
M8 straps of the top's grid), M5.W.5 (10) and V1.M2.EN.2 (6). Whether sign-off
counts them among the rules that stock blocks break is not known until the
check ends.

Own checks on layout 4: the rules check (clock trunks on M6 and M7, no signal
shape on the 1,782 kept M7 tracks, padding), the SLVT share (0%), the scan
shift of all 96 chains and the four-state reset simulation pass. Flat timing (the flow's parasitics of the top, sign-off's
of the partition) passes at SS and FF in both modes, and the cluster-wide
skew is 69.1 ps at SS and 39.2 ps at FF, partition registers included.

The whole run on layout 4 was repeated with 12 jobs and reached its end in
r09.
