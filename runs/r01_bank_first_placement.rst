r01: first placement of the bank
================================

The first synthesis of ``embc_bank`` at the slow corner, with LVT and RVT cells
and registers kept, gave 21,396 cells, 6,470 registers, 14 clock gates and 16
macros, against the specification's estimate of 25,000 cells. LANES stays at 8:
a trial at LANES = 4 gave about 16,900 cells, further from the estimate, and
halves the bank's row rate.

The floorplan puts the macros in two bands along the long edges, each band from
the west a partial-sum pair, a gap for the lanes and the drain buffer, two
row-store pairs and the tag pair, with facing pins across 10 um channels. The
outline of 195.48 x 99.9 um gives 56% utilization at the start of placement.

After the scan swap and global placement the worst setup path runs from the
fill buffer's read pointer through the sum engine's access choice into a
partial-sum macro's read address::

  u_fill_path.read_pointer[2] -> ... -> u_sum_engine.g_partial[2].u_ram.u_macro/raddr_in[0]
  required 1162.50  arrival 1111  slack +51.0 (MET)
  worst hold +19.7

The run used the working tree committed as 636cbf8 (flow) and 2220893 (RTL).
No SLVT cell was needed. The bank's placed timing meets the trial target of
-62 ps with margin, so the bank's views for the cluster were written from this
placement.
