# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Routed partition (partition run 9), SRAM wall on the west, lane logic on the east](runs/rme_cluster_final.png)

![Routed top (top run 11, whose wires and placement top run 12 keeps), M9 straps over the four partitions and the spine](runs/rme_top_final.png)

The design is **not signed off**: both levels pass the sign-off command,
but the project's own clock-tree check fails on the flat skew. The
partition (partition run 9) is routed to GDS and signed off, SIGNOFF PASS
with 27 checks passed (runs: cluster 23, repeated with the bench's config
test), which judged it through the top's bench. Its own bench is now the
partition-level `tb/rme_cluster_tb.sv`, which passes the mutant draw at a
release bar on its own; the function checks, power and IR were repeated
with it (run record "Partition bench 1"). The top (top run 12: top run 9's
routed layout after two ECO rounds, a last-fix stage and a clock-cell swap, on
the frozen RTL) is routed to GDS with no router violation and signed off,
SIGNOFF PASS with 30 checks passed; setup passes at +10.1 ps at SS and
hold at +3.6 ps at FF (runs: top 12a). Flat timing of both levels passes
in every mode and corner; the flat skew reads 132.8 ps derated at SS
against 100 ps, which needs tighter clock trees at both levels.

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
on partition run 9 (runs: cluster 23), the top's from `signoff run
signoff/rme_top.toml` on top run 12 (runs: top 12a), and the own checks
from `make checks` targets on both routed levels of those runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +6.9 ps | runs: cluster 23 |
| Hold, partition routed, every corner | >= 0 | +1.1 ps FF, +7.0 ps TT, +15.6 ps SS | runs: cluster 23 |
| Setup at SS, top routed | >= 0 | +10.1 ps (func; shift +371.9 ps) | runs: top 12a |
| Hold, top routed, every corner | >= 0 | +3.6 ps FF, +8.0 ps TT, +14.5 ps SS (func and shift) | runs: top 12a |
| Partition clock tree from its pin | 300 ps | 291 ps at SS (sign-off), skew 32 ps | runs: cluster 23 |
| Top tree to the partition pins | 225 ps | 201.9 to 221.0 ps at SS (top run 12) | `make check-clock-tree`, runs: top 12a |
| Flat insertion, flat skew | 595 ps (551 ps through both trees), 100 ps | FAIL: insertion 542.2 ps derated at SS, also through both trees (passes); skew 132.8 ps derated at SS and 109.8 ps at TT (fail), 99.4 ps at FF (passes); the partition's own spread, 241.5 to 290.8 ps from its pin, alone comes to 96 to 98 ps derated, and the top's own sinks span 122.7 ps derated at SS (top run 12 with partition run 9, as in top run 11; Clock-tree study 1) | `make check-clock-tree`, runs: top 12a |
| Flat timing, every mode and corner | >= 0 | passes in all 6 sessions on top run 12 with partition run 9 | `make check-flat-timing`, runs: top 12a |
| Top detailed route | no violation | 0 (the last-fix stage's full route of top run 11, 97.0 min on 12 threads, unchanged in top run 12); sign-off routing, drc and lvs pass | runs: top 12a |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Report latency, uncontended | 13 cycles | 12 | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 51,263 placed cells (sign-off's size check passes) | runs: cluster 23 |
| Top size | about 12,000 own instances | 46,557 placed cells (taps and fill left out) | runs: top 12a |
| Top outline | near-square | 357.696 x 335.88 um (aspect 1.07) | runs: top 7 |
| Partition starting utilization | 54% | 54.0% (cells and macros over the core, with scan flops) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.03% partition, 0.29% top, 0.08% flat (routed layouts of partition run 9 and top run 12) | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.360% VDD, 0.299% VSS (60.0 mW) | runs: cluster 23 |
| Static IR in the top, virus power | 1.9% per rail | 1.46% at worst (sign-off passes, 271.1 mW) | runs: top 12a |
| Static IR at 1.25 times virus power, both levels | 3% per rail | 2.27% VDD, 2.12% VSS, no 20 um region above 2.5% (top run 12 with partition run 9) | `make check-ir-combined`, runs: top 12a |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches (top configuration, top run 12's sign-off); 100% lines, 100% branches (partition configuration, by its own bench alone) | signoff `coverage`, runs: top 12a, partition bench 1 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw, top run 12's sign-off); 29 of 30, 18 of 20 (partition draw, by its own bench alone, as at a release) | signoff `mutants`, runs: top 12a, partition bench 1 |
| Bench time | 12 runs under 40 s | 25.5 s for the top's 12 runs and 2.3 s for the partition's 11, each in a sign-off run beside other jobs | signoff `bench`, runs: top 10a, partition bench 1 |
| CI time | about 20 minutes | 8 min 36 s in a clean clone of commit 023f61b, 5 jobs passed, beside one study on 4 threads (10 min 4 s for commit 8bfd603 alone on the machine) | `.ci/run` |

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
the bench (12 runs, all pass, 25.5 s in top run 10's sign-off, and passing in top run 12's; also from a random start,
`tb/run_bench.sh --random-start`), the partition's own bench
`tb/rme_cluster_tb.sv` (11 runs at the partition's pins, all pass), coverage, the constraints by mode, the
sign-off configuration, the flow stages from synthesis to GDS and views
(`make flow`, `make handoff`, `make signoff`), the layouts of both levels
with their full sign-off runs, the top's power grid (IR inside the limit
alone and with the partitions), and the project's own checks.

Open, each with its figure in `signoff/pending`: the flat skew (132.8 ps derated at SS, 109.8 ps at TT),
which needs tighter trees at both levels, since the partition's own spread
comes to 96 to 98 ps derated and the top's own sinks span 122.7 ps derated
at SS (run record "Clock-tree study 1"); and the slew limit on every pin, which
stands in `flow/rme_top.limits.sdc` until the next run of the top from
synthesis. The sizes are above the plan.

Top run 11 took top run 9's routed layout through two rounds of the
top's ECO stage (`flow/rme_top.eco.tcl`) and a last-fix stage
(`flow/rme_top.fix.tcl`, specification section 7.5), which repairs slew
to the limit on every pin, setup and hold on the extracted wires, and
routes again. Each route after a repair brought back a hold miss at one
scan input (-0.07 ps at FF) that the repair had read as met. Top run 12
adds a stage that changes no wire (`flow/rme_top.swap.tcl`): the cells of
the capturing flop's clock path below the point shared with the launch
are swapped for their SLVT twins, which have the same footprint, where
that gains hold without losing it elsewhere. Eight clock cells took that
miss to +4.65 ps and the worst hold to +3.6 ps (run record "Top run 12").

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
