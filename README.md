# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Placed partition, SRAM wall on the west, lane logic on the east](runs/rme_cluster_place.png)

The design is **not signed off**. This version is placed at both levels;
clock trees, routing and GDS are not built yet.

## Targets and results

Figures are from the runs named beside them (records under `runs/`,
bench figures from `signoff run --only lock,design,bench,mutants` on
`signoff/rme_top.toml`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS with OCV, partition placed | 1.111 ns, slack >= -55 ps at placement | -2.5 ps | runs: cluster 4 |
| Core clock at SS with OCV, top placed | 1.111 ns, slack >= -55 ps at placement | -16.5 ps | runs: top 3 |
| Hold at placement (SS, ideal clocks) | >= 0 | +11.2 ps partition, +8.2 ps top | runs: cluster 4, top 3 |
| Hold at FF | >= 0 | not measured | open |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 11 (12 for a byte's second report) | bench `test=latency` |
| Partition size | about 25,000 instances | 45,341 cells at S = 6 | runs: cluster 4 |
| Top size | about 12,000 own instances | 36,668 cells | runs: top 2 |
| Partition starting utilization | 54% | 54.0% (cells and macros over the core) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| Top outline | near-square | 375.6 x 292.7 um | open |
| SLVT share | 28% at most | 0.0% partition, 0.1% top | `make check-slvt-share` |
| Insertion delay, skew | 595 ps, 100 ps | not measured, no clock tree | open |
| Static IR of the top floorplan, estimated virus power | 1.9% per rail (top share) | 1.84% VDD, 1.86% VSS at SS | runs: top ir 2 |
| Static IR at 1.25 times virus power, both levels, signed off | 3% per rail | not measured | open |
| Mutants | 26 of 30, 14 of 20 | bars met, 8 survivors | signoff `mutants` in CI |
| Bench time | 12 runs under 40 s | about 80 s for 11 runs | open |
| CI time | about 20 minutes | 9 min 22 s in a clean clone | `.ci/run` |

## State

Closed in this version, from the commit that carries this README: the
specification, interface and review table (`doc/`), the reference model
and rule compiler, the Murphi models of flow ownership (`make model`), the
full RTL, the bench (all 11 runs pass), the constraints by mode, the
sign-off configuration, and the flow through placement at both levels.

Open, each with its figure in `signoff/pending`: the sizes above the plan,
the top outline, the bench time, the mutant survivors, and everything from
the clock tree on (insertion delay, skew, routing, GDS, flat timing, IR,
DRC and LVS, hand-off views).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): pytest of the model, signoff lock, design, bench and mutants, the partition flow through global placement with its floorplan check, and `signoff run --early` on both levels |
| `make sim` | every bench run on the RTL with the project's own macro models |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make flow` | both levels through placement |
| `make checks` | the project's own checks: four-state reset, SLVT share, utilization, scan shift, and the clock-tree, flat-timing and IR scripts, which fail until routed databases exist |

## Tools

The project needs the `signoff` command installed on the machine; only its
SIGNOFF PASS counts as sign-off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, Python 3.11 with pytest, and rumur for the protocol models.
