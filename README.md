# Culcairn-EMBC

Culcairn-EMBC is the embedding row cache cluster of one compute tile. It takes
lookups of 40-bit row keys grouped into bags, finds each row in one of four bank
partitions or fetches it once over AXI, adds its 64 BF16 values in FP32 into
the bag's partial sum, and sends each finished bag as eight 256-bit beats. It is
built on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two levels: the bank partition
`embc_bank`, hardened once and placed four times, and the top `embc_cluster`.

![The routed cluster of release 1.4: four partitions around the spine and the channel, the top's logic in the spine](runs/images/embc_cluster_1.4_routed.png)

**Release 1.4** is this tree. Its design and constraints are those of commit
8443c7b, its flow that of commit 5332330, which keeps sites for the spare
islands free from placement on, and its figures come from runs on that
layout (run r21). The first layout of the same RTL (run r19) missed the
top's spare reach and is superseded; pins, outline and interface are the
same. Release 1.4 mends three faults of release 1.3 in RTL and lays the
cluster out anew:

- Lookups taken at the port before a write clears `CTRL.ENABLE` are issued
  and their bags leave while `ENABLE` stays clear.
- A register read under way when the core reset asserts ends with ERROR,
  or with OKAY and the register's data.
- A register write under way when the fabric reset asserts takes effect
  whole or not at all. No asynchronously asserted reset reaches an enable,
  select or clock gate of a register that it does not reset, and no payload
  of the register crossing changes at either side's reset.

A review of the change added a fourth mend of the same crossing: after its
own reset the fabric half waits 6 cycles, not 3, so that a core reset
released together with it cannot pass its end-of-reset acknowledge off as
the first read's. No port, register, bit or reset value changes, and the
bank is release 1.2's. The change is a patch pair in `eco/`
(`release_1.4_rtl.patch`, `release_1.4_tb.patch`) applied after the
earlier releases' to a copy of the locked RTL. `flow/embc_cluster_14`
synthesizes that RTL and runs release 1.0's cluster flow and hooks on it
beside bank 1.2, keeping 41 sites in the spine free for spare islands from
the power grid to the fill step, and release 1.2's spare stage then adds
43 islands of spare cells. The release note is [doc/release_1.4.rst](doc/release_1.4.rst).

Earlier releases stay signed off at their own commits, where `make
signoff` rebuilds them: release 1.0 at a5120ed, 1.1 (an ECO) at a70cd2a,
1.2 (spare islands) at 58dd9ef and 1.3 (a metal-only change) at 32210d1,
with its records up to cbf6f6a. Their stages (`flow/embc_cluster_eco`,
the cluster part of `flow/spares`, `flow/embc_cluster_metal`) and patches
stay in the tree, but this tree's build and landing checks do not run the
stages of releases 1.1 to 1.3, since release 1.4 does not start from
their layouts. Each release's note is in `doc/`.

The figures below come from the runs named in each row; the records are in
[runs/](runs/runs.rst). Release 1.3's column is given for comparison, from
commit cbf6f6a; the figures of releases 1.0 to 1.2 are in their release
notes.

| target (the specification's) | limit | release 1.4 | release 1.3 |
|---|---|---|---|
| core clock, setup slack at SS, `embc_bank` | 1.25 ns, 0 ps | +69.7 ps (sign-off of bank 1.2, r19) | the same bank (+69.7 ps, r15) |
| core clock, hold slack at FF, `embc_bank` | 0 ps | +8.6 ps (sign-off of bank 1.2, r19) | the same bank (+8.6 ps, r15) |
| core clock, setup slack at SS, `embc_cluster` | 1.25 ns, 0 ps | +75.9 ps (sign-off, r21) | +24.2 ps (sign-off, r17) |
| core clock, hold slack at FF, `embc_cluster` | 0 ps | +6.6 ps (sign-off, r21) | +6.8 ps (sign-off, r17) |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | setup +69.7 ps (func, SS), hold +6.6 ps (func, FF), hold +9.7 ps (shift, FF) (r21) | setup +24.2 ps, hold +3.7 ps (func, FF), +5.6 ps (shift, FF) (r17) |
| clock skew across the cluster, partition registers included | 100 ps | 77.5 ps (SS), 44.1 ps (FF) (r21) | 75.9 ps (SS), 40.4 ps (FF) (r17) |
| static IR drop, partition / top | 1% / 2% | 0.43% / 1.87% VDD, 1.87% VSS (sign-off, r21) | the same bank / 1.87% (r17) |
| static IR drop as the chip sees it | 3% | 2.30% VDD (13.11 + 3.01 mV), 2.22% VSS (13.10 + 2.44 mV) of 0.7 V (r21) | 2.30% VDD, 2.22% VSS (r17) |
| router and DRC violations | 0 | 0 / 0 (r21) | 0 / 0 (r17) |
| LVS | clean | clean (r21) | clean (r17) |
| cells, `embc_bank` | estimate 25,000, limit 50,000 | 23,187 synthesized, 7,118 registers; 476 spare and tie cells (bank 1.2) | the same bank |
| cells, `embc_cluster` own | planned 43,000, limit 86,000 | 43,663 synthesized, 13,765 registers (r19; the same netlist in r21) | 43,769 resynthesized for equivalence (r17) |
| die area, `embc_bank` | at most 20,800 um2 | 201.42 x 99.9 um, 20,122 um2 | the same bank |
| die area, `embc_cluster` | at most 103,000 um2 | 468.072 x 212.49 um, 99,461 um2 (r21) | the same outline (r17) |
| partition utilization at the start of placement | 56% | 55.95% (bank 1.2) | the same bank |
| channels | at most 12 um | 10.00 um between macro pairs, 11.84 um between partitions (r21) | 10.01 um, 11.84 um (r17) |
| SLVT share | at most 25% of cells | 0% at both levels (r21) | 0% (r17) |
| scan chains | at most 500 flops, one clock each | 16 a bank of 443 to 445, 32 at the top of 89 to 442; all 96 shift in simulation; 86 spare flops at the top on no chain, tied (r21) | the top's chain 6 of 444 with 3 used spare flops; all 96 shift (r17) |
| manufacturability rules (clock trunks, kept M7 tracks, padding) | none broken | none broken; 1,829 kept tracks clear (r21) | none broken (r17) |
| throughput, `rows_per_kcycle` on the equal-work stream | at least 500 | 500, with no sum-engine cycle lost (r21) | 500 (r17) |
| spare cells within reach: every standard cell within 20 um of an island's centre | the plan's 20 um | met: every top cell within 19.9 um (spare check, r21) | 1,957 beyond, the farthest 28.3 um (open) |
| spare cells added, share of the level's standard cells | about 1.5% bank, 1% top, at most 2% | 1.61% bank (bank 1.2), 0.82% top, 43 islands, none used (r21) | 1.14% top, 13 of 826 used (r17) |

The throughput goal counts rows summed by the four banks per 1,000 cycles
on a stream that gives the banks equal work. On the present stream, grouped
in fours within each bag only, the same run measures 498
(`rows_per_kcycle_bagwise`, recorded without a bound). That figure may stay
below 500 because a bag's rows beyond a multiple of four go to banks at
random, so one bank can get more than its quarter for a while and the
cluster waits on it. The specification's section on size and throughput
gives the count.

## What is closed and what is open

Closed for release 1.4 (runs r19 and r21): the RTL and testbench patch
pair, with the directed cases failing on release 1.3's RTL and passing on
release 1.4's; the unit test of the register halves at the resets' release
and its bad case; the new layout with its island sites; the whole sign-off
runs of bank 1.2 and cluster 1.4 (SIGNOFF PASS, the cluster's with 8 of 8
planted faults caught and the fabric reset's synchronizer verified as a
chain of three) and the cluster's release run (SIGNOFF PASS, every
recorded figure equal); every own check, the top's spare reach among them;
the hand-off views but one check of the timing model; and the documents
(specification, interface, design review rows V1 to V4, integration notes,
release note). A fresh clone rebuilt and signed off the layout with island
sites: both whole runs SIGNOFF PASS, every own check passed and the final
DEFs byte-equal, in about 86 minutes over two calls (run r21). `.ci/run`
passed on bf94f0f in a fresh clone with an empty HOME: 11 passed, 0
failed, 980 s.

Open for release 1.4:

- The hand-off's check of the cluster's timing model fails: at 20 AHB
  inputs' setup in the shift mode at SS the model asks for up to 5.88 ps
  more than the routed design, against the check's 5 ps (3.81 ps at TT,
  2.78 ps at FF; every other port within 1.30 ps; run r21). `make handoff`
  fails on that one listed miss ([signoff/pending](signoff/pending)). The
  model is written under the shift mode's case analysis of `scan_en` at 1,
  and the model writer then asks 5.4 to 5.9 ps more setup at those 20
  inputs than the same session's timer, whose figures at these
  ports do not change with or without that case. Written without the case,
  a probe's model is within 0.13 ps at the worst port. The shipped model is
  the more pessimistic one.

Known limits, each without a failing check:

- The macros of the kit have typical views only, so every timing and power
  figure that rests on them is an estimate, and sign-off says so.
- Bags of fewer than 14 rows are bound by the drain path, not by the sum
  engines, and can fall below 500 rows per 1,000 cycles. Bags of more than
  32 rows in one bank can wait past the drain's preemption bound
  (specification, section "Size and throughput").
- The GDS check runs on a fifth of each level's 10 um windows, as the
  command draws them.
- The core reset's asynchronous assertion into the core logic is a
  crossing of scheme 'other', which sign-off takes on its reason and does not
  verify. It reaches only the ports' valid and ready outputs and the
  registers that take the ports' handshakes (run r19).
- `u_regs_core.fab_running` takes the fabric reset's asynchronous
  assertion through one register only; its resolution time is a core cycle
  less the paths behind it.
- Five mutants survive at the bank and three at the cluster, each with its
  reason in the specification's section "Verification and sign-off".
- The thinnest flat hold slack is +6.6 ps at FF (func), after the 8 ps hold
  uncertainty, as is the sign-off run's hold at FF (run r21).
- The project's flat timing check holds `scan_en` at 1 on the port in the
  shift mode, which takes the clock arc out of every clock gate, so its
  shift figures cover the free-running flops only. The sign-off runs time
  the shift mode through the gates.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off of lock, design, bench, coverage and mutants of the bank and of release 1.4's cluster (with its patches applied first), the bank through global placement with the flow's checks, equivalence of the placed bank, early sign-off of both levels, the floorplan and scan targets of the bank and of release 1.4's cluster with their bad cases, and the unit test of the register halves with its bad case |
| `make lint` | Verilator lint of release 1.4's RTL |
| `make model` | the Murphi protocol models (needs `rumur`; not in CI) |
| `make place-all` | both levels of release 1.0 through global placement, with reports and pictures under `build/` |
| `make bank-views`, `make spares-bank-views` | bank 1.0 to GDS, and bank 1.2's spare islands on it, each with its timing views at each corner and its abstract |
| `make c14-sources`, `make c14-synth`, `make c14-views` | release 1.4: the patch pairs applied to a copy, its synthesis, and its cluster to GDS with spare islands, views and abstract |
| `make signoff` | bank 1.0, bank 1.2 and cluster 1.4 from a clean checkout, the whole sign-off runs of bank 1.2 and cluster 1.4 and release 1.4's own checks, printing each step's time |
| `make c14-checks` | release 1.4's own checks: rules, SLVT share, cluster-wide skew, flat timing, the rail drop as the chip sees it, the spare check, scan shift, chain table, floorplan and scan targets, four-state, the unit test of the register halves, and the bad-input cases |
| `make handoff` | the hand-off views of bank 1.2 and cluster 1.4 under `build/handoff/` with their manifest (integration notes, section "Hand-off views"); `make handoff-record-1.4` copies the excerpts and tables into `runs/` and `doc/generated/` |

Stages are made again only when the content of their inputs changes (run
r12), so a new checkout on a kept build folder makes nothing.

`.ci/run` runs the targets of `make test`, each to its own verdict, and
prints each target's time. The function checks of the bank and of release
1.4's cluster run side by side on five and six cores, beside the flow
checks on four.

`build/` is the output folder; it may be a link to a cache folder. The tools
the project needs are the sign-off command `signoff` (only its SIGNOFF PASS
signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout and
Verilator, and the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
the steps each one runs. At 12 cores a whole sign-off run takes about 30
minutes for the bank and 45 for the cluster. A bank run fits beside a
cluster run; run no two cluster runs at once.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of release 1.0, locked: `common/` (FP32 adder, wrappers of macros, clock gate and synchronizers), `bank/`, `top/` |
| `eco/` | the patches of releases 1.1, 1.3 and 1.4 to the RTL and the testbench, and release 1.0's final DEF checksum |
| `metal/`, `spares/` | the start checksums and used list of the stages of releases 1.2 and 1.3, run at their commits |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `model/` | the cluster testbench, the four-state testbench, the reference model and the Murphi models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, pins, power grid, padding, scan, clock tree and stage scripts, the content records, release 1.4's cluster (`flow/embc_cluster_14/`), the spare stages (`flow/spares/`), and the stages of releases 1.1 and 1.3 (`flow/embc_cluster_eco/`, `flow/embc_cluster_metal/`) |
| `checks/` | the project's own layout checks |
| `tests/` | the floorplan and scan target check, the unit test of the register halves, and bad cases |
| `tools/` | tool settings, the synthesis script and tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each run that decided something, sign-off figures and pictures |
