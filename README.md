# Culcairn-EMBC

Culcairn-EMBC is the embedding row cache cluster of one compute tile. It takes
lookups of 40-bit row keys grouped into bags, finds each row in one of four bank
partitions or fetches it once over AXI, adds its 64 BF16 values in FP32 into
the bag's partial sum, and sends each finished bag as eight 256-bit beats. It is
built on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two levels: the bank partition
`embc_bank`, hardened once and placed four times, and the top `embc_cluster`.

![The routed cluster: four partitions around the spine and the channel, the top's logic in the spine](runs/images/embc_cluster_routed.png)

**Status.** Both levels are signed off. On the final layouts the whole
sign-off run of each ends in SIGNOFF PASS, `embc_bank` on the layout of
e2595d6 and `embc_cluster` on that of 7ab51d1 (run r11, figures in
[runs/signoff.csv](runs/signoff.csv) as committed in e28ade1), and the
project's own checks pass on the same layouts. **Release 1.0** is commit
a5120ed: its release runs (`signoff run --release`) end in SIGNOFF PASS at
both levels with every figure equal to the record. One `make signoff` from
a fresh clone of a5120ed into an empty build folder (86 minutes) rebuilt
both levels with final DEFs and netlists equal to the working tree's, ended
in SIGNOFF PASS at both levels and passed every own check with the same
figures, and `make handoff` after it wrote every view (run r11). Later
commits change only documents and run records. The figures below
come from the runs named in each row; the records are in
[runs/](runs/runs.rst).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, setup slack at SS, `embc_bank` | 1.25 ns, 0 ps | +69.7 ps (sign-off) | r11 |
| core clock, hold slack at FF, `embc_bank` | 0 ps | +9.0 ps (sign-off) | r11 |
| core clock, setup slack at SS, `embc_cluster` | 1.25 ns, 0 ps | +24.2 ps (sign-off) | r11 |
| core clock, hold slack at FF, `embc_cluster` | 0 ps | +6.8 ps (sign-off) | r11 |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | setup +24.2 ps (func, SS), hold +3.7 ps (func, FF), hold +5.6 ps (shift, FF) | r11 |
| clock skew across the cluster, partition registers included | 100 ps | 75.8 ps (SS), 40.3 ps (FF), with sign-off's parasitics of both levels | r11 |
| static IR drop, partition / top | 1% / 2% | 0.43% / 1.87% VDD, 1.87% VSS (sign-off) | r11 |
| static IR drop as the chip sees it, top at the partition pins plus the partition's own | 3% | 2.30% VDD (13.11 + 3.01 mV), 2.22% VSS (13.10 + 2.44 mV) of 0.7 V | r11 |
| router and DRC violations | 0 | 0 / 0 (router, and sign-off's routing and GDS checks) | r11 |
| LVS | clean | clean / clean | r11 |
| cells, `embc_bank` | estimate 25,000, limit 50,000 | 23,187 synthesized, 7,118 registers | r11 |
| cells, `embc_cluster` own | planned 43,000, limit 86,000 | 43,706 synthesized, 13,757 registers | r11 |
| die area, `embc_bank` | at most 20,800 um2 | 201.42 x 99.9 um, 20,122 um2 | r10, r11 |
| die area, `embc_cluster` | at most 103,000 um2 | 468.072 x 212.49 um, 99,461 um2 | r10, r11 |
| partition utilization at the start of placement | 56% | 55.95% (58.8% after routing) | r11 |
| channels | at most 12 um | 10.01 um between macro pairs, 11.84 um between partitions | r11 |
| SLVT share | at most 25% of cells | 0% at both levels | r11 |
| scan chains | at most 500 flops, one clock each | 16 a bank of 443 to 445, 32 at the top of 88 to 441; all 96 shift in simulation | r11 |
| manufacturability rules (clock trunks, kept M7 tracks, padding) | none broken | none broken at either level; 1,829 kept tracks clear | r11 |
| throughput, `rows_per_kcycle` on the equal-work stream | at least 500 | 500, with no sum-engine cycle lost | r11 |

The throughput goal counts rows summed by the four banks per 1,000 cycles
on a stream that gives the banks equal work. On the present stream, grouped
in fours within each bag only, the same run measures 498
(`rows_per_kcycle_bagwise`, recorded without a bound). That figure may stay
below 500 because a bag's rows beyond a multiple of four go to banks at
random, so one bank can get more than its quarter for a while and the
cluster waits on it. The specification's section on size and throughput
gives the count.

## What is closed and what is open

Closed: the specification, interface and integration documents, the
protocol models (`make model`), the RTL at full size, the testbench (every
run passes, 100% of lines and branches at both levels, mutants 28 of 30 at
the bank and 29 of 30 at the cluster, run r11), both levels through
sign-off, the project's own checks, and the hand-off views (`make handoff`).
[signoff/pending](signoff/pending) is empty. The release note,
*Culcairn-EMBC release 1.0* ([doc/release.rst](doc/release.rst)), lists
the hand-off views, what was run, the surviving mutants, every allowed item
and exception with its reason, and what was not run.

Open: no target and no check. signoff/pending is empty, and every item
below is a known limit with its figure, not a miss.

Known limits, each without a failing check:

- The macros of the kit have typical views only, so every timing and power
  figure that rests on them is an estimate, and sign-off says so.
- Bags of fewer than 8 rows are bound by the sums port, not by the banks
  (specification, section "Size and throughput"), and bags of more than 32
  rows in one bank can wait past the drain's preemption bound.
- The GDS check runs on a fifth of each level's 10 um windows (207 of 1,034
  at the cluster), as the command draws them. A run with another draw of
  windows (`--seed 2`) on the final cluster layout found no judged marker.
- The core reset's asynchronous assertion into the core logic is a
  crossing of scheme 'other', which sign-off takes on its reason and does not
  verify.
- Five mutants survive at the bank and three at the cluster, each with its
  reason in the specification's section "Verification and sign-off". One
  of them (the fill path's repeated last-beat write) changes only a wait
  for which the specification gives no cycle count, so no test from the
  specification can kill it.
- The margins are thin in two places: the cluster's setup slack is
  +24.2 ps at SS (into the alignment stage of the combine's adders), and the
  thinnest flat hold slack is +3.7 ps at FF, after the 8 ps hold
  uncertainty (the specification's section on timing says where).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off of lock, design, bench, coverage and mutants at both levels, the bank through global placement with the flow's checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan and scan targets |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | the Murphi protocol models (needs `rumur`; not in CI) |
| `make place-all` | both levels through global placement, with reports and pictures under `build/` |
| `make bank-views`, `make cluster-views` | each level to GDS, with its timing views at each corner and its abstract |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the hand-off views and the project's own checks |
| `make checks` | the project's own layout checks: rules, SLVT share, cluster-wide skew, flat timing and the rail drop as the chip sees it (`make checks-fail-cases` shows each failing on a bad input) |
| `make scanshift`, `make fourstate` | scan shift simulation of every chain, and the four-state reset simulation |
| `make handoff` | the hand-off views of both levels under `build/handoff/` with their manifest (integration notes, section "Hand-off views"); `make handoff-record` copies the excerpts into `runs/` and `doc/generated/` |

`.ci/run` runs the targets of `make test`, each to its own verdict, and
prints each target's time. The two levels' function checks run side by
side with five cores each, beside the flow checks on four. In a fresh clone
of 6951827 with an empty HOME it passed all nine in 934 s (15.6 minutes),
against the aim of 20, with another clone's own checks running on four
threads beside it. The cluster's function checks (bench, coverage and
mutants) are the longest, at 931 s.

`build/` is the output folder; it may be a link to a cache folder. The tools
the project needs are the sign-off command `signoff` (only its SIGNOFF PASS
signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout and
Verilator, and the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
the steps each one runs. At 12 to 14 cores a whole sign-off run takes about
15 minutes for the bank and 35 for the cluster, and the machine used at most
25 GB while the cluster's ran (run r11); run one at a time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` (FP32 adder, wrappers of macros, clock gate and synchronizers), `bank/`, `top/` |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `model/` | the cluster testbench, the four-state testbench, the reference model and the Murphi models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, pins, power grid, padding, scan, clock tree and stage scripts |
| `checks/` | the project's own layout checks |
| `tests/` | the floorplan and scan target check and its bad cases |
| `tools/` | tool settings, the synthesis script and tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each run that decided something, sign-off figures and pictures |
