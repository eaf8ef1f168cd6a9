# Culcairn-EMBC

Culcairn-EMBC is the embedding row cache cluster of one compute tile. It takes
lookups of 40-bit row keys grouped into bags, finds each row in one of four bank
partitions or fetches it once over AXI, adds its 64 BF16 values in FP32 into
the bag's partial sum, and sends each finished bag as eight 256-bit beats. It is
built on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two levels: the bank partition
`embc_bank`, hardened once and placed four times, and the top `embc_cluster`.

![The routed cluster of release 1.3: four partitions around the spine and the channel, the top's logic in the spine](runs/images/embc_cluster_1.3_routed.png)

**Release 1.3** is commit 32210d1 for its design, constraints and flow; its
figures come from runs on that layout (run r17). It adds the window-done
interrupt (`IRQ_STATUS` and `IRQ_ENABLE` bit 2, `WINDOW_DONE`) in the
metal layers alone: 13 of release 1.2's spare cells in islands 39, 43, 45
and 46 (three scan flip-flops and ten gates) are wired into the top's
register block in M1 to M5 and V1 to V4, and every cell, place, fill cell
and wire on V5 and above stays release 1.2's. The stage
(`make metal-final`, `flow/embc_cluster_metal/`) checks release 1.2's final
DEF against its committed SHA-256, checks each start net it reads against
its driver and loads and reads its wiring by layer, routes the 20 new and
emptied nets whole and only a branch for each of the 17 start nets that
gain pins (two clock leaves among them), with every other net held, and
splices the wiring back. The whole sign-off run ends in SIGNOFF PASS with
the frozen layers V5 to M9, no cell added, removed, moved or resized,
equivalence against release 1.3's resynthesis and five planted faults each
failing the bench; its release run too (run r17, rows in
[runs/signoff.csv](runs/signoff.csv)). Setup +24.2 ps and hold +6.8 ps
are release 1.2's. The abstract equals release 1.2's but for the order of
its pins. The bank is release 1.2's. `make signoff` now signs off the
newest release and `make signoff-all` every release. A `make signoff` from
a fresh clone of 32210d1 into an empty build folder rebuilt all four
releases with every start check, ended both whole runs in SIGNOFF PASS,
made every final DEF byte-equal to run r17's and failed only on the listed
reach of the top's spare check, in 112 minutes (run r18). The
release note is [doc/release_1.3.rst](doc/release_1.3.rst).

**Release 1.2** is commit 58dd9ef and stays signed off. It adds islands of spare cells to both
levels, so that a later functional change that fits in them can be made in
the metal layers alone, as ECOs on release 1.1's routed bank and cluster.
Each island holds two inverters, a buffer, two NAND2, two NOR2, an AOI22,
an OAI22, an AO21, an XOR2 and two scan flip-flops, every input on the
island's own tie-low cell and every output open. The bank has 34 islands
(476 cells, 1.61% of its standard cells), the top 59 (826 cells, 1.14%).
They take sites that filler cells gave up; no function, port, pin, outline
or placed cell of release 1.1 changes, and the RTL is release 1.1's. Both
levels' whole sign-off runs end in SIGNOFF PASS with that start frozen and
the exact spare count as a goal (run r15, rows in
[runs/signoff.csv](runs/signoff.csv)), and so do their release runs. The
top misses the plan's reach of 20 um from every cell to an island: 1,957
of its cells in full rows of the spine lie farther, up to 28.3 um
([signoff/pending](signoff/pending)). A `make signoff` from a fresh clone
of 58dd9ef into an empty build folder rebuilt and signed off all three
releases: all five whole runs ended in SIGNOFF PASS with every recorded
figure equal, every final DEF was byte-equal to the working tree's, and its
only failure was the listed reach of the top's spare check; `make handoff`
after it wrote 94 files with no miss (run r16). It took 325 minutes, over
the plan's aim of about four hours. The release note is
[doc/release_1.2.rst](doc/release_1.2.rst).

**Release 1.1** is commit a70cd2a and stays signed off. It adds the halving-done interrupt
(`IRQ_STATUS` and `IRQ_ENABLE` bit 1, `HALVE_DONE`) as an ECO on release
1.0's routed cluster: three scan flip-flops and eleven gates in the core
register block, placed in filler sites with every start cell where it was
(18 filler cells gave way, 6 new ones fill the rest), the touched nets
routed again, and the bank partition unchanged. The RTL and testbench
change is a patch in `eco/`, which `make` applies to a copy, so release
1.0's RTL (locked), testbench, constraints and flow stay as released and
`make` still rebuilds release 1.0, from whose routed cluster the ECO starts.
The ECO's whole sign-off run ends in SIGNOFF PASS (run r13, its rows in
[runs/signoff.csv](runs/signoff.csv)), with ports, pins, pin order, outline
and placement of release 1.0 frozen, and the project's own checks pass on
its layout. Its release run (`signoff run --release`) ends in SIGNOFF PASS
with every recorded figure equal (run r13). One `make signoff` from a fresh
clone into an empty build folder (121 minutes) rebuilt release 1.0 with its
final DEFs, signed off both levels, made the ECO byte-equal to the working
tree's, ended in SIGNOFF PASS for all three runs with every figure equal to
the record, and passed every own check of both releases; `make handoff`
after it wrote the views of both releases with no miss (run r14). The
release note is
[doc/release_1.1.rst](doc/release_1.1.rst).

**Release 1.0** is commit a5120ed and stays signed off: the whole sign-off
run of each level ends in SIGNOFF PASS (run r11), `embc_bank` on the layout
of e2595d6 and `embc_cluster` on that of 7ab51d1, and its release runs
(`signoff run --release`) too. Its release note is
[doc/release.rst](doc/release.rst).

The figures below come from the runs named in each row; the records are in
[runs/](runs/runs.rst). The bank is the same in releases 1.0 and 1.1, and
in releases 1.2 and 1.3.

| target (the specification's) | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|---|---|
| core clock, setup slack at SS, `embc_bank` | 1.25 ns, 0 ps | +69.7 ps (sign-off, r11) | the same bank | +69.7 ps (sign-off, r15) | the bank of release 1.2 |
| core clock, hold slack at FF, `embc_bank` | 0 ps | +9.0 ps (sign-off, r11) | the same bank | +8.6 ps (sign-off, r15) | the bank of release 1.2 |
| core clock, setup slack at SS, `embc_cluster` | 1.25 ns, 0 ps | +24.2 ps (sign-off, r11) | +24.2 ps (sign-off, r13) | +24.2 ps (sign-off, r15) | +24.2 ps (sign-off, r17) |
| core clock, hold slack at FF, `embc_cluster` | 0 ps | +6.8 ps (sign-off, r11) | +6.8 ps (sign-off, r13) | +6.8 ps (sign-off, r15) | +6.8 ps (sign-off, r17) |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | setup +24.2 ps (func, SS), hold +3.7 ps (func, FF), hold +5.6 ps (shift, FF) (r11) | setup +24.2 ps (func, SS), hold +3.9 ps (func, FF), hold +5.7 ps (shift, FF) (r13) | setup +24.2 ps (func, SS), hold +4.0 ps (func, FF), hold +5.7 ps (shift, FF) (r15) | setup +24.2 ps (func, SS), hold +3.7 ps (func, FF), hold +5.6 ps (shift, FF) (r17) |
| clock skew across the cluster, partition registers included | 100 ps | 75.8 ps (SS), 40.3 ps (FF) (r11) | 75.8 ps (SS), 40.3 ps (FF) (r13) | 75.9 ps (SS), 40.3 ps (FF) (r15) | 75.9 ps (SS), 40.4 ps (FF) (r17) |
| static IR drop, partition / top | 1% / 2% | 0.43% / 1.87% VDD, 1.87% VSS (sign-off, r11) | the same bank / 1.87% VDD, 1.87% VSS (sign-off, r13) | 0.43% / 1.87% VDD, 1.87% VSS (sign-off, r15) | the bank of release 1.2 / 1.87% VDD, 1.87% VSS (sign-off, r17) |
| static IR drop as the chip sees it | 3% | 2.30% VDD (13.11 + 3.01 mV), 2.22% VSS (13.10 + 2.44 mV) of 0.7 V (r11) | 2.30% VDD, 2.22% VSS, as in release 1.0 (r13) | 2.30% VDD, 2.22% VSS (r15) | 2.30% VDD, 2.22% VSS (r17) |
| router and DRC violations | 0 | 0 / 0 (r11) | 0 / 0 (r13) | 0 / 0 at both levels (r15) | 0 / 0 (r17) |
| LVS | clean | clean / clean (r11) | clean (r13) | clean / clean (r15) | clean (r17) |
| cells, `embc_bank` | estimate 25,000, limit 50,000 | 23,187 synthesized, 7,118 registers (r11) | the same bank | the same synthesis; 476 spare and tie cells added (r15) | the bank of release 1.2 |
| cells, `embc_cluster` own | planned 43,000, limit 86,000 | 43,706 synthesized, 13,757 registers (r11) | 43,726 resynthesized, 13,760 registers; 14 cells added by the ECO (r13) | the same resynthesis; 826 spare and tie cells added (r15) | 43,769 resynthesized for equivalence; no cell added, 13 spares used (r17) |
| ECO cells added / moved / removed | 28 / 0 / 0 (the ECO's goals) | \- | 14 / 0 / 0 (sign-off's frozen check, r13) | 476 / 0 / 0 bank, 826 / 0 / 0 top, none resized (the spare goals: exactly the planned spares, none moved, removed or resized; r15) | 0 / 0 / 0, none resized; V5 to M9 unchanged (sign-off's frozen check, r17) |
| die area, `embc_bank` | at most 20,800 um2 | 201.42 x 99.9 um, 20,122 um2 (r10, r11) | the same bank | the same outline (r15) | the same bank |
| die area, `embc_cluster` | at most 103,000 um2 | 468.072 x 212.49 um, 99,461 um2 (r10, r11) | the same outline (r13) | the same outline (r15) | the same outline (r17) |
| partition utilization at the start of placement | 56% | 55.95% (58.8% after routing) (r11) | the same bank | the same placement | the same placement |
| channels | at most 12 um | 10.01 um between macro pairs, 11.84 um between partitions (r11) | the same floorplan (r13) | the same floorplan (r15) | the same floorplan (r17) |
| SLVT share | at most 25% of cells | 0% at both levels (r11) | 0% (r13) | 0% (r15) | 0% (r17) |
| scan chains | at most 500 flops, one clock each | 16 a bank of 443 to 445, 32 at the top of 88 to 441; all 96 shift in simulation (r11) | the top's chain 7 grows to 444; all 96 shift (r13) | unchanged; 68 spare flops a bank and 118 at the top on no chain, tied; all 96 chains shift (r15) | the top's chain 6 grows from 441 to 444 with the 3 used spare flops; 115 spare flops at the top on no chain, tied; all 96 chains shift (r17) |
| manufacturability rules (clock trunks, kept M7 tracks, padding) | none broken | none broken at either level; 1,829 kept tracks clear (r11) | none broken; 1,829 kept tracks clear (r13) | none broken at either level; 1,829 kept tracks clear (r15) | none broken; 1,829 kept tracks clear (r17) |
| throughput, `rows_per_kcycle` on the equal-work stream | at least 500 | 500, with no sum-engine cycle lost (r11) | 500, with no sum-engine cycle lost (r13) | 500, with no sum-engine cycle lost (r15) | 500, with no sum-engine cycle lost (r17) |
| spare cells within reach: every standard cell within 20 um of an island's centre | the plan's 20 um | \- | \- | bank: all, the farthest 19.8 um; top: 1,957 of 73,494 beyond, the farthest 28.3 um (spare check, r15; open) | as release 1.2: 1,957 top cells beyond, the farthest 28.3 um (spare check, r17; open) |
| spare cells added, share of the level's standard cells | about 1.5% bank, 1% top, at most 2% | \- | \- | 1.61% bank, 1.14% top (r15) | none added; 13 of the top's 826 used, 754 spares still tied (r17) |

The throughput goal counts rows summed by the four banks per 1,000 cycles
on a stream that gives the banks equal work. On the present stream, grouped
in fours within each bag only, the same run measures 498
(`rows_per_kcycle_bagwise`, recorded without a bound). That figure may stay
below 500 because a bag's rows beyond a multiple of four go to banks at
random, so one bank can get more than its quarter for a while and the
cluster waits on it. The specification's section on size and throughput
gives the count.

## What is closed and what is open

Closed for release 1.3 (runs r17 and r18): the RTL and testbench patch pair (bench, 100% of
lines and branches, mutants 29 of 30 with the earlier survivors, five
planted faults each caught), the metal-only stage with its start check and
its failing case, the whole and release sign-off runs, the own checks but
the top's reach, the hand-off views of all four releases with the 1.3
spare table marking the used cells, and the documents (interface,
specification, design review rows T1 to T4, integration notes, release
note), and the clean rebuild by `make signoff` with each step's time
(112 minutes, run r18).

Open for release 1.3:

- The landing checks (`.ci/run`) have not run on release 1.3's commits.
- The top's spare reach and the islands planned twice into one stretch of
  the sketch channel, both from release 1.2, cannot be closed in metal and
  stay listed.
- `make handoff` after `make signoff` misses the sign-off parasitics and
  run records of releases 1.0 to 1.2, which only their whole runs
  (`make signoff-all`) make, and fails on those misses.

Closed for release 1.2: both levels' spare stages (start checks, islands,
tie routes, fill, GDS), their whole and release sign-off runs, the spare
check of the bank, the scan scripts' rule for spare flops with its failing
cases, the own checks of release 1.2, its hand-off views with a spare table
for each level, and the documents (specification, design review rows P1 to
P4, integration notes, release note).

Open for release 1.2: the top's reach. 1,957 of the top's 73,494 standard
cells lie more than 20 um from every island's centre, the farthest 28.3 um,
in the spine's rows beside the partitions' pins and in its south-west
corner, which are full from edge to edge; no island fits there and no start
cell may move (three placements tried, run r15). The spare check fails on
it, so `make signoff` ends with that one listed miss, and
[signoff/pending](signoff/pending) holds it.

Closed for release 1.1: the ECO (its patch, layout stage, equivalence
proof, whole sign-off run, release run and own checks), the testbench's
directed cases for `HALVE_DONE` (every run passes, 100% of lines and
branches, mutants 29 of 30 with release 1.0's survivors, run r13), the
hand-off views of both releases under separate names (`make handoff`), the
flow's restarts by content (run r12), and the documents (specification,
interface, design review rows H1 to H9, integration notes, release note).

Closed for release 1.0 and unchanged: the protocol models (`make model`),
the RTL at full size, both levels through sign-off, the project's own
checks and the hand-off views.

Releases 1.0 and 1.1 have no open target or check. Every item below is a
known limit with its figure, not a miss.

Known limits, each without a failing check:

- The macros of the kit have typical views only, so every timing and power
  figure that rests on them is an estimate, and sign-off says so.
- Bags of fewer than 14 rows are bound by the drain path, not by the sum
  engines, and can fall below 500 rows per 1,000 cycles. Bags of more than
  32 rows in one bank can wait past the drain's preemption bound
  (specification, section "Size and throughput").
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
  thinnest flat hold slack is +3.7 ps at FF (+3.9 ps in release 1.1),
  after the 8 ps hold uncertainty (the specification's section on timing
  says where).
- The sign-off command's mutant draw puts no mutant into the ECO's new
  logic, so for it the directed cases rest on the bench's own checks and on
  14 mutants made by hand outside the repository. The same-cycle set and
  clear of `HALVE_DONE` is shown through a measurement of the register
  crossing that assumes every register's write takes effect, and every
  read samples, at the same point of the crossing.
- The sign-off command's mutant draw put no mutant into release 1.3's new
  logic either; five mutants made by hand outside the repository were each
  caught, and the five planted faults of the sign-off configuration are
  caught in every whole run. The same-cycle set and clear of `WINDOW_DONE`
  is placed with the same assumption about the register crossing as
  `HALVE_DONE`'s.
- The project's flat timing check (`make checks-flat-timing`) holds
  `scan_en` at 1 on the port in the shift mode, which takes the clock arc
  out of every clock gate, so its shift figures in every release cover the
  free-running flops only. The sign-off runs time the shift mode through
  the gates, and `make metal-paths` holds the flops' scan enables instead.
- ECO 1's gate that formed `HALVE_DONE`'s term of `irq_level` drives
  nothing in release 1.3, since a metal-only change removes no cell.
- Release 1.0's four-state runs (run r11) all used the testbench's seed 1,
  because the script gave the seed to the simulator only. It now gives it
  to both, and seeds 1 to 3 pass on both releases.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off of lock, design, bench, coverage and mutants of the bank and of release 1.3 (with its patches applied first), lock, design and bench of the cluster of releases 1.0 and 1.1, the bank through global placement with the flow's checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan and scan targets |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | the Murphi protocol models (needs `rumur`; not in CI) |
| `make place-all` | both levels through global placement, with reports and pictures under `build/` |
| `make bank-views`, `make cluster-views` | each level of release 1.0 to GDS, with its timing views at each corner and its abstract |
| `make eco-sources`, `make eco-synth` | the ECO's patches applied to a copy of the sources, and that copy synthesized with the release's script |
| `make eco-final` | the ECO on release 1.0's routed cluster, after the check of its final DEF's checksum, to the merged GDS |
| `make eco-equiv` | the ECO's routed netlist proven equal to the patched RTL (`make eco-equiv-bad` and `make eco-start-changed` show the proof and the start check failing on bad inputs) |
| `make spares-bank`, `make spares-cluster` | release 1.2's spare islands on release 1.1's routed bank and cluster, after the checks of their final DEFs' checksums, to GDS (`make spares-start-changed` shows the check failing on a changed start) |
| `make metal-sources`, `make metal-synth`, `make metal-final` | release 1.3: both patch pairs applied to a copy, its resynthesis, and the metal-only stage on release 1.2's routed cluster after the check of its final DEF's checksum, to the merged GDS (`make metal-start-changed` shows the check failing on a changed start) |
| `make signoff` | releases 1.0 to 1.3 from a clean checkout to GDS with every start check, the whole sign-off runs of bank 1.2 and cluster 1.3 and release 1.3's own checks, printing each step's time |
| `make signoff-all` | as `make signoff`, with the whole sign-off run of each level of each release, the hand-off views and the own checks of all four releases |
| `make checks`, `make eco-checks`, `make spares-checks`, `make metal-checks` | the project's own layout checks of release 1.0: rules, SLVT share, cluster-wide skew, flat timing and the rail drop as the chip sees it (`make checks-fail-cases` shows each failing on a bad input); of release 1.1 with its scan shift, four-state and floorplan checks; of release 1.2 with the spare check (`make checks-spares`) and the scan scripts' spare rule; and of release 1.3 with the spare check against the used list, the new endpoints' slack and the hold of the touched clock leaves' flops (`make metal-paths`), each with its failing cases |
| `make scanshift`, `make fourstate` | scan shift simulation of every chain, and the four-state reset simulation, of release 1.0 |
| `make handoff` | the hand-off views of all four releases under `build/handoff/` with their manifest (integration notes, section "Hand-off views"); `make handoff-record-1.0` to `-1.3` copy each release's excerpts and tables into `runs/` and `doc/generated/` |

Stages are made again only when the content of their inputs changes (run
r12), so a new checkout on a kept build folder makes nothing.

`.ci/run` runs the targets of `make test`, each to its own verdict, and
prints each target's time. The bank's and the ECO's function checks run
side by side with five cores each, release 1.0's cluster on one, beside the
flow checks on four. Release 1.0's cluster RTL is locked, so its coverage
and mutants run only in the whole sign-off run of `make signoff`. In a
fresh clone of f52a0cb with an empty HOME, on an otherwise idle machine, it
passed all ten in 824 s (13.7 minutes) against the aim of 20 (run r14). The
ECO's function checks (bench, coverage and mutants) are the longest, at
823 s, then the bank's at 437 s and release 1.0's cluster lock, design and
bench at 240 s. An earlier run of d3a714b beside the ECO's whole sign-off
run at 12 jobs took 1,238 s. Release 1.2 adds the spare-flop case to the
floorplan check's bad inputs in CI; a fresh clone of e27dec6 with an empty
HOME passed all ten in 1,066 s beside a clean rebuild's sign-off runs
(run r16). Release 1.3 moves the coverage and mutants from release 1.1's
cluster to release 1.3's, whose bench is longer (6.6 s of simulation
against 4.7 s); `.ci/run` has not been timed on it.

`build/` is the output folder; it may be a link to a cache folder. The tools
the project needs are the sign-off command `signoff` (only its SIGNOFF PASS
signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout and
Verilator, and the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
the steps each one runs. At 12 to 14 cores a whole sign-off run takes about
15 minutes for the bank and 35 for the cluster, and the machine used at most
25 GB while the cluster's ran (run r11). A bank run fits beside a cluster
run, which `make signoff` uses; run no two cluster runs at once.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of release 1.0, locked: `common/` (FP32 adder, wrappers of macros, clock gate and synchronizers), `bank/`, `top/` |
| `eco/` | ECO 1 and release 1.3 as patches to the RTL and the testbench, and release 1.0's final DEF checksum |
| `metal/` | release 1.2's final cluster DEF checksum, the start of release 1.3, and the list of the spares that release 1.3 uses |
| `spares/` | release 1.1's final DEF checksums of both levels, the starts of release 1.2 |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `model/` | the cluster testbench, the four-state testbench, the reference model and the Murphi models |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, pins, power grid, padding, scan, clock tree and stage scripts, the content records, the ECO's stage (`flow/embc_cluster_eco/`), the spare stages (`flow/spares/`) and the metal-only stage (`flow/embc_cluster_metal/`) |
| `checks/` | the project's own layout checks |
| `tests/` | the floorplan and scan target check and its bad cases |
| `tools/` | tool settings, the synthesis script and tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each run that decided something, sign-off figures and pictures |
