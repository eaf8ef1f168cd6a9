# Culcairn-EMBC

Culcairn-EMBC is the embedding row cache cluster of one compute tile. It takes
lookups of 40-bit row keys grouped into bags, finds each row in one of four bank
partitions or fetches it once over AXI, adds its 64 BF16 values in FP32 into
the bag's partial sum, and sends each finished bag as eight 256-bit beats. It is
built on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two levels: the bank partition
`embc_bank`, hardened once and placed four times, and the top `embc_cluster`.

![The routed cluster: four partitions around the spine and the channel, the top's logic in the spine](runs/images/embc_cluster_routed.png)

**Status.** `embc_bank` is signed off: its whole sign-off run ends in
SIGNOFF PASS (runs r07 and r09). `embc_cluster` is not signed off. Its whole
sign-off run on the present layout (commit 6d3a926) passes every check,
timing, DRC, LVS, IR drop, equivalence, gate-level simulation, coverage and
mutants included, and ends in SIGNOFF OPEN on one item, the throughput goal,
which three designs have missed (run r09). One `make signoff` from a fresh
clone of d7b674c rebuilt both levels cell for cell and gave the same
verdicts, SIGNOFF PASS for `embc_bank` and SIGNOFF OPEN on the goal alone
for `embc_cluster` (r09). The figures below come from the
runs named in each row (records in [runs/](runs/runs.rst)); the sign-off
figures of both levels are in [runs/signoff.csv](runs/signoff.csv) as of
commit 2eb770e.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, setup slack at SS, `embc_bank` | 1.25 ns, 0 ps | +83.6 ps (sign-off) | r07 |
| core clock, hold slack at FF, `embc_bank` | 0 ps | +7.7 ps (sign-off) | r07 |
| core clock, setup slack at SS, `embc_cluster` | 1.25 ns, 0 ps | +78.9 ps (sign-off) | r08, r09 |
| core clock, hold slack at FF, `embc_cluster` | 0 ps | +5.6 ps (sign-off) | r08, r09 |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | setup +78.9 ps (func, SS), hold +1.6 ps (func, FF), hold +3.8 ps (shift, FF) | r09 |
| clock skew across the cluster, partition registers included | 100 ps | 72.5 ps (SS), 41.8 ps (FF), with sign-off's parasitics of both levels | r09 |
| static IR drop, partition / top | 1% / 2% | 0.43% / 1.84% VDD, 1.86% VSS (sign-off) | r07, r08 |
| router and DRC violations | 0 | 0 / 0 (router, and sign-off's routing and GDS checks) | r07, r09 |
| LVS | clean | clean / clean | r07, r08 |
| cells, `embc_bank` | estimate 25,000, limit 50,000 | 21,698 logic cells, 6,570 registers | r07 |
| cells, `embc_cluster` own | estimate 19,000, limit 38,000 | 42,516 synthesized, sign-off's count (its size check allows 1.5 times the limit) | r09 |
| partition utilization at the start of placement | 56% | 56% (59% after routing) | r07 |
| channels | at most 12 um | 10 um between macro pairs, 11.844 um between partitions | r07, r08 |
| SLVT share | at most 25% of cells | 0% at both levels | r08, r09 |
| scan chains | at most 500 flops, one clock each | 16 a bank and 32 at the top, longest 434; all 96 shift in simulation | r08, r09 |
| throughput, `FIGURE rows_per_kcycle` | at least 500 | 487 (open) | r03, r07 |

Die outlines at the RTL freeze: `embc_bank` 195.48 x 99.9 um (19,528 um2),
`embc_cluster` 456.192 x 212.49 um (96,936 um2).

## What is closed and what is open

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL at full size, frozen at 650f2c0, the testbench (all
twelve runs pass, with coverage and mutants on every landing), the bank
through sign-off, and every check of the cluster's sign-off. The cluster's
layout also passes the project's own checks: flat timing, cluster-wide
skew, the manufacturability rules (clock trunks, kept M7 tracks, padding),
SLVT share, scan shift of every chain and the four-state reset simulation.

Open:

- Throughput, listed in [signoff/pending](signoff/pending). The workload run measures 487 rows per 1,000 cycles against
  the goal of 500. Three drain designs were tried (455, 487, and 497 to
  499); the last needs 1,050 more flops a bank than the fixed partition
  outline holds, so it was not adopted. The specification's section on size
  and throughput gives the cause. It is the only item that keeps the cluster
  from SIGNOFF PASS.

Also noted, without a failing check: the top's own logic is about twice its
estimate (see the specification); the core reset's asynchronous assertion
into the core logic is listed as a crossing of scheme 'other', which
sign-off takes on its reason and does not verify; the GDS check runs on a
fifth of the cluster's 10 um windows (203 of 1,012), as the command chooses;
and the hand-off SPEF is the flow's extraction at one corner.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off of lock, design, bench, coverage and mutants at both levels, the bank through global placement with the flow's checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan and scan targets |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | the Murphi protocol models (needs `rumur`; not in CI) |
| `make place-all` | both levels through global placement, with reports and pictures under `build/` |
| `make bank-views`, `make cluster-views` | each level to GDS, with its timing views at each corner and its abstract |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the hand-off views and the project's own checks |
| `make checks` | the project's own layout checks: rules, SLVT share, cluster-wide skew and flat timing |
| `make scanshift`, `make fourstate` | scan shift simulation of every chain, and the four-state reset simulation |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of both levels under `build/handoff/` |

`.ci/run` runs the targets of `make test`, each to its own verdict, with the
two levels' function checks and the flow checks side by side. In a fresh
clone of d7b674c with an empty HOME it passed all nine in 39 minutes, at low
priority beside a whole sign-off run; the aim is 20 minutes, and the
function checks (bench, coverage and mutants of each level) are the longest.

`build/` is the output folder; it may be a link to a cache folder. The tools
the project needs are the sign-off command `signoff` (only its SIGNOFF PASS
signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout and
Verilator, and the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
the steps each one runs. A whole sign-off run takes about an hour for the
bank and more for the cluster, and up to 36 GB; run one at a time.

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
