==================================================================
Top run 11: ECO rounds and last fixes on the routed top
==================================================================

1 What changed
==============

Top run 11 starts from top run 9's routed database, as top run 10 did,
with partition run 9's views and the frozen RTL. Only the top's recipes
after the detailed route changed, so every stage up to the detailed route
is top run 9's.

* The ECO stage of top run 10 (``flow/rme_top.eco.tcl``) now runs in
  folders of its own, since it reads ``5_2_route.odb`` and writes
  ``5_3_eco.odb`` where it runs: ``eco_1`` is top run 10's stage, and
  ``eco_2`` a second round of the same script on its result. The second
  round was made in a folder of its own before the recipe existed, by the
  same script on the same database with the same settings and thread
  count, and was taken over as ``eco_2`` (the flow remakes it from the
  committed files).
* A last stage, ``flow/rme_top.fix.tcl``, repairs the second round's
  result on its extracted wires, with the SPEF read once for each corner,
  and routes only the nets that changed. When that route stops with
  DRT-1231, the stage routes the whole top again from its guides, as it
  did in this run. A session of its own then extracts the result and
  reports it.
* The slew limit of 320 ps now stands on every pin of the top
  (``flow/rme_top.limits.sdc``, read by sign-off in both modes and by the
  last stage). The partitions' timing views carry no limit of their own,
  and a sign-off run of ``electrical`` on top run 10 with the new file
  read 31 pins over at SS, the worst ``u_cluster_2/test_si[1]`` at
  681.8 ps, on the scan nets between partitions, on ``test_mode`` into
  them and on the reset into them.

2 Findings on the way
=====================

* The repair leaves nets alone that case analysis holds constant, and
  ``test_mode`` and ``test_se`` are held in both modes. With the holds in
  place, the slew repair left ``test_mode`` at 640 ps at the north
  partitions' pins, also behind a buffer beside its port; with them
  lifted for the slew repair, one net was left, the context store's
  scan-enable net of 32 clock-gate loads, whose routed slew the
  placement estimate misses. It gets a buffer for its farther 16 loads.
* The hold miss at ``g_lane[2].in_data_q[26]/SI`` stayed through both
  ECO rounds (-0.7 ps and -0.6 ps), though each round's hold repair read
  +5.0 ps at the end; the second round's result has no cell added on
  that net. A probe of the hold repair alone on the second round's
  result put a delay cell on it (+59.5 ps). The cause in the rounds is
  not found; the last stage follows every endpoint under 5 ps on the
  routed wires through its repair and prints its slack.
* A route that kept every other wire (102 nets to route) passed its
  first two passes and stopped with DRT-1231 in its third, after about
  40 minutes, on a pin whose net had kept its wire::

    [ERROR DRT-1231] Pin u_report_queue/read_pointer\[4\]$_SDFFE_PP0P_/SE does not have access point

  The stage then routed the whole top from its guides.

3 Stages
========

.. table:: ECO rounds and last fixes (SS setup, FF hold, the flow's extraction)

   =====================  =========  =========  =========  ============
   Step                   WNS (ps)   TNS (ps)   Hold (ps)  Slew misses
   =====================  =========  =========  =========  ============
   round 1 (top run 10)   -63.4      -303.7     -9.9       26
   round 1 repaired       +17.8      0          +5.0       0
   round 2 routed         -24.7      -60.5      -0.6       2
   round 2 repaired       +13.0      0          +5.0       2
   last fixes routed      -11.0      -11.0      -0.6       29
   slew repair            -11.0      -11.0      -5.2       1
   long-net split         -11.0      -11.0      -5.2       0
   setup repair           +16.8      0          -5.2       0
   hold repair            +16.8      0          +5.0       0
   =====================  =========  =========  =========  ============

Slew misses before the last fixes count the Liberty limits only; from
the last fixes on, the limit on every pin. The last stage added 58 cells
(31 BUFx10, 14 HB4 delay cells and 13 other buffers) and resized 3.

4 Route
=======

The route that kept every other wire (102 nets to route) read 2,697
violations after its first pass and 1,092 after its second, and stopped
with DRT-1231 in its third, after about 40 minutes (above). The stage's
full route from the guides took 55 passes and 97.0 minutes on 12 threads
and ended with 0 violations. The stage's check session, on the extracted
result with the SPEF read for each corner, read::

    rme_top.fix: routed result: setup 10.1 ps, TNS 0.0 ps, hold -0.1 ps, 0 slew misses
    g_lane[2].in_data_q[26]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  320.83  320.76   -0.07 (VIOLATED)

The full route moved setup from +16.8 ps to +10.1 ps, and hold at that
scan input came back to where both ECO rounds had left it.

5 A delay-cell trial
====================

A further stage, tried on this run's routed result and not part of the
flow, read the extracted wires for each corner and put one HB2 delay cell
ahead of every endpoint under 3 ps of hold whose setup slack exceeded
100 ps: only ``g_lane[2].in_data_q[26]/SI`` (setup +877.4 ps), which then
read +37.9 ps. Its route kept every other wire and had 2 nets to route,
but its first pass still ran across the whole top (17.6 minutes) and left
1,048 spacing violations on M1 and M2, and its second pass left the same
1,048; it was stopped in its third pass, since it did not converge and
its full route would have ended after the time left for sign-off in this
session. Swapping either flop of that path to SLVT in place, which needs
no new route, read -6.0 ps (capture) and -7.9 ps (launch), and the flow
loads no slower flavour.

6 Sign-off
==========

A quick run of ``--only slack,electrical,clocks,levels`` (own output
folder) showed electrical passing with the slew limit on every pin, and
its pending row was taken out. The full, recorded run of
``signoff/rme_top.toml`` took about 28 minutes (the DRC deck most of it,
beside the project's own checks) and gave::

    SIGNOFF OPEN rme_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record
    fail hold/func/FF: -7.3e-05 ns (at least 0), g_lane[2].credit_count_q[1]$_DFF_P_/QN to g_lane[2].in_data_q[26]$_DFF_P_/SI; 1 of 20999 endpoints miss, by 7.3e-05 ns in all

.. table:: Sign-off against top run 10

   ============  ==================================================  ==================================================
   Check         Top run 10                                          Top run 11
   ============  ==================================================  ==================================================
   slack         setup -24.7 ps SS on 4; hold -0.7 ps FF on 1        setup +10.1 ps SS; hold -0.07 ps FF on 1 (func
                 (func and shift), TT and SS pass                    and shift), +9.4 ps TT, +15.2 ps SS
   electrical    2 slew pins at SS and FF, 1 at TT (Liberty's        passes, with the limit on every pin
                 limits only; 31 pins with the limit on every pin)
   ============  ==================================================  ==================================================

Static IR reads 1.46% (VDD) and 1.40% (VSS) against 1.9%, the virus
power 271.1 mW at TT, and the placed cells number 46,557. DRC, LVS and
routing pass on this result, so the 1,048 spacing violations of the
delay-cell trial's route were the router's own reading in that session.
Bench, coverage (100% of lines, 99.6% of branches) and the mutant draw
(28 of 30, 18 of 20) pass as in top run 10.

7 Own checks
============

.. table:: Project checks on top run 11 with partition run 9

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        FAIL    2 of 5 sessions: partition 241.5 to 290.8 ps and
                                       top pins 201.9 to 221.0 ps pass; flat insertion
                                       542.2 ps, also through both trees, passes; flat
                                       skew 132.8 ps SS and 109.8 ps TT derated fail,
                                       99.4 ps FF passes
   ``check-flat-timing``       FAIL    2 of 6 sessions: hold -0.1 ps at FF in func and
                                       shift on the same scan input as at the top; setup
                                       passes everywhere; hold into the partitions at FF
                                       +7.8 ps or more
   ``check-slvt-share``        PASS    0.03% partition, 0.27% top, 0.07% flat
   ``check-utilization``       PASS    as in top run 9
   ``check-scan-shift``        PASS    partition 8 chains, 1,186 shift cycles; top 10
                                       chains, 4,649 shift cycles; 22 min 48 s for both,
                                       after the time-out was raised (below)
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ==========================  ======  =====================================================

The top's scan-shift simulation first ran into the check's time-out of
1,200 s twice, beside the sign-off run and then beside the flat-timing
and IR checks, where top run 10's had passed (both levels in 18 min
15 s). Run by hand with a limit of 3,000 s, the same compiled simulation
passed all 10 chains in 20 min 46 s. The check now allows 2,400 s, and
``make check-scan-shift``, with no other job of the project on the
machine, then passed as above.

The flat skew is not the top's to close. The partition's sinks lie 241.5
to 290.8 ps from its pin at SS nominal. With the 5% late derate on the
latest and the 5% early derate on the earliest, that spread alone reads
96.1 ps derated behind a pin at 201.9 ps and 98.0 ps behind one at
221.0 ps, against the limit of 100 ps, before any spread between the
pins or of the top's own sinks. The limit therefore needs a tighter
partition tree, which means a new partition run and a new top run on its
views.

8 Open after this run
=====================

* Hold -0.07 ps at FF on ``g_lane[2].in_data_q[26]/SI``, which every
  repair read at +5.0 ps or more with no cell added on its path; the
  cause of that difference is not found. A delay cell put in on the
  routed wires reads +37.9 ps, but a route of its two nets did not
  converge in the time of this session (above).
* The flat skew (above).
* The flow's own constraints of the top still lack the slew limit on
  every pin, which sign-off and the last stage read from
  ``flow/rme_top.limits.sdc``; the stages before the last one repaired
  without it.
* A route that keeps the untouched wires reroutes across the whole top
  in its first pass and stops with DRT-1231 on scan pins, so every ECO
  of the top so far has ended in a full route that moves wires the repair
  was computed on.
