# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Floorplan of the top in top run 15 (the one build): the four partitions (green) around the spine, the context-store SRAMs and the report-queue SRAM in the spine (yellow), the spine's standard cells (grey) and the nets of the west, east and south pins](runs/rme_top_final.png)

Both levels, as built by the flow of commit 8f54a20, pass the sign-off
command, also with its release bars (`signoff run --release`), and every
own check passes; the flow has changed since and is not yet signed off
(section State). The
partition (partition run 10: partition run 9's routed layout after a
clock trim that changes no wire) is routed to GDS and signed off, SIGNOFF
PASS with 28 checks passed (runs: cluster 25) with its own bench, the
partition-level `tb/rme_cluster_tb.sv`, which passes the mutant draw at a
release bar on its own (run record "Partition bench 1"). The top (top
run 13: top run 9's routed layout after two ECO rounds, a last-fix stage and a clock trim, on the frozen RTL) is routed
to GDS with no router violation and signed off, SIGNOFF PASS with
31 checks passed; setup passes at +10.9 ps at SS and hold at +4.9 ps
at FF (runs: top 13a). Flat timing of both levels passes in every mode
and corner, and the flat skew reads 91.4 ps derated at SS against 100 ps.

## Targets and results

Figures are from the runs named beside them (records under `runs/`). The
partition's sign-off figures are from `signoff run signoff/rme_cluster.toml`
on partition run 10 (runs: cluster 25), the top's from `signoff run
signoff/rme_top.toml` on top run 13 (runs: top 13a), and the own checks
from `make checks` targets on both routed levels of those runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +6.5 ps | runs: cluster 25 |
| Hold, partition routed, every corner | >= 0 | +1.9 ps FF, +5.7 ps TT, +13.8 ps SS | runs: cluster 25 |
| Setup at SS, top routed | >= 0 | +10.9 ps (func; shift +371.9 ps) | runs: top 13a |
| Hold, top routed, every corner | >= 0 | +4.9 ps FF, +8.6 ps TT, +8.3 ps SS (func and shift) | runs: top 13a |
| Partition clock tree from its pin | 300 ps | 279 ps at SS (sign-off), skew 21.5 ps (291 ps and 32.2 ps before the trim); 240.0 to 271.8 ps with an ideal clock at the pin | runs: cluster 25, `make check-clock-tree` |
| Top tree to the partition pins | 225 ps | 198.8 to 201.9 ps at SS (top run 13) | `make check-clock-tree`, runs: top 13a |
| Flat insertion, flat skew | 595 ps (551 ps through both trees), 100 ps | insertion 501.1 ps derated at SS, also through both trees; skew 91.4 ps derated at SS, 88.0 ps at TT, 88.1 ps at FF; nominal 46.0, 52.7 and 58.6 ps against the 50 ps target (top run 13 with partition run 10) | `make check-clock-tree`, runs: top 13a |
| Flat timing, every mode and corner | >= 0 | passes in all 6 sessions, worst hold 1.9 ps at FF, worst setup 10.3 ps at SS (top run 13 with partition run 10) | `make check-flat-timing`, runs: top 13a |
| Top detailed route | no violation | 0 (the last-fix stage's full route of top run 11, 97.0 min on 12 threads, unchanged in top run 13); sign-off routing, drc and lvs pass | runs: top 13a |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 8,000 (7,754 with two-beat bursts) | bench `test=virus` |
| Lane SRAM reads, power-virus window | every lane SRAM read every cycle | 2,050 of 2,050 edges for each of the 32 lane SRAMs at the top and the 8 of the partition's bench | `make check-virus-reads`, runs: top bench 2 |
| Report latency, uncontended | 13 cycles | 11 for a byte's first report, 12 for its second | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 51,263 placed cells (sign-off's size check passes) | runs: cluster 25 |
| Top size | about 12,000 own instances | 46,557 placed cells (taps and fill left out) | runs: top 13a |
| Top outline | near-square | 357.696 x 335.88 um (aspect 1.07) | runs: top 7 |
| Partition starting utilization | 54% | 54.0% (cells and macros over the core, with scan flops) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 0.48% partition, 0.62% top, 0.50% flat (routed layouts of partition run 10 and top run 13) | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.344% VDD, 0.296% VSS (60.1 mW, the partition bench's virus run) | runs: cluster 25 |
| Static IR in the top, virus power | 1.9% per rail | 1.46% at worst (sign-off passes, 271.5 mW) | runs: top 13a |
| Static IR at 1.25 times virus power, both levels | 3% per rail | 2.27% VDD, 2.12% VSS, no 20 um region above 2.5% (top run 13 with partition run 10) | `make check-ir-combined`, runs: top 13a |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches (top configuration, top run 13's sign-off); 100% lines, 100% branches (partition configuration, by its own bench alone) | signoff `coverage`, runs: top 13a, cluster 25 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw, top run 13's sign-off); 29 of 30, 18 of 20 (partition draw, by its own bench alone, as at a release), whose three survivors are proved to change no port | signoff `mutants`, `make proofs`, runs: top 13a, partition bench 2 |
| Bench time | 12 runs under 40 s | 25.5 s for the top's 12 runs and 2.4 s for the partition's 12, each in a sign-off run beside other jobs | signoff `bench`, runs: top 10a, partition bench 2 |
| CI time | about 20 minutes | 9 min 11 s in a clean clone of commit 665ee0e and 12 min 41 s for commit c3e95ff, 5 jobs passed each time, beside detailed routes on 10 to 14 threads (about 29 min for commit 974e01e, niced, beside a detailed route and mutant and bench runs) | `.ci/run` |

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
the bench (12 runs, all pass, 25.5 s in top run 10's sign-off, and passing in top run 13's; also from a random start,
`tb/run_bench.sh --random-start`), the partition's own bench
`tb/rme_cluster_tb.sv` (12 runs at the partition's pins, all pass, also from a random start), the proofs that the partition's three surviving mutants change no port (`make proofs`), coverage, the constraints by mode, the
sign-off configuration, the flow stages from synthesis to GDS and views
(`make flow`, `make handoff`, `make signoff`), the layouts of both levels
with their full sign-off runs, the clock trees (flat skew within its limit at every corner), the top's power grid (IR inside the limit
alone and with the partitions), and the project's own checks.

Open, each with its figure in `signoff/pending`: the top's global-route
fault (`top_eco_route`, a `tool:` row), the sizes above the plan, the top
draw's four mutant survivors, which sign-off counts although `make formal`
proves each, and the burst rate.

The flow in this commit is not the one that built partition run 10 and
top run 13. Those runs came from commit 8f54a20's flow, which is the last
one run end to end and signed off at both levels. Since then the flow has
changed at its causes (specification sections 7.1, 7.4 and 7.5, run
records "Top run 14" and "Partition run 11"):

- The top's constraints carry the 320 ps slew limit in both modes, so
  every stage repairs against it, and every report and hold list is timed
  on its SPEF read back.
- The top's rows stop 4 um short of the inner partition corners, where
  the first global route of the one build overflowed (33 edges).
- Far clock gates of the top's sparse clock leaves get chains of feed
  buffers, since the global route took one such leaf over about 300 um
  (666 ps of slew).
- The top's global route keeps the platform's layer RC. A layer RC
  calibrated on the routed wires of top runs 14 and 14b read the data
  paths closely but the clock nets far late (hold -147.6 ps at the first
  global route of the one build), so no stage sets it.
- One ECO round follows the top's detailed route. It loads the global
  routes before it opens an incremental route, since one opened on a
  database read from disk loads none (GRT-0703), gives the changed nets
  new guides, and routes the whole top again in detail along the kept
  guides. The second round and the last-fix stage are gone.
- The clock trim judges TT and FF as well as SS, and it mends setup
  still under its margin with SLVT twins of data cells, which change no
  wire.
- `make signoff` runs each sign-off part as soon as what it reads is
  built, so the partition's sign-off and the checks of the RTL run beside
  the top's flow, and it keeps a part whose inputs have not changed.

The one build, `make -j2 signoff` in a fresh checkout with an empty build
folder under /var/cache, has signed off its partition: partition run 11,
SIGNOFF PASS with 29 checks passed, setup +6.6 ps at SS and hold +2.8 ps
at FF (runs: cluster 26). Its top, top run 15, was built to GDS and
hand-off views by the committed flow after five global-route attempts
(run record "Top run 15"): routed setup -15.6 ps, +16.8 ps after the ECO
round, and the final stage read +16.79 ps of setup and +3.47 ps of hold.
It is not signed off. Its sign-off run failed on two checks:

- `macros`: the top was placed with the partition's abstract from its
  routed database, and the partition's clock trim changed that
  abstract's Vt-layer and M1 obstructions afterwards.
- `record`: the wire length (527,980 um) differs from the recorded top
  run 13, since no sign-off of this top has been recorded yet.

The clock-tree check also failed: flat skew 135.1 ps derated at SS
against 100 ps, and two partition pins at 237.8 ps against the top tree's
225 ps (pending row `clock_tree_top`). The SLVT share, utilization,
scan-shift, four-state and virus-read checks passed, flat timing passed
at every corner (worst hold 0.0 ps at FF, no margin), and the combined
IR check passed (2.25% VDD, 2.12% VSS at 1.25 times the virus power). So the table above
still gives top run 13's and partition run 10's figures.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): pytest of the model, signoff lock, design, bench, coverage and mutants and `signoff run --early` on both levels, and the partition flow through global placement with its floorplan check |
| `make sim` | every bench run on the RTL with the project's own macro models |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make proofs` | the SBY proofs of the partition's surviving mutants (outside CI) |
| `make formal` | the SBY proofs of the four mutant survivors of the top's draw (outside CI) |
| `make flow` | both levels to GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff`, read back at the end (integration notes, section 6) |
| `make signoff` | both levels to GDS with their views, `signoff run` on each level and every own check, each part as soon as its inputs are built; logs and exit codes in `build/status` |
| `make checks` | the project's own checks: four-state reset, SLVT share, utilization, scan shift, clock tree, flat timing, combined IR with the region table against the base grid, and the lane SRAM reads of the virus runs |

## Tools

The project needs the `signoff` command installed on the machine; only its
SIGNOFF PASS counts as sign-off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with read_slang, KLayout, Verilator,
Icarus Verilog, Python 3.11 with pytest, and rumur for the protocol models.
