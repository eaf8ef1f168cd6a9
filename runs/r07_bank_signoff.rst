r07: bank rebuilt from a clean build and signed off
===================================================

The bank was rebuilt from an empty build folder at commit a722b1d: synthesis,
floorplan, placement, clock tree, routing, fill, GDS and the timing views of
each corner (``make bank-views``, 8 threads, about 20 minutes). The RTL is the
frozen RTL of 650f2c0. The views are now extracted for the timer, so their arcs
and clock insertion carry the routed wires.

The whole sign-off run (``signoff run signoff/embc_bank.toml -j 4 --record``,
56 minutes) passed every check and wrote the bank's rows of
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS embc_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (flow, before the clean rebuild)
     - r07 (sign-off)
   * - setup slack, func, SS
     - +83.6 ps
     - +83.6 ps
   * - hold slack, func, FF
     - +7.7 ps
     - +7.7 ps
   * - clock skew
     - 23 ps
     - 23.4 ps (latency 237 ps at SS)
   * - static IR drop
     - 0.43%
     - 0.43% (3.0 mV)
   * - cells (synthesis, sign-off's count)
     - 21,698
     - 21,698 logic cells, 6,570 registers
   * - utilization after routing
     - 59%
     - 59.0%
   * - power at TT, workload activity
     - \-
     - 82.3 mW, 75.7 mW of it in the memories
   * - lines, branches, mutants (all, control)
     - \-
     - 100%, 100%, 93.3%, 85.0%

The layout is the same as r05's, cell for cell, since the flow runs with a
fixed thread count. Two mutants survived the bank's sample (the busy probe of
way 3 and a fill-buffer clock gate closed during reset); both stand in the
specification's table of survivors.

Own checks on this layout: the four-state reset simulation passed for seeds 1
to 3, the scan shift simulation passed all 16 chains (longest 411 flops) and
failed on exactly the cut chain of the broken netlist, and the rules and SLVT
checks passed.
