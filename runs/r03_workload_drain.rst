r03: workload throughput and the drain
======================================

The workload run (``+test=workload``) measures lookups accepted per 1,000 core
cycles over 8,000 cycles at full hit rate, with bags of 16 to 64 rows and keys
balanced over the banks. The goal is 500.

Before: ``FIGURE rows_per_kcycle 455`` (seeds 1 to 3 gave 455 to 458). The
input stage was held by bank credits in about 59% of cycles. At full hit rate
the bank's partial-sum read port is exactly full, so a drain found no idle
cycle, waited the 64 cycles the plan allows and then preempted the sum engine,
costing 8 cycles a bag in every bank: 80 / 88 of 500 is 455.

Fix: a drain read now rides beside any access that reads no partial. The first
row of a bag in a bank writes its untouched beats without a read, which are the
free cycles the plan meant (commit ab07e82).

After: 487, 489 and 488 for seeds 1, 2 and 3; all twelve bench runs pass. A
trial with a 256-cycle bound gave 489 to 492 and was not adopted, since the
plan fixes 64.

Still open: the single drain buffer of a bank and one bag drained at a time at
the top, so a drain often misses the next bag's first row and is preempted.
The goal stays in the pending list.
