r05: bank clock tree, routing and GDS
=====================================

Five layouts of ``embc_bank`` were run from the placed bank of r01 to the
routed, filled database and GDS (RTL at 2220893 with the drain change of
ab07e82, 21,716 cells and 6,570 registers by sign-off's count). Figures are
the flow's at the slow corner for setup and the fast corner for hold, with
sign-off's in parentheses where it ran.

.. list-table::
   :header-rows: 1

   * - layout
     - stage reached
     - setup WNS (ps)
     - TNS
     - worst hold (ps)
     - overflow
     - router DRC
     - utilization
   * - 1: memory clock pins on the nearest leaf
     - clock tree
     - +22
     - 0
     - -136, +9.8 after 4,436 hold buffers
     - \-
     - \-
     - 59.5%
   * - 2: a copied leaf buffer at each memory
     - global route, stopped
     - +93.5
     - 0
     - +9.9 after 2,309 buffers
     - not routed
     - \-
     - \-
   * - 3: memories moved onto M4 tracks
     - detailed route, not closing
     - +83
     - 0
     - +10.8
     - 0
     - 693
     - 59%
   * - 4: pin columns moved off M5 tracks
     - final
     - +61.6 (+72.2)
     - 0
     - +7.9 (+6.5)
     - 0
     - 0
     - 59%
   * - 5: memory grid straps at 1.35 um
     - final, whole sign-off
     - +74.2 (+83.6)
     - 0
     - +7.7
     - 0
     - 0
     - 59%

Layout 1: a row-store memory hung 63 um from its leaf buffer::

  432.99 source latency u_row_store.g_way[1].g_half[0].u_ram.u_macro/clk

against about 219 ps at the flops, which caused the hold misses. Each memory
now gets a copy of its nearest leaf buffer, fed from the same branch and placed
at its clock pin (``flow/common/post_cts.tcl``); the hold buffers halved.

Layout 2 stopped in global routing::

  DRT-0073 ... 2352 pins of blocks lie on no track of their layer

The memories' M4 pins sat off the 0.048 um track grid; ``macros.tcl`` snaps
each memory onto it.

Layout 3 left ``DRT-9910 693 violations``, all at x = 18.57 to 18.68 um, the
pin column of one register file lying under an M5 track at 18.588 um: the
router stacked a via on every pin and the stacks shorted. Each memory's pin
column now lies halfway between M5 tracks.

Layout 4 met timing but not the partition's share of the static drop::

  drop/VSS: 1.146 % (at most 1), 8.02 mV at u_tag_stage.g_way[2]

The 6 um wide tag memory had one VSS strap on M5 and two vias up to M6. The
memory grid straps are now 1.35 um apart, which gives four VSS straps and nine
vias there; the drop fell to 0.43% (3.0 mV) in layout 5.

Layout 5 is the bank's final layout (commit 141638e). Clock trunk wire lies on
M5 (1,943 um) and M6 (2,161 um); 12,250 padded cells keep a free site on each
side. Skew is 23 ps, clock latency 237 ps and clock-pin slew 26 ps at
sign-off. Hold repair added about 3,100 buffers, mostly on scan shift paths,
port inputs and memory data inputs.
