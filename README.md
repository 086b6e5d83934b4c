# kamacite-rme

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, in ASAP7 at 900 MHz. Payload enters on a
128-bit AXI4-Stream tagged with a flow ID, eight match lanes scan one byte
each per cycle, and every match leaves as a 64-bit report beat. Rule tables
are loaded over APB. The block is four copies of the hardened partition
`rme_cluster` (two lanes, eight SRAMs each) around the top `rme_top` (the
dispatcher, context store, report path and registers, three SRAMs).

![Floorplan of the top in top run 17: the four partitions (green) around the spine, the context-store SRAMs and the report-queue SRAM in the spine (yellow), the spine's standard cells (grey) and the nets of the west, east and south pins](runs/rme_top_final.png)

The RTL of this commit carries two repairs of the scan rate made after
RTL freeze: the lane report buffer (11 entries, with the report that
leaves in the same cycle not counted against the room) and five cycles
between table commands, so that a fill's row writes fall on the four
slots in turn. Both levels of this RTL are routed to GDS and signed off:
the partition (partition run 13) with SIGNOFF PASS and 29 checks passed,
and the top (top run 18) with SIGNOFF PASS and 31 (runs: cluster 28, top
18a). These are the layouts of partition run 12 and top run 17 with more
clock cells swapped to their SLVT twins by a clock-ceiling stage. The
project's own clock-tree check misses the flat skew at SS by 4.8 ps
(section State). The result is rebuilt by make at commit 6764ca7, on
which `make signoff` ran (run record "Top run 18").

## Targets and results

Figures are from the runs named beside them (records under `runs/`), all
of the repaired RTL. The partition's sign-off figures are from `signoff
run signoff/rme_cluster.toml` on partition run 13 (runs: cluster 28), the
top's from `signoff run signoff/rme_top.toml` on top run 18 (runs: top
18a), both under `make signoff`, which also ran the own checks on both
routed levels (run record "Top run 18"). Bench figures are from run
records "Top bench 3" and "Top bench 4", CI on commits df3c9ba and
ed6172a and top run 17's sign-off.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at SS with OCV, partition routed | >= 0 at 1.111 ns | +4.5 ps | runs: cluster 28 |
| Hold, partition routed, every corner | >= 0 | +3.7 ps FF, +6.3 ps TT, +12.2 ps SS | runs: cluster 28 |
| Setup at SS, top routed | >= 0 | +16.5 ps (func; shift +367.5 ps) | runs: top 18a |
| Hold, top routed, every corner | >= 0 | +1.7 ps FF, +4.0 ps TT, +5.6 ps SS (func and shift) | runs: top 18a |
| Partition clock tree from its pin | 300 ps | 265.6 to 293.9 ps at SS from the pin (clock-tree check; 304.2 ps in partition run 12); skew 20.7 ps in sign-off | `make check-clock-tree`, runs: cluster 28, top 18a |
| Top tree to the partition pins | 225 ps | 211.1 to 214.3 ps at SS | `make check-clock-tree`, runs: top 18a |
| Flat insertion, flat skew | 595 ps (551 ps through both trees), 100 ps | insertion 537.2 ps derated at SS, also through both trees; skew missed at SS, 104.8 ps derated (108.3 ps in top run 17), met at TT (95.8 ps) and FF (93.7 ps); nominal 56.5, 58.1 and 62.4 ps against the 50 ps target | `make check-clock-tree`, runs: top 18a |
| Flat timing, every mode and corner | >= 0 | passes in all 6 sessions, worst hold 0.5 ps at FF (a top link register into `u_cluster_3`), worst setup 8.3 ps at SS | `make check-flat-timing`, runs: top 18a |
| Top detailed route | no violation | 0 (the ECO round's full route of top run 17, 101.1 min on 12 threads); sign-off routing, drc and lvs pass (also for top run 18, the same routes) | runs: top 17a, top 18a |
| Scan rate, power-virus run | 7,800 bytes per 1,000 cycles | 7,992 (7,760 with two-beat bursts) | bench `test=virus`, CI on commit df3c9ba |
| Scan rate with reports, 32 flows in turn | 8 bytes per cycle while reports average at most one per 16 bytes | 8,009 per 1,000 cycles with one report per 16 bytes and 7,995 with one per 32, against 7,997 with none | bench `test=backpressure`, run record "Top bench 3" |
| Table fill in full-rate traffic | 256 bubbles in each lane (2,048 bytes) | 1,776 bytes lost, longest ingress pause 34 cycles, fill access 1,346 core cycles | bench `test=backpressure`, run record "Top bench 3" |
| Lane SRAM reads, power-virus window | every lane SRAM read every cycle | 2,050 of 2,050 edges for each of the 32 lane SRAMs at the top and the 8 of the partition's bench | `make check-virus-reads`, runs: top bench 2 |
| Report latency, uncontended | 13 cycles | 11 for a byte's first report, 12 for its second | bench `test=latency` |
| Partition size | about 25,000 instances, ceiling 50,000 | 53,543 placed cells, 41,032 logic cells by sign-off's count (its size check passes at 75,000) | runs: cluster 27 |
| Top size | about 12,000 own instances | 45,837 placed cells (taps and fill left out), 35,954 synthesized | runs: top 17a |
| Top outline | near-square | 359.424 x 335.88 um (aspect 1.07) | runs: top 17a |
| Partition starting utilization | 54% | 53.9% (cells and macros over the core, with scan flops) | `make check-utilization` |
| Plain channels | 12 um at most | 11.88 um | `make check-utilization` |
| SLVT share | 28% at most | 1.06% partition, 0.56% top, 0.98% flat (partition run 13, top run 18) | `make check-slvt-share` |
| Static IR inside the partition, virus power | 0.5% per rail | 0.29% on each rail, 2.05 mV (60.5 mW, the partition bench's virus run) | runs: cluster 28 |
| Static IR in the top, virus power | 1.9% per rail | 1.55% VDD, 1.45% VSS (sign-off passes, 272.7 mW) | runs: top 18a |
| Static IR at 1.25 times virus power, both levels | 3% per rail | 2.30% VDD, 2.18% VSS, no 20 um region above 2.5% (top run 18 with partition run 13) | `make check-ir-combined`, runs: top 18a |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches (top configuration, top run 17's sign-off and CI on commits df3c9ba and ed6172a); 100% lines, 100% branches (partition configuration, by its own bench alone) | signoff `coverage`, runs: cluster 27, top 17a |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top draw, the sign-off of top runs 17 and 18 and CI on commits df3c9ba and ed6172a), whose four survivors are proved by `make formal` to change no port; 29 of 30, 18 of 20 (partition draw, by its own bench alone, as at a release), whose three survivors are proved to change no port | signoff `mutants`, `make proofs`, `make formal`, runs: cluster 27, top 17a, partition bench 3 |
| Bench time | 12 runs under 40 s | missed on the machine of run record "Top bench 4": 35.9 and 43.7 s of CPU for the top's 12 runs with the STATUS step, 41.8 s for the bench before it, and 54 s in CI's sign-off job on commit ed6172a (cause not analysed); earlier 15.1 s of CPU for the top's 12 runs on the repaired RTL, outside sign-off (25.5 s in top run 10's sign-off before the repairs); 2.4 s for the partition's 12 | signoff `bench`, run records "Top bench 3", "Top bench 4", "Partition bench 2" |
| CI time | about 20 minutes | 11 min 17 s in a clean clone of commit ed6172a, 5 jobs passed, on an otherwise idle machine; 11 min 9 s in a clean clone of commit 14ad21a, 5 jobs passed, niced beside `make -j3 signoff`; 8 min 34 s in a clean clone of commit db0491f, 5 jobs passed, on an otherwise idle machine; 9 min 39 s for commit 0b2fb22, niced beside `make -j3 signoff`; 21 min 45 s for commit df3c9ba, niced beside the top's ECO route on 12 threads; 9 min 11 s in a clean clone of commit 665ee0e and 12 min 41 s for commit c3e95ff, 5 jobs passed each time, beside detailed routes on 10 to 14 threads (about 29 min for commit 974e01e, niced, beside a detailed route and mutant and bench runs) | `.ci/run` |

## State

RTL freeze is declared at commit 7f36766: later RTL changes need a reason
from a report, a review or a failing test, named in the commit. Two have
been made since, both for the scan rate that the interface specification
gives (sections 4.1 and 6.3): the lane report buffer of 11 entries whose
room rule leaves out the report that leaves (commit edb6a72), and five
cycles between table commands (commit b4d0c81). Each has a step of the
bench run `test=backpressure` that fails on the RTL before it (run record
"Top bench 3").

Closed, from the commit that carries this README: the specification,
interface and review table (`doc/`), the reference model and rule
compiler, the Murphi models of flow ownership (`make model`), the full
RTL, the bench (12 runs, all pass on the repaired RTL, also from a random
start, `tb/run_bench.sh --random-start`), the partition's own bench
`tb/rme_cluster_tb.sv` (12 runs at the partition's pins, all pass, also
from a random start), the proofs of the partition's and the top draw's
mutant survivors (`make proofs`, `make formal`), coverage, the constraints
by mode, the sign-off configuration, the flow stages from synthesis to
GDS and views (`make flow`, `make handoff`, `make signoff`), both levels
of the repaired RTL with their full sign-off runs (partition run 13 and
top run 18, SIGNOFF PASS each under `make signoff`), and every own check
of the routed levels but the clock tree's (run record "Top run 18"). CI
runs coverage and mutants for both levels.

The bench's run `test=config` reads `STATUS` while a report waits at the
report port and while bytes wait in a lane, and expects IDLE at 0
(commit ed6172a, run record "Top bench 4"); it fails on a quiet counter
that traffic never clears. Top run 18's sign-off ran the bench before
that step. With the step, the bench, coverage and mutant parts of the
top's sign-off ran in CI only (SIGNOFF PARTIAL by design, all five parts
passed); `make signoff` was not run again.

Open, each with its figure in `signoff/pending`:

- The clock-tree check misses one of its limits on top run 18 with
  partition run 13: the flat skew at SS is 104.8 ps derated against
  100 ps, from lane 3's near registers of the top, the earliest sinks, to
  a flow-context register of `u_cluster_2`. The new clock-ceiling stage
  (`flow/clock_ceiling.tcl`) brought the partition's tree within its
  budget (293.9 ps from its pin against 300 ps; 304.2 ps in partition run
  12) and the top's own latest sinks 6.3 ps in, but the top's trim on the
  new partition views left the partition pins 5.9 to 7.9 ps later than in
  top run 17 (run record "Top run 18"). `make signoff` therefore ends with
  `signoff: FAIL status-check-clock-tree`, every other part passing.
- The top's global-route fault (`top_eco_route`, a `tool:` row, tried
  again on 2026-12-29 with the same result), the sizes above the plan,
  the top draw's four mutant survivors, which sign-off counts although
  `make formal` proves each, the burst rate, and the bench time, 35.9 to
  43.7 s of CPU for the top's 12 runs on this session's machine against
  40 s (run record "Top bench 4").

Top run 13 and partition run 10, signed off before the repairs, came from
commit 8f54a20's flow. That flow's two ECO rounds and last-fix stage of
the top are kept in `flow/earlier`, outside the build and CI, and run
only from a checkout of commit 8f54a20. The flow has since changed at its causes
(specification sections 7.1, 7.4 and 7.5, run records "Top run 14",
"Partition run 11", "Top run 16", "Top run 17" and "Top run 18"):

- The top's constraints carry the 320 ps slew limit in both modes, so
  every stage repairs against it, and every report and hold list is timed
  on its SPEF read back.
- The top's rows stop 4 um short of the inner partition corners, where
  the first global route of the one build overflowed (33 edges).
- Far clock gates of the top's sparse clock leaves get chains of feed
  buffers, since the global route took one such leaf over about 300 um
  (666 ps of slew).
- The top's global route keeps the platform's layer RC.
- One ECO round follows the top's detailed route. It loads the global
  routes before it opens an incremental route, since one opened on a
  database read from disk loads none (GRT-0703), gives the changed nets
  new guides, and routes the whole top again in detail along the kept
  guides. It leaves the clock leaves as routed.
- The clock trim judges TT and FF as well as SS, and it mends setup
  still under its margin with SLVT twins of data cells, which change no
  wire.
- Hold and slew misses left after the top's trim are mended by SLVT
  twins of the capturing clock cells and of the net's driver
  (`flow/last_fix.tcl`), which change no wire.
- After the trim at both levels, the sinks still late take SLVT twins of
  their own clock cells until each is under a ceiling a fixed spread
  above the earliest sink (`flow/clock_ceiling.tcl`), which changes no
  wire.
- After the top's trim, the partition instances take the trimmed
  partition abstract as their master, so that the top's layout names the
  abstract that sign-off reads.
- `make signoff` runs each sign-off part as soon as what it reads is
  built, and keeps a part whose inputs have not changed.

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
