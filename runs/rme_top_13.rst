==================================================================
Top run 13: clock trim against the trimmed partition
==================================================================

1 What changed
==============

Top run 13 is top run 11's routed result after its last fixes, on the
frozen RTL. The clock-cell swap stage of top run 12 is replaced by the
clock trim (``flow/clock_trim.tcl``, the same stage as in partition run
10), which reads the result and the SPEF of the last fixes' check session
with the partition's trimmed views (partition run 10) and writes
``5_3_eco.odb`` for the final stage. The stages up to the last fixes keep
their digests, since they read the partition's views from before its
trim, and were taken over as they stand. The trim changes no wire and
moves no cell.

2 Cause and fix
===============

With partition run 9, the flat skew read 132.8 ps derated at SS. The
earliest sinks were context-store beat flops at 431.0 ps nominal, the
latest partition flops behind the feed of ``u_cluster_2``, whose pin the
top reached at 221.0 ps against 201.9 ps for ``u_cluster_0``. The
partition's trim (partition run 10) closed up its own sinks to 240.0 to
271.8 ps from its pin. At the top, each partition pin is a sink that lies
behind the pin by the latency range of the partition's slow view, with
the derates of the top's own paths, so that the trim speeds up the later
feeds and the top's late branches together::

    clock_trim: 2124 clock cells, 9776 sinks
    clock_trim: sinks at 425.4 to 551.3 ps, derated (126.0 ps)
    clock_trim: window 90.0 ps kept, spread 92.0 ps expected with 138 cells
    clock_trim: source: setup 10.15 ps, hold -0.07 ps, 0 slew misses
    clock_trim: 138 cells swapped: setup 10.89 ps, hold 1.99 ps, 0 slew misses
    clock_trim: fill 0: 0 swaps taken back, 138 kept: setup 10.89 ps, hold 1.99 ps, 0 slew misses
    clock_trim: 27 clock cells swapped for hold, 165 in all: setup 10.89 ps, hold 4.95 ps, 0 slew misses

Of the 138 trimmed cells, 12 are on the partition feeds (4 each for
``u_cluster_2`` and ``u_cluster_3``, 3 for ``u_cluster_1``, 1 for
``u_cluster_0``), 31 are clock gates and the rest buffers and balance
steps of the top's own tree. With them the worst hold read 1.99 ps, so
the one hold miss of top run 11 (-0.07 ps at FF) was gone before the hold
swaps. Each of the 27 endpoints under 5 ps then took one or two twins.

.. table:: Clock-tree check, top run 12 with partition run 9 against top run 13 with partition run 10 (derated skew; nominal in brackets)

   ==========================  =========================  =========================
   Figure                      Top run 12                 Top run 13
   ==========================  =========================  =========================
   partition pins at SS        201.9 to 221.0 ps          198.8 to 201.9 ps
   flat skew SS                132.8 ps (85.4 ps)         91.4 ps (46.0 ps)
   flat skew TT                109.8 ps (73.0 ps)         88.0 ps (52.7 ps)
   flat skew FF                99.4 ps (69.2 ps)          88.1 ps (58.6 ps)
   flat insertion SS           542.2 ps                   501.1 ps
   ==========================  =========================  =========================

The check passes in all 5 sessions, against 100 ps at every corner. The
nominal skew target of 50 ps is met at SS and missed at TT and FF; the
trim chooses its cells at SS alone.

3 Sign-off
==========

The full run of ``signoff/rme_top.toml`` with ``-j 8``, beside the
flat-timing and scan-shift checks and other jobs, took about 39 minutes
and gave::

    SIGNOFF PASS rme_top: 31 passed; not applicable: frozen, antenna, faults

.. table:: Sign-off slack against top run 12 (func; shift in brackets where it differs)

   ==========  ======================  ======================
   Corner      Top run 12              Top run 13
   ==========  ======================  ======================
   SS setup    +10.1 ps (+371.9 ps)    +10.9 ps (+371.9 ps)
   SS hold     +14.5 ps                +8.3 ps
   TT hold     +8.0 ps                 +8.6 ps
   FF hold     +3.6 ps                 +4.9 ps
   ==========  ======================  ======================

Static IR reads 1.46% (VDD) and 1.40% (VSS) against 1.9%, the virus power
271.5 mW at TT, and the placed cells number 46,557, as in top run 12.
Electrical, DRC, LVS, routing, bench, coverage (100% of lines, 99.6% of
branches) and the mutant draw (28 of 30, 18 of 20) pass. The run's slack
and power were renewed in the committed record with ``--only slack,power
--record``. The partition stands at partition run 10, also SIGNOFF PASS,
so both levels are signed off by the command. The layout is top run 11's
in every wire and position, so its pictures stand for this run.

The top's bench was then changed: its tables load the rows of state 0,
which a rule group without a start state scans, and ``test=resets`` takes
six core resets in traffic in place of one, so that some fall on a beat
waiting at the ingress (a trial had shown such a beat reading unloaded
rows). All 12 runs pass with it on the RTL, and a second full run of
``signoff/rme_top.toml`` on the same layout with the changed bench gave
the same verdict and figures::

    SIGNOFF PASS rme_top: 31 passed; not applicable: frozen, antenna, faults

A third run with the release bars, ``signoff run signoff/rme_top.toml
--release``, with ``-j 6`` beside the top's detailed route of another
branch, gave the same verdict::

    SIGNOFF PASS rme_top: 31 passed; not applicable: frozen, antenna, faults

4 Own checks
============

.. table:: Project checks on top run 13 with partition run 10

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        PASS    5 of 5 sessions: flat skew 91.4 ps SS, 88.0 ps TT,
                                       88.1 ps FF derated; insertion 501.1 ps at SS; the
                                       partition 240.0 to 271.8 ps from its pin; the top's
                                       tree 198.8 to 201.9 ps to the partition pins
   ``check-flat-timing``       PASS    6 of 6 sessions; worst hold 1.9 ps at FF inside
                                       ``u_cluster_2``, worst setup 10.3 ps at SS
   ``check-slvt-share``        PASS    0.48% partition, 0.62% top, 0.50% flat
   ``check-utilization``       PASS    as in top run 9
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ``check-scan-shift``        PASS    partition 8 chains, 1,186 shift cycles; top 10
                                       chains, 4,649 shift cycles; 15 minutes for both
   ==========================  ======  =====================================================

5 Open after this run
=====================

* The flow's own constraints of the top still lack the slew limit on
  every pin, which sign-off, the last fixes and the trim read from
  ``flow/rme_top.limits.sdc``.
* The trim chooses its cells at SS; the nominal skew target is missed at
  TT and FF.
