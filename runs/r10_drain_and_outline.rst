r10: drains requested ahead, and the outline that holds them
===========================================================

The throughput goal stood at 487 against 500 in the pending list after r09.
The goal now counts rows summed on a stream that gives the four banks equal
work, so the workload run reads the new measurement window registers.

Cause
-----

At full hit rate a bank's partial-sum read port is exactly full, and the
only free reads are the 8 untouched first-row writes of each bag. The old
drain took one bag at a time, so a drain usually missed the first row of the
bag after next, waited out its 64-cycle bound and preempted the sum engine.
The specification's count gave 164 to 231 lost cycles a bank in the
8,000-cycle window.

Fix
---

Commits b5ba7c6 and d82a2cd. Up to four drains are requested ahead and
queued in each bank, an untouched beat is granted as zero without a read, a
beat is offered only while the drain buffer has room, the buffer is a
fall-through queue with no read multiplexer, and a drain preempts only after
255 cycles and only an access that reads a partial. Sends start every 16
cycles.

The buffer's depth was chosen by measurement with trial builds of the
testbench on the equal-work stream (rows summed, and the most lost cycles
of any bank, over 8,000 cycles):

.. list-table::
   :header-rows: 1

   * - depth
     - bags of 16 to 64 rows, seeds 1 to 7, 12, 20 to 40
     - bags of 16, 16 to 24 and 32 to 64 rows, seeds 20 to 40
   * - 8 beats
     - 3,994 to 4,000 rows, up to 15 cycles lost
     - 4,000 rows, 0 lost
   * - 10 beats
     - 4,000 rows, 0 lost
     - 4,000 rows, 0 lost
   * - 12 beats
     - 4,000 rows, 0 lost
     - 4,000 rows, 0 lost

With 10 beats and the 255-cycle bound, bags of 80, 84, 96 and 128 rows also
gave 4,000 rows with no lost cycle (seeds 1 to 4, 12), and bags of 136 rows
3,888 with 224 cycles lost a bank, as the specification states.

Outline
-------

The bank's synthesis with the 10-beat buffer has 23,046 cells and 7,118
registers (21,732 and 6,570 before). Its cells, taps and macros fill 56.00%
of a 3,715-site core. The first cluster built on a bank of that width routed
with 72 violations, all on M6 and V6 at x = 201.3 um, the west partitions'
pin edge:

::

    violation type: Cut Spacing
        srcs: net:_14733_ net:VSS
        bbox = (201.3120, 27.8470) - (201.3440, 27.8720) on Layer V6

The top's M7 VSS strap stood 0.1 um into the spine from that edge, and the
top's M6 straps begin at it, so the strap ends and their M6 to M7 vias sat
where the router's M6 wires leave the partition pins. A bank 4 sites wider
moved the problem to a VDD strap 0.14 um from the edge (93 violations). At
7 sites wider (201.42 um, 55.90% of the core) the first strap stands 1.0 um
from the west partitions' edges and 0.8 um from the east ones', and both
levels route with no violation.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area, goal
     - route violations
     - flow's final setup / hold
   * - ``embc_bank``
     - 201.42 x 99.9 um
     - 20,122 um2, at most 20,800
     - 0
     - +58.8 ps / met
   * - ``embc_cluster``
     - 468.072 x 212.49 um
     - 99,461 um2, at most 103,000
     - 0
     - +48.4 ps / met

The floorplan and scan target check passes on both levels (chains of 443 to
445 flops in the bank, 88 to 441 at the top).

Not measured here: the rate of streams with bags shorter than 8 rows, which
the sums port bounds (design review row E3).
