r02: cluster scan stitch refused 15 core chains
===============================================

The first synthesis of ``embc_cluster`` with the banks as hardened blocks gave
about 43,300 of the top's own cells and 13,357 core-domain flops. The plan
expected about 16 chains at the top, so the ports had 15 core chains and one
fabric chain. The scan stitch stops when a chain would pass 500 flops, and it
stopped here: 15 chains hold at most 7,500 flops.

A scratch placement with chains of 891 flops, kept out of the repository,
showed the rest of the top placing at +2.5 ps with its worst path from a
distant event register into a 32-bit counter of the register bank.

Fixes that followed:

- the top's own chains were widened to 31 core and one fabric chain, which the
  first synthesis fixes as the plan asks (commit f731ecf);
- the counter events are registered beside the counters (commit 5a5042c).

The top's size stays above the specification's estimate of 19,000 cells and the
limit file's 38,000; the largest flop groups are the output stage (4,471), the
miss queue (3,389), the combine (2,394) and the drain control (1,051).
