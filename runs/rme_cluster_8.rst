=======================================================
Partition run 8: even clock leaves, held clock cells
=======================================================

1 What changed
==============

The partition was rebuilt from global placement on the frozen RTL. The
placement is that of partition run 7, since the stitching change of this
run touches only the top's chains.

* The clock tree's leaves are evened out after the tree is built
  (``flow/clock_balance.tcl``). In partition run 7 the flops behind single
  clock gates were reached between 233 and 307 ps, and the ungated leaves
  came last. 757 BUFx2 cells now go ahead of the early leaves' clock
  inputs, aimed at the 98th percentile of the flops' leaves, with the
  SRAM leaves 20 ps ahead of it.
* Clock cells are held in place (FIRM) once the tree stage is done, so
  that later legalization does not move the tree that the hold repair was
  computed on (1,577 cells).
* Design rules are repaired once more after the hold repair at global
  route.
* The scan-hold ECO lists the scan inputs below 2 ps of hold slack, and
  gives each new cell a free site on either side.
* Detailed routing runs on 14 threads, as at the top.

2 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           -1.6         -2.0        +11.1       n/a       12,910 (55%)
   clock tree          +2.2         0           +2.2        n/a       13,431 (57%)
   global route        -4.8         -18.2       +2.2        0         13,460 (58%)
   ==================  ===========  ==========  ==========  ========  ======================

The clock tree stage placed 2,956 hold cells, against 2,260 in partition
run 7. Detailed routing took 5 iterations and 35.5 minutes on 14 threads,
and ended with no violation.

3 Clock tree
============

Read by the sign-off's way (nominal at SS, ideal driver at ``clk``, routed
parasitics), the flops are reached at 252.7 to 292.3 ps and the SRAMs at
228.5 to 258.0 ps, against 200.2 to 285.5 ps over all sinks in partition
run 7.

Placement wires, on which the leaves are evened out, predicted the routed
arrivals of the flops to within 3.1 ps (one standard deviation), 6.6 ps
late on average. The SRAM leaves came 13 to 41 ps earlier than predicted,
so their lead over the flops came out at about 40 ps in place of 20 ps.
Global-route wires predicted the flops 20.8 ps late on average with the
same spread, so they give no better estimate for the balancing.

4 Scan-hold ECO
===============

The first sign-off of this run, before the ECO, missed hold by 2.4 ps at
FF on one scan input::

    fail hold/func/FF: -0.002408 ns (at least 0), u_lane_0/u_slot_buffer/g_slot[2].g_entry[2].stored[68]$_DFF_P_/QN to u_lane_0/g_staged[1].word[29]$_DFF_P_/SI; 1 of 15608 endpoints miss, by 0.002408 ns in all

The ECO's own extraction read that pin at -4.2 ps, and 37 scan inputs
below 2 ps. It placed 37 delay cells with a free site on either side and
routed 724 nets again around 334 cells. The incremental route went
through the third pass, where partition run 7's had stopped with
DRT-1231, and ended with 0 violations after 4 passes (31.6 minutes on
8 threads).

5 Sign-off
==========

The full run of ``signoff/rme_cluster.toml`` on the final layout took
about 20 minutes on 6 cores, beside the top's flow. Its first verdict,
SIGNOFF FAIL with 26 checks passed, failed only on hold at FF::

    fail hold/func/FF: -0.000151 ns (at least 0), u_lane_1/f_byte[1]$_DFF_P_/QN to u_lane_1/u_slot_buffer/g_slot[3].g_entry[3].stored[64]$_DFF_P_/SI; 1 of 15608 endpoints miss, by 0.000151 ns in all

This scan input lay above the ECO's 2 ps in its own extraction. The miss
stands in ``signoff/pending`` (``rme_cluster:slack``), and the second,
recorded run gave::

    SIGNOFF OPEN rme_cluster (not signed off): 26 passed; open: slack

The mutant draw passes with the partition-level testbench
``tests/rme_cluster_link_tb.sv`` (runs ``test=link`` and ``test=config``),
listed as an ``[[extra_bench]]``. It drives the partition's ports alone
and catches mutants 3, 19, 20 and 29, which change nothing at the top's
ports. Sign-off notes that an extra bench does not count at a release::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: survivor 7 (all): rtl/rme_clock_gate.sv:12: u_lane_0.u_slot_buffer.g_slot[0].g_entry[0].u_gate.clk inverted at pin CLK of u_lane_1.u_report.g_entry[8].u_gate.u_icg

Mutant 7 clocks report entry 8 of lane 1 half a cycle early with the same
data, which no port shows.

.. table:: Sign-off figures

   ================================  ===================  ===================
   Figure                            Partition run 7      Partition run 8
   ================================  ===================  ===================
   Setup slack, SS                   +1.1 ps              +0.5 ps
   Hold slack, FF                    +1.2 ps              -0.15 ps
   Hold slack, TT                    +7.3 ps              +2.5 ps
   Hold slack, SS                    +11.1 ps             +9.9 ps
   Clock latency, SS                 268 ps               292 ps
   Clock skew, SS                    73 ps                34 ps
   Port skew, SS                     31 ps                19 ps
   Clock slew                        n/a                  36.6 ps
   Static IR, virus power            0.361% VDD, 0.301%   0.361% VDD, 0.300%
   Power, test=virus at TT           59.7 mW              60.0 mW
   Placed cells                      49,627               51,021
   Utilization                       57.1%                57.6%
   Mutants                           25 of 30, 17 of 20   29 of 30, 17 of 20
   Coverage, lines and branches      100%, 98.7%          100%, 100%
   DRC markers in judged rules       0                    0
   ================================  ===================  ===================

6 Open after this run
=====================

* The SRAM leaves should aim at the flops' target itself, since their
  placement estimate is about 20 ps slower than their routed arrival
  relative to the flops. The top does so in top run 8.
* The scan-hold ECO's margin: 2 ps in its own extraction left one scan
  input 0.15 ps short at FF in sign-off.
* The mutant draw rests on the extra bench, which a release does not
  count: the design's own bench alone catches 25 of 30.
