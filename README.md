# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Routed partition, SRAM wall on the west, lane logic on the east](runs/rme_cluster_final.png)

The design is **not signed off**. This version is the first full pass:
the partition is routed to GDS and has run the full sign-off, and the top
has its clock tree, but its global route was still removing overflow when
it was stopped, so it is not routed in detail and has no GDS yet.

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
(runs: cluster 8, the second full run of partition run 5); bench figures from `signoff run --only
lock,design,bench,coverage,mutants` on `signoff/rme_top.toml`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | -4.2 ps (3 of 15,608 endpoints) | runs: cluster 8 |
| Hold, partition routed, every corner | >= 0 | +1.2 ps (FF) | runs: cluster 8 |
| Setup at SS, top after its tree | >= 0 | -306 ps, hold -119 ps | runs: top 4b |
| Partition clock tree from its pin | 300 ps | 268 ps at SS (sign-off), 287.7 ps nominal (`make check-clock-tree`) | runs: cluster 8 |
| Top tree to the partition pins, flat insertion, flat skew | 225 ps, 595 ps, 100 ps | not met: partition pins at 365 to 405 ps, top registers at 497 to 721 ps | runs: top 4b |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 12 | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 50,153 placed cells (sign-off size check passed) | runs: cluster 8 |
| Top size | about 12,000 own instances | 40,451 placed cells | runs: top 4a |
| Top outline | near-square | 331.56 x 335.88 um | runs: top 4a |
| Partition starting utilization | 54% | 53.9% (cells and macros over the core) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.03% partition, 2.4% top, 0.47% flat | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.748% VSS (59.6 mW) | runs: cluster 8 |
| Static IR at 1.25 times virus power, both levels | 3% per rail | not measured, no top layout | open |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | signoff `coverage` in CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw); 24 of 30 (partition draw; bar 26) | signoff `mutants` |
| Bench time | 12 runs under 40 s | 14.4 s for 11 runs | signoff `bench` |
| CI time | about 20 minutes | 8 min 24 s in a clean clone, 5 jobs | `.ci/run` |

## State

Closed, from the commit that carries this README: the specification,
interface and review table (`doc/`), the reference model and rule
compiler, the Murphi models of flow ownership (`make model`), the full RTL,
the bench (11 runs, all pass, 14.4 s), coverage, the constraints by mode,
the sign-off configuration, the flow stages from synthesis to GDS and views
(`make flow`, `make handoff`, `make signoff`), the partition's layout with
its first full sign-off, and the project's own checks.

Open, each with its figure in `signoff/pending`: the partition's remaining
sign-off misses, the top's tree balance, congestion, off-grid pins of its mirrored partition copies and detailed route, the
top's GDS and full sign-off, flat timing and combined IR (which need the
top's layout), the sizes above the plan, and the mutant survivors. RTL
freeze is not declared, because the top's timing and the gate-level runs
still call for RTL changes (runs: cluster 8 and top 4a).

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
