# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Routed partition, SRAM wall on the west, lane logic on the east](runs/rme_cluster_final.png)

![Routed top, M9 straps over the four partitions and the spine](runs/rme_top_final.png)

The design is **not signed off**. This version is the first full pass:
the partition is routed to GDS and its full sign-off is SIGNOFF OPEN (25
checks pass; design, mutants and slack are open, each in
`signoff/pending`). The top is routed to GDS on a 69.12 um spine and has
run its full sign-off twice: the recorded run passes 18 checks and leaves
12 open, each with its row in `signoff/pending` (runs: top 5d).

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
(runs: cluster 13, partition run 6 after its scan-hold ECO); bench figures
from `signoff run --only lock,design,bench,coverage,mutants` on
`signoff/rme_top.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +7.4 ps | runs: cluster 13 |
| Hold, partition routed, every corner | >= 0 | -0.25 ps at FF on 3 of 15,608 endpoints (scan inputs); +5.7 ps TT, +13.2 ps SS | runs: cluster 13 |
| Setup at SS, top routed | >= 0 | -80.6 ps on 130 of 20,985 endpoints (dispatcher into the context-store SRAMs' write data); hold -22.9 ps at FF | runs: top 5d |
| Partition clock tree from its pin | 300 ps | 267 ps at SS (sign-off), skew 70 ps | runs: cluster 13 |
| Top tree to the partition pins | 225 ps | not met: 305 to 319 ps at SS with placement wires, since the northern pins lie 260 um from the south clk port | runs: top 5b |
| Flat insertion, flat skew | 595 ps, 100 ps | not met: 688 ps and 228 ps derated at SS, estimated at the top's global route (not routed figures) | runs: top 5, section 5 |
| Top detailed route | no violation | 33 after 64 iterations, all at the top's own M6 edge pins against its M6 straps | runs: top 5d |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 12 | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 49,958 placed cells (sign-off size check passed) | runs: cluster 13 |
| Top size | about 12,000 own instances | 46,843 cells at global route, 4,959 of them hold cells | runs: top 5c |
| Top outline | near-square | 358.56 x 335.88 um (aspect 1.07) | runs: top 5a |
| Partition starting utilization | 54% | 53.9% (cells and macros over the core) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.03% partition, 0.04% top (its clock-tree database), 0.03% flat | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.361% (59.7 mW) | runs: cluster 13 |
| Static IR in the top, virus power | 1.9% per rail | 3.75% VDD, 3.17% VSS (268.8 mW) | runs: top 5d |
| Static IR at 1.25 times virus power, both levels | 3% per rail | not run in this pass | open |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches (top draw) | signoff `coverage` in CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw); 24 of 30 (partition draw; bar 26) | signoff `mutants` |
| Bench time | 12 runs under 40 s | 14.4 s for 11 runs | signoff `bench` |
| CI time | about 20 minutes | 8 min 10 s in a clean clone of commit 21e2d48, 5 jobs | `.ci/run` |

## State

Closed, from the commit that carries this README: the specification,
interface and review table (`doc/`), the reference model and rule
compiler, the Murphi models of flow ownership (`make model`), the full RTL,
the bench (11 runs, all pass, 14.4 s; also from a random start,
`tb/run_bench.sh --random-start`), coverage, the constraints by mode, the
sign-off configuration, the flow stages from synthesis to GDS and views
(`make flow`, `make handoff`, `make signoff`), the partition's layout with
its full sign-off, the top's floorplan, clock tree and global route, and
the project's own checks.

Open, each with its figure in `signoff/pending`: the RTL's assertion
arming in an `ifdef SYNTHESIS` branch (sign-off's design check), the
partition's last three hold misses and its mutant draw, and at the top:
setup on the dispatcher's path into the context store, hold, slew, clock
slew, IR, the shorts at its own M6 edge pins, equivalence on the
partitions' scan inputs, two unlisted reset crossings, the tree to the
partition pins and the flat insertion and skew; flat timing and combined
IR were not run; the sizes are above the plan. RTL freeze is not declared,
because the assertion arming and the dispatcher's path into the context
store still call for RTL changes (runs: cluster 13 and top 5d).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): pytest of the model, signoff lock, design, bench, coverage and mutants, the partition flow through global placement with its floorplan check, and `signoff run --early` on both levels |
| `make sim` | every bench run on the RTL with the project's own macro models |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make flow` | both levels to GDS |
| `make handoff` | the top's hand-off views in `build/handoff` |
| `make signoff` | `make flow handoff`, then `signoff run` on the partition and the top, then `make checks` |
| `make checks` | the project's own checks: four-state reset, SLVT share, utilization, scan shift, clock tree, flat timing and combined IR |

## Tools

The project needs the `signoff` command installed on the machine; only its
SIGNOFF PASS counts as sign-off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with read_slang, KLayout, Verilator,
Icarus Verilog, Python 3.11 with pytest, and rumur for the protocol models.
