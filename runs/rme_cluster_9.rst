=========================================================
Partition run 9: SRAM leaves at the target, retried ECO
=========================================================

1 What changed
==============

The partition was rebuilt from its placement (that of partition run 8) on
the frozen RTL.

* The SRAM leaves aim at the flops' target itself (``flow/cts.tcl``).
  Partition run 8 aimed them 20 ps ahead, and routed they came out about
  40 ps ahead of the flops, since their placement estimate is about 20 ps
  slower than the flops'.
* The scan-hold ECO lists the scan inputs below 4 ps of hold slack in its
  own extraction (``CLUSTER_ECO_MARGIN``), where partition run 8's 2 ps
  left one scan input 0.15 ps short at FF in sign-off.
* When the ECO's detailed route stops with DRT-1231 (a pin without access
  point), the new cells near the named pin, or all of them where none is
  near, move with 8 free sites on either side, the nets around their old
  and new places lose their wires, and the route runs again, up to three
  times (``flow/eco.tcl``).
* Global route repairs hold once or twice more after its incremental
  route while any endpoint misses it (``flow/global_route.tcl``); in this
  run hold read 0.0 ps there, so no round ran.

2 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   clock tree          +2.3         0           +2.2        n/a       13,454 (58%)
   global route        -33.2        -872.3      -11.5       0         before repair
   global route        -6.5         -15.1       +0.04       0         13,481 (58%)
   ==================  ===========  ==========  ==========  ========  ======================

The clock tree stage placed 3,178 hold cells (2,956 in partition run 8),
the worst before repair on an SRAM's write data (-37.2 ps), and evened
out 591 leaves with 766 BUFx2 cells to a target of 326.8 ps on placement
wires: the flops' leaves then lay at 312.8 to 333.6 ps and the SRAMs' at
315.6 to 331.5 ps. Global route repaired hold with 252 cells. Detailed
routing ended with no violation after 33.3 minutes on 14 threads.

3 Scan-hold ECO
===============

The ECO's own extraction listed 71 scan inputs below 4 ps, the worst at
-30.1 ps (``u_lane_1/u_merge/t_bound_age[29]``), far below partition run
8's worst of -4.2 ps. It placed 71 delay cells and routed 1,512 nets again.
The route stopped twice with DRT-1231, each time on the scan input of a
flop whose net had been routed again and that stood more than 2 um from
every new cell, so all 71 cells moved each time::

    [ERROR DRT-1231] Pin u_lane_0/g_context\[3\].rest\[93\]$_DFF_P_/SI does not have access point
    eco: route attempt 1 stopped with DRT-1231 at 'u_lane_0/g_context\[3\].rest\[93\]$_DFF_P_/SI'; 71 new cells move
    [ERROR DRT-1231] Pin u_lane_1/u_report/entry\[12\]$_DFF_P_/SI does not have access point
    eco: route attempt 2 stopped with DRT-1231 at 'u_lane_1/u_report/entry\[12\]$_DFF_P_/SI'; 71 new cells move

The third attempt ended with 0 violations after 5 passes (5,002, 836,
773, 10, 0), 31.3 minutes on 8 threads; the stage took 86 minutes in
all. The retry converged here, but its cause is not found: the pins that
lost their access lay away from the new cells, so a retry that moves the
cells is no proof against the next stop.

4 Sign-off
==========

A quick run of ``--only slack`` (own output folder) passed the slack
check with the pending row ``rme_cluster:slack`` still in place, so the row
was removed ahead of the full run::

    fail pending/*: nothing fails under the pending row rme_cluster:slack: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.006905 hold_slack_ns=0.001078

The full run of ``signoff/rme_cluster.toml`` (recorded) took about
16 minutes on 6 cores, beside the top's flow, and gave::

    SIGNOFF PASS rme_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant draw passes with the extra bench, as in partition run 8; sign-off
notes again that it does not count at a release::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. table:: Sign-off figures

   ================================  ===================  ===================
   Figure                            Partition run 8      Partition run 9
   ================================  ===================  ===================
   Setup slack, SS                   +0.5 ps              +6.9 ps
   Hold slack, FF                    -0.15 ps             +1.1 ps
   Hold slack, TT                    +2.5 ps              +7.0 ps
   Hold slack, SS                    +9.9 ps              +15.6 ps
   Clock latency, SS                 292 ps               291 ps
   Clock skew, SS                    34 ps                32 ps
   Port skew, SS                     19 ps                17 ps
   Clock slew, TT                    36.6 ps              39.2 ps
   Static IR, virus power            0.361% VDD, 0.300%   0.360% VDD, 0.299%
   Power, test=virus at TT           60.0 mW              60.0 mW
   Placed cells                      51,021               51,263
   Utilization                       57.6%                57.7%
   Mutants                           29 of 30, 17 of 20   29 of 30, 17 of 20
   Coverage, lines and branches      100%, 100%           100%, 100%
   DRC markers in judged rules       0                    0
   ================================  ===================  ===================

This is the first partition run that sign-off passes.

5 Open after this run
=====================

* The ECO's DRT-1231 stops: two of three route attempts stopped on pins
  away from the new cells. A full route of the signal nets on the ECO's
  guides would not depend on the old wires' access points.
* The mutant draw rests on the extra bench, which a release does not
  count.
