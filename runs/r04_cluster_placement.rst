r04: cluster placement with 32 top chains
=========================================

The cluster was synthesized with the bank's placed views (42,413 cells with the
eight blocks, 13,520 registers, no SLVT) and placed on the 435.456 x 212.49 um
floorplan: partitions NW R0, NE MY, SW MX and SE R180 around a 44.064 um spine
and a 12.15 um channel, the sketch macros as two facing pairs in the south half
of the spine.

With the counter events registered, the worst setup path moved into the
combine's adder lanes::

  u_combine.g_lane[3].u_add01.s2_leading_zeros[0]/D
  required 1170.20  arrival 1105.61  slack +64.60 (MET)
  tns 0.00, worst hold +17.06

The top's cells fill most of the spine and channel; the clock tree and routing
have not been run at this level yet, and the top's share of its region leaves
little room for repair buffers.
