# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Routed partition (partition run 7), SRAM wall on the west, lane logic on the east](runs/rme_cluster_final.png)

![Routed top (top run 5), M9 straps over the four partitions and the spine](runs/rme_top_final.png)

The design is **not signed off**. The partition is routed to GDS and its
full sign-off is SIGNOFF OPEN with 27 checks passed and only the mutant
draw open (25 of 30 caught against a bar of 26; runs: cluster 17). The
top's last routed layout is top run 5, whose full sign-off passed 18
checks and left 12 open (runs: top 5d). Top run 6, which carries the RTL,
pin, power-grid and crossing fixes for most of those, reached global
route in this pass and is not routed.

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
on partition run 7 (runs: cluster 17); bench figures from `signoff run
--only lock,design,bench,coverage,mutants` on `signoff/rme_top.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +1.1 ps | runs: cluster 17 |
| Hold, partition routed, every corner | >= 0 | +1.2 ps FF, +7.3 ps TT, +11.1 ps SS | runs: cluster 17 |
| Setup at SS, top routed | >= 0 | -80.6 ps on 130 of 20,985 endpoints on the context-store path (top run 5); that path is registered in top run 6, which is not routed | runs: top 5d, top 6 |
| Partition clock tree from its pin | 300 ps | 268 ps at SS (sign-off), skew 73 ps | runs: cluster 17 |
| Top tree to the partition pins | 225 ps | FAIL: 259 to 306 ps at SS, routed (top run 5); 282 to 295 ps with placement wires in top run 6 | `make check-clock-tree`, runs: top 6 |
| Flat insertion, flat skew | 595 ps, 100 ps | FAIL: 629.9 ps and 204.8 ps derated at SS (skew 167.0 ps at TT, 144.9 ps at FF), top run 5 with partition run 6 | `make check-clock-tree`, runs: top 6 |
| Flat timing, every mode and corner | >= 0 | FAIL in 5 of 6 sessions on top run 5 with partition run 6: setup -80.6 ps at SS, hold -22.9 ps at FF and -9.4 ps at TT, -12.2 ps into a partition | `make check-flat-timing`, runs: top 6 |
| Top detailed route | no violation | 33 after 64 iterations at the M6 edge pins (top run 5); top run 6 has those pins on M4 and is not routed | runs: top 5d |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 12 | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 49,627 placed cells (sign-off size check passed) | runs: cluster 17 |
| Top size | about 12,000 own instances | 46,843 cells at global route, 4,959 of them hold cells | runs: top 5c |
| Top outline | near-square | 357.696 x 335.88 um (aspect 1.07) | runs: top 6 |
| Partition starting utilization | 54% | 53.9% (cells and macros over the core) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.03% partition, 0.04% top (its clock-tree database), 0.03% flat | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.361% VDD, 0.301% VSS (59.7 mW) | runs: cluster 17 |
| Static IR in the top, virus power | 1.9% per rail | 3.75% VDD, 3.17% VSS (top run 5); 1.49% and 1.42% on that layout with top run 6's M8 and M9 straps, in a trial | runs: top 5d, top 6 |
| Static IR at 1.25 times virus power, both levels | 3% per rail | FAIL: 5.14% VDD, 4.34% VSS (top run 5 with partition run 7) | `make check-ir-combined`, runs: top 6 |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches (top configuration, CI of commit 8dccd3e); 100% lines, 98.7% branches (partition configuration) | signoff `coverage` in CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw); 25 of 30, 17 of 20 (partition draw; bar 26) | signoff `mutants` |
| Bench time | 12 runs under 40 s | 15.6 s for 11 runs | signoff `bench` |
| CI time | about 20 minutes | 8 min 17 s in a clean clone of commit 8dccd3e, 5 jobs | `.ci/run` |

## State

RTL freeze is declared at commit 7f36766: later RTL changes need a reason
from a report, a review or a failing test, named in the commit. The last
changes before it came from the reports of top run 5 (the context-store
write grant as a register with a one-hot select, the dispatcher's
two-beat flag) and from sign-off's design check (the assertion arming as
plain RTL).

Closed, from the commit that carries this README: the specification,
interface and review table (`doc/`), the reference model and rule
compiler, the Murphi models of flow ownership (`make model`), the full RTL,
the bench (11 runs, all pass, 15.6 s; also from a random start,
`tb/run_bench.sh --random-start`), coverage, the constraints by mode, the
sign-off configuration, the flow stages from synthesis to GDS and views
(`make flow`, `make handoff`, `make signoff`), the partition's layout with
its full sign-off, and the project's own checks.

Open, each with its figure in `signoff/pending`: the partition's mutant
draw (its five survivors change nothing at the top's ports); the top run
6 layout, which has not been routed (after repair, its global route
overflows at the mouth of the west channel, where the ingress pins meet
the ingress's first cells), and with it every top sign-off row of top
run 5; the tree to the
partition pins, the flat insertion, skew and timing, and combined IR (both
run on top run 5 and failed). The
scan-hold ECO lists no pin at either level in this pass, because its
incremental route stopped with DRT-1231 on the partition. The sizes are
above the plan.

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
