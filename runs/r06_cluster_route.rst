r06: cluster clock tree, routing and the floorplan changes
==========================================================

Five layouts of ``embc_cluster`` were run from the placement of r04 to the
routed, filled database and GDS merged with the bank's GDS (commit a7675cb).

Layout 1: the clock tree repaired to +13.4 ps with 5,269 hold buffers, but
global routing stopped::

  DRT-0073 ... 1267 pins of the partitions and sketch memories have no access point

A partition mirrored about x can never put both its M4 and M6 pins on the
top's tracks: they sit 4 nm apart modulo 16 nm, and the mirror makes it
12 nm. The south partitions are now R0 (SW) and MY (SE), and every macro is
snapped onto tracks (design review row A2).

Layout 2: global routing overflowed by 167,690 tracks with the top's region
92.7% full. The macro placer's 4.9 um halos took most of the channel and a
fifth of the spine; with 1 um halos the 44 um spine's rows were still 80%
full, the top being about twice its estimated size.

Layout 3: with the spine at 64.8 um the rows were 58% full and the overflow
fell to 4,190 tracks, almost all horizontal in the channel's arms, mostly
from the output stage on the east arm (design review row A3).

Layout 4: a 40% density limit on the channel's arms during global placement
brought the overflow to 1,046 and detailed routing was clean, but 790 um of
clock trunk ran below M6.

Layout 5: clock trunk nets held to M6 and M7; 76 um remained in 246 short M5
jogs, because the tree's wide-spacing rule fits M7 only on the middle track
between two kept ones. With the rule off the trunk lies wholly on M6
(11,288 um) and M7 (6,916 um). Top-only timing at sign-off's corners::

  setup +19.8 ps (slow), hold +7.5 ps (fast), skew 24.5 ps, clock slew 29.1 ps
  router violations 0, 1,782 kept M7 tracks with no shape on them

The flat timing of both levels failed at the slow corner in the functional
mode: ``core_rst_n`` to ``axi_arvalid`` -9.3 ps and to ``axi_rready``
-7.3 ps, and a bank flop to ``scan_out[35]`` -3.1 ps. The bank's timing views
carried no wire delays (181 ps of clock insertion where the routed bank has
about 275 ps), so the top's tree was balanced to too short a delay. The flow's
own drop analysis read 3.37% at the top against its 2% share, with the sketch
memories' supply pins poorly joined to the grid. Both are taken up in the
next run.
