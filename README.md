# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Routed partition (partition run 7), SRAM wall on the west, lane logic on the east](runs/rme_cluster_final.png)

![Routed top (top run 7), M9 straps over the four partitions and the spine](runs/rme_top_final.png)

The design is **not signed off**. The partition is routed to GDS and its
full sign-off is SIGNOFF OPEN with 27 checks passed and only the mutant
draw open (25 of 30 caught against a bar of 26; runs: cluster 17). The
top (top run 7, on the frozen RTL) is routed to GDS with no router
violation, and its full sign-off is SIGNOFF OPEN with 23 checks passed,
among them drc, lvs, routing and IR, and 7 open: slack, electrical,
clocks, crossings, equiv, rtl and levels (runs: top 7d).

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
on partition run 7 (runs: cluster 17); bench figures from `signoff run
--only lock,design,bench,coverage,mutants` on `signoff/rme_top.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +1.1 ps | runs: cluster 17 |
| Hold, partition routed, every corner | >= 0 | +1.2 ps FF, +7.3 ps TT, +11.1 ps SS | runs: cluster 17 |
| Setup at SS, top routed | >= 0 | -91.7 ps on 11 of 21,007 endpoints, the core reset into the ingress's clock-gate enables | runs: top 7d |
| Hold, top routed, every corner | >= 0 | -24.5 ps FF on 128 endpoints, -15.9 ps TT, -5.6 ps SS | runs: top 7d |
| Partition clock tree from its pin | 300 ps | 268 ps at SS (sign-off), skew 73 ps | runs: cluster 17 |
| Top tree to the partition pins | 225 ps | FAIL: 214.2 to 245.1 ps at SS, three of four pins over (top run 7) | `make check-clock-tree`, runs: top 7 |
| Flat insertion, flat skew | 595 ps (551 ps through both trees), 100 ps | FAIL: insertion 561.3 ps derated at SS, met against 595 ps and 10.3 ps over 551 ps through both trees; skew 187.6 ps derated at SS, 159.0 ps at TT, 142.4 ps at FF (top run 7 with partition run 7) | `make check-clock-tree`, runs: top 7 |
| Flat timing, every mode and corner | >= 0 | FAIL in 6 of 6 sessions on top run 7 with partition run 7: setup -91.7 ps at SS, hold -24.5 ps at FF, -15.9 ps at TT, -5.6 ps at SS, -15.8 ps into a partition at FF | `make check-flat-timing`, runs: top 7 |
| Top detailed route | no violation | 0 after 52 iterations (58 min on 14 threads); sign-off routing, drc and lvs pass | runs: top 7c, top 7d |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 12 | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 49,627 placed cells (sign-off size check passed) | runs: cluster 17 |
| Top size | about 12,000 own instances | 45,101 cells in the routed layout, 4,053 of them hold cells (taps and fill left out) | runs: top 7 |
| Top outline | near-square | 357.696 x 335.88 um (aspect 1.07) | runs: top 7 |
| Partition starting utilization | 54% | 53.9% (cells and macros over the core) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.04% partition, 0.19% top, 0.06% flat (routed layouts of partition run 7 and top run 7) | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.361% VDD, 0.301% VSS (59.7 mW) | runs: cluster 17 |
| Static IR in the top, virus power | 1.9% per rail | 1.45% VDD, 1.39% VSS (sign-off passes) | runs: top 7d |
| Static IR at 1.25 times virus power, both levels | 3% per rail | 2.26% VDD, 2.11% VSS, no 20 um region above 2.5% (top run 7 with partition run 7) | `make check-ir-combined`, runs: top 7 |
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
(`make flow`, `make handoff`, `make signoff`), the layouts of both levels
with their full sign-off runs, the top's power grid (IR inside the limit
alone and with the partitions), and the project's own checks.

Open, each with its figure in `signoff/pending`: the partition's mutant
draw (its five survivors change nothing at the top's ports); the top's
timing (setup at SS on the core reset into the ingress's clock gates, hold
at FF and TT, slew and clock slew), its scan chain 9, which ends on a
synchronizer's first stage, and its equivalence on the partitions'
scan inputs; the tree to the partition pins, the flat skew, and flat
timing. The scan-hold ECO lists no pin at either level, because its
incremental route stopped with DRT-1231 at both levels. The sizes are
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
