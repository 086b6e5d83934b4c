==============================================
Partition run 6: M4 pins, IR repair, scan hold
==============================================

1 What changed
==============

The partition was rebuilt from synthesis on the RTL of the commit that
arms the assertions after 8 reset cycles and selects the report arbiter's
lane heads ahead of the grant (the partition's netlist is the same for
both changes as for the one before them; the arbiter is in the top).

* Every signal pin is on M4 (``rme_cluster.floorplan.tcl``). On M6 the
  pins met that layer's supply straps (the two shorts that run 5's ECO cut
  back), and in the top's mirrored copies their 64 nm tracks missed the
  top's (38 pins off grid in top run 4).
* Each SRAM clock buffer keeps 4 um from the end of its row
  (``cts.tcl``, ``nearest_site``). In run 5 two of them sat at the row's
  west end, where the thin M1 and M2 rails are fed from the first M5 strap
  only, and VSS dropped 0.748% there.

2 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           -1.2         -1.2        +11.1       n/a       12,932 (55%)
   clock tree          +4.0         0           +1.9        n/a       13,336 (57%)
   global route        -8.2         -40.6       -3.7        0         13,366 (57%)
   ==================  ===========  ==========  ==========  ========  ======================

Detailed routing took 9 iterations and 47 minutes on 8 threads, and ended
with no violation.

3 Sign-off
==========

The full run of ``signoff/rme_cluster.toml`` on this layout (before the
scan-hold ECO of section 4) took 15 minutes on 6 cores. Its verdict was
SIGNOFF FAIL, with 22 checks passed. The failures were:

* design: ``rtl/tool_switches``, the assertion arming in an ``ifdef
  SYNTHESIS`` branch (pending row ``rme_cluster:design``);
* gatesim, ir and electrical: each now passes, and fails only because its
  pending row had nothing left to cover (the rows are removed);
* slack (open): hold at FF -6.0 ps on 10 of 15,608 endpoints, in func and
  shift, from ``test_si[0]`` and between scan neighbours (TT: -2.0 ps on
  one); setup +7.1 ps at SS;
* mutants (open): 24 of 30 and 16 of 20, as in run 5.

.. table:: Sign-off figures, before the scan-hold ECO

   ================================  ===================  ===================
   Figure                            Partition run 5      Partition run 6
   ================================  ===================  ===================
   Setup slack, SS                   -4.2 ps              +7.1 ps
   Hold slack, FF                    +1.2 ps              -6.0 ps
   Clock latency                     268 ps               267 ps
   Clock skew                        74 ps                70 ps
   Port skew                         30 ps                28 ps
   Placed cells                      50,153               49,793
   Utilization                       57.1%                57.0%
   Power                             59.6 mW              59.7 mW
   IR drop (worst rail)              0.748%               0.361%
   DRC markers in judged rules       0                    0
   ================================  ===================  ===================

::

   FAIL  gatesim      22 of 23 items passed, 706 s
           fail pending/*: nothing fails under the pending row rme_cluster:gatesim: remove the row
   FAIL  ir           2 of 3 items passed, 704 s
           fail pending/*: nothing fails under the pending row rme_cluster:ir: remove the row
   OPEN  slack        32 of 36 items passed, 138 s
           fail hold/func/FF: -0.005972 ns (at least 0), test_si[0] to u_lane_1/u_merge/t_age[89]$_DFF_P_/SI; 10 of 15608 endpoints miss

4 Scan-hold ECO
===============

The ECO stage now lists, with extracted wires in a session of its own
(``eco_hold_list.tcl``), the scan inputs (SI) whose hold slack is below
5 ps at either loaded corner, and puts an HB2xp67 delay cell ahead of each
(``eco.tcl``), with every other cell locked, then routes the touched nets
again. On this layout it listed 165 scan inputs.

The ECO's detailed route ended with no violation, after about 50 minutes
on 8 threads (another detailed route ran beside it). The LEF view is the
same as before the ECO, byte for byte, and the timing views differ by
fractions of a picosecond outside the scan inputs.

.. table:: Sign-off after the scan-hold ECO

   ================================  ===================
   Figure                            Partition run 6
   ================================  ===================
   Verdict                           SIGNOFF OPEN, 25 passed
   Open                              design, mutants, slack
   Setup slack, SS                   +7.4 ps
   Hold slack, SS / TT / FF          +13.2 / +5.7 / -0.25 ps
   Hold misses                       3 of 15,608 (SI pins)
   Clock latency, skew, port skew    267 ps, 70 ps, 27 ps
   Clock slew                        48 ps
   Placed cells                      49,958
   Utilization                       57.1%
   Power                             59.7 mW
   IR drop (worst rail)              0.361%
   DRC markers in judged rules       0
   Coverage                          100% lines, 98.7% branches
   ================================  ===================

::

   OPEN  slack        34 of 36 items passed, 329 s
           fail hold/func/FF: -0.000253 ns (at least 0), u_lane_0/g_context[2].rest[52]$_DFF_P_/QN to u_lane_0/g_context[0].rest[47]$_DFF_P_/SI; 3 of 15608 endpoints miss
   SIGNOFF OPEN rme_cluster (not signed off): 25 passed; open: design, mutants, slack

The three remaining misses are scan inputs that the flow's own timing
(slow and fast loaded together, its own extraction) read above the 5 ps
margin, so the flow's and sign-off's hold at FF differ by more than 5 ps
on these scan paths; a wider margin is the next pass's change.
