=====================================================
Partition run 7: plain-RTL arming, clk pin, scan ECO
=====================================================

1 What changed
==============

The partition was rebuilt from synthesis on the RTL whose assertion
arming counters are plain RTL (no ``ifdef`` on a tool), which changes the
synthesized netlist (48,364 cells, 12,910 um2 at placement), so the
partition is 144.288 um wide (was 144.72 um).

* The ``clk`` pin lies 112 um from the partition's outer end, 50 um from
  its end at the channel (was 72 um), so that the top's northern feeds are
  40 um shorter.
* The scan-hold ECO was to list scan inputs below 12 ps, then 8 ps, of
  hold slack and size its delay cells to each pin's slack.

2 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           -1.6         -2.0        +11.1       n/a       12,910 (55%)
   clock tree          +3.9         0           +3.4        n/a       13,304 (57%)
   global route        -8.5         -58.5       -0.6        0         13,343 (57%)
   ==================  ===========  ==========  ==========  ========  ======================

Detailed routing took 8 iterations and 48 minutes on 8 threads, and ended
with no violation.

3 Scan-hold ECO
===============

With extracted wires, 1,904 scan inputs lay below 12 ps of hold slack
(11 below zero, the worst -24.1 ps), against 165 below 5 ps in run 6. The
ECO placed 1,906 delay cells legally, but its incremental detailed route
stopped in its third pass::

    [ERROR DRT-1231] Pin u_lane_0/g_context\[3\].rest\[94\]$_DFF_P_/SI does not have access point

At 8 ps the list held 612 pins and the ECO 600 cells, and the signal nets
of the 5,319 cells within 1 um of a new cell were routed again (9,941
nets, ``test_se`` among them). The first pass ended with 13,592
violations, the second with 1,335, and the third stopped with the same
error on the same pin. That flop has no new cell within 3 um, and none of
its nets but ``test_se`` had lost its wires. The cause is not known.

The ECO therefore lists no pin in this pass (``CLUSTER_ECO_MARGIN``), and
the routed database passes through to the final stage. The script keeps
its new parts for the next attempt: pin access is computed again after
the new cells are placed, and nets of more than 24 pins keep their wires.

4 Sign-off
==========

The full run of ``signoff/rme_cluster.toml`` on the final layout took
17 minutes on 6 cores. Its first verdict was SIGNOFF FAIL with 25 checks
passed: design and slack failed only because their pending rows had
nothing left to cover (the rows are removed), and the second run gave::

    SIGNOFF OPEN rme_cluster (not signed off): 27 passed; open: mutants

Hold passes at every corner without the scan-hold ECO, although the
flow's own extraction read -24.1 ps on a scan input: the flow reads one
set of RC rules for all corners, and its final report is not sign-off.

.. table:: Sign-off figures

   ================================  ===================  ===================
   Figure                            Partition run 6      Partition run 7
   ================================  ===================  ===================
   Setup slack, SS                   +7.4 ps              +1.1 ps
   Hold slack, FF                    -0.25 ps             +1.2 ps
   Hold slack, TT                    +5.7 ps              +7.3 ps
   Clock latency, SS                 267 ps               268 ps
   Clock skew, SS                    70 ps                73 ps
   Port skew, SS                     27 ps                31 ps
   Static IR, virus power            0.361%               0.361% (VDD 0.361%, VSS 0.301%)
   Power, test=virus at TT           59.7 mW              59.7 mW
   Placed cells                      49,958               49,627
   Utilization                       57.1%                57.1%
   Mutants                           24 of 30, 16 of 20   25 of 30, 17 of 20
   DRC markers in judged rules       0                    0
   ================================  ===================  ===================

The mutant draw is the only open check: the bench now catches mutant 25
(a held-end bit on the merge network) with two more long streams, and the
five survivors change nothing at the top's ports (pending row
``rme_cluster:mutants``).
