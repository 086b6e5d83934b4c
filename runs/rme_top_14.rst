==================================================================
Top run 14: route correlation and one ECO round
==================================================================

1 What changed
==============

Top run 14 builds the top from synthesis with the 320 ps slew limit in
its own ``func`` and ``shift`` constraints, so that every stage from
placement on repairs against it, and with a final stage that reads its
SPEF back for each corner. It runs on partition run 10's flow, rebuilt
with the final stage's change, and with the partition's views from before
its trim. Global route ended with no overflow, at -13.0 ps of setup (TNS
-24.3 ps) and +5.0 ps of hold. The detailed route ended clean after 62.5
minutes on 14 threads. On its extracted wires the routed top read::

    rme_top.eco: routed: setup -82.7 ps, TNS -277.1 ps, hold -6.8 ps, 29 slew misses
    rme_top.eco: u_cluster_2/clk at 291.8 ps, median 237.3 ps

The first ECO round then stopped with GRT-0703 (section 3). The run is
the subject of the route correlation below, and two trials on it decided
the flow that follows.

2 Route correlation
===================

Setup fell by 70 ps from global route to detailed route, as it fell by 40
to 70 ps in every top run before. The cause was read on the worst paths,
in sessions of one corner (SS) on the global route's database with its
routes loaded and on the routed database with its extracted SPEF, net by
net and pin by pin.

The worst endpoint, ``u_dispatcher/link_count[6]``, is a 13-level path
inside the dispatcher. Its launch clock came 28.5 ps earlier extracted
than estimated and its capture clock 34.6 ps earlier, so the clocks cost
it 6 ps. Its data path took 68.8 ps longer, 37 ps of it on four nets
(``net540``, ``net541``, ``net510``, ``net511``) from one OA21 gate through
three repeaters to the last AOI gate. The routed wires follow the global
route's layers: ``net540`` has 46 um on M3 in its guides and 46.1 um on M3
routed, ``_07657_`` 60 um on M2 and M3 in both. The layer assignment of the
global route, made without regard to resistance, put the dispatcher's long
nets half on M2 and M3, and the estimate then took their delay short.

The estimate's wire model was set against the extracted wires of the
routed top. For each net the wire delay is the step in arrival from the
driver to its latest load. The table gives the sum of the extracted
delays over the sum of the estimated ones for the signal nets, by the size
of the estimate, and the median ratio for clock nets.

.. table:: Wire delay at SS, extracted over estimated on the global route's wires (top run 14)

   ==========================  =======  ========  =========  =======  ====  ===========
   Estimate                    Nets     0.5-5 ps  5-20 ps    >20 ps   All   Clock nets
   ==========================  =======  ========  =========  =======  ====  ===========
   platform RC                 11,362   1.19      1.24       1.14     1.19  0.89
   M2, M3 resistance x1.5      12,313   0.95      1.06       0.94     0.99  0.71
   M2 to M7 resistance x1.3    12,070   0.95      1.00       0.93     0.96  0.73
   M2, M3 R x1.5, C x1.1       12,428   0.93      1.04       0.91     0.96  0.69
   ==========================  =======  ========  =========  =======  ====  ===========

Capacitance agreed within 10% for nets over 2 fF (extracted over
estimated 0.99 for 2 to 5 fF, 1.10 for 10 to 20 fF). A fit of the
extracted resistance of 16,923 nets to their routed lengths per layer
gave resistances per micron within 35% of the platform's on every layer
but read the driver-to-load delays 19% longer, so the scale that matters
is the one on delay. The top's estimates now take the platform's
resistance of M2 to M7 a quarter higher (``WIRE_RESISTANCE_SCALE``, set by
the top's global route stage alone). The partition read 1.09 on the same
measure (11,763 nets, partition run 10's flow) with its routed setup 14.5
ps better than its global route's, so it keeps the platform's model.

The clock nets came out faster than estimated, by 29 ps at the top's
flops (median), since the tree's non-default spacing lowers their
coupling. The feeds did not follow: ``u_cluster_0`` came 18.3 ps earlier,
``u_cluster_2`` 13.6 ps and ``u_cluster_3`` 45.2 ps. The feed of
``u_cluster_2`` climbs the spine's west edge, where the dispatcher's and
the ingress's vertical wires fill M5 and M7 at the west channel's mouth.
Its leg from y = 149.6 um to 224.9 um went east over the report-queue
SRAM and back, 170 um of wire for a 75 um leg (30.8 fF estimated, 32.7 fF
extracted), and its pin came 54 ps after the median of the four.

3 GRT-0703
==========

The first ECO round stopped at the removal of a pad from the feed of
``u_cluster_2``, and once that was limited to one pad, inside
``repair_timing`` at its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Two commands on the globally routed database of this run show it:
``global_route -start_incremental`` and ``remove_buffers
clkfeed_u_cluster_2_pad_0``. A session that reads a database loads no
global route when it starts an incremental route (its route segments
write out empty, and an incremental route after one removal ends with 1
routed net and 51 um of wire, against 47,195 nets and 615,158 um with the
routes loaded), and the removal of a buffer whose input and output pins
lie in different gcells then stops the router. The removal passes in the
session that made the route, and also once ``estimate_parasitics
-global_routing`` has loaded the routes. Three buffers on a 3 um die,
routed and read back, show the same stop; that case was run outside the
repository. The same cause left every ECO round before this one routing
its changed nets on an empty grid. The ECO round now opens no incremental
route: it repairs on the extracted wires, takes every wire off and routes
the repaired placement globally and in detail from the start.

4 Top run 14b: resistance-aware layers
======================================

Top run 14b takes top run 14's clock-tree database through the global
route stage again with layer assignment that weighs resistance, the
estimate's resistance of M2 to M7 a quarter higher, and the partition
feeds evened out on the first route's wires. No pad came out, since the
feeds read 239.2 to 256.6 ps against a median of 246.9 ps: the feed of
``u_cluster_2`` climbed straight on M6 and M7. The incremental route that
ends the clock steps overflowed with resistance-aware layers
(GRT-0116), so the incremental routes go without them. The stage read
+0.2 ps of setup before repair and -21.9 ps after its hold rounds, with
no overflow, and the detailed route ended with 0 violations after 48
passes (96 minutes on 12 threads, beside other jobs). Routed::

    rme_top.eco: routed: setup -122.8 ps, TNS -1810.7 ps, hold -6.9 ps, 130 slew misses
    rme_top.eco: u_cluster_0/clk at 234.0 ps, median 247.8 ps
    rme_top.eco: u_cluster_2/clk at 245.0 ps, median 247.8 ps

The feeds now lie within 23.5 ps of each other (62 ps in top run 14), but
setup fell by 101 ps from global route to detailed route on the same
dispatcher paths. Their long nets were now on M6 and M7 in both the
guides and the routed wires, and their extracted capacitance was 1.3 to
1.6 times the estimate (``net542`` 10.8 against 17.1 fF, ``net513`` 13.9
against 20.5 fF). A fit of each net's extracted capacitance and
resistance to its routed length per layer, over 16,923 nets of top run
14 and 16,608 of top run 14b, gave the same picture twice.

.. table:: Per-layer fit to the extracted wires against the platform's RC (top runs 14 and 14b)

   =====  ===============  ===============  ===============  ===============
   Layer  R, run 14        R, run 14b       C, run 14        C, run 14b
   =====  ===============  ===============  ===============  ===============
   M2     0.65             0.67             0.92             0.86
   M3     0.87             0.90             1.09             1.03
   M4     0.86             0.89             1.04             1.03
   M5     0.95             0.92             1.13             1.19
   M6     0.92             0.87             1.06             1.12
   M7     0.92             0.86             1.40             1.49
   =====  ===============  ===============  ===============  ===============

The platform's model is light on M7, which resistance-aware layers fill.
On top run 14b's global route database, the estimates below were set
against its routed and extracted wires. Wire delay is summed over the
signal nets, extracted over estimated, and the slack columns give the
routed slack less the estimated one at the same endpoints.

.. table:: Estimates on top run 14b's global route against its extracted wires

   ==================================  ==========  ==========  ===========  ============
   Estimate                            WNS (ps)    Wire delay  Median gap   30 worst gap
   ==================================  ==========  ==========  ===========  ============
   platform R x1.25 (the trial's)      -21.9       1.08        +0.1 ps      -97.8 ps
   per-layer fit                       -76.9       1.28        +4.4 ps      -37.8 ps
   fitted C, platform R                -82.4       1.16        +4.9 ps      -34.6 ps
   fitted C, platform R x1.25          -93.3       0.98        +5.5 ps      -22.2 ps
   fitted C x1.05, platform R x1.25    -118.3      0.94        +14.3 ps     +1.1 ps
   ==================================  ==========  ==========  ===========  ============

The routed WNS was -122.8 ps. The last model reads the worst endpoints as
routed, and the nets of the dispatcher and the context store came out
17 to 18% above their estimates on top run 14b against 6% for the top's
other nets, which the 5% covers where it matters. The top's global route
now takes that model (``WIRE_RC_CALIBRATED``). With it the flops' routed
clock arrivals follow 0.90 times the global route's (correlation 0.995,
4.2 ps left over), so the clock leaves' balancing after global route
reads 0.90 of the estimated spread in place of top run 8's 0.64.

5 Setup by SLVT twins after the route
=====================================

A trial of the clock trim on top run 14's routed top, with the new step
that gives an endpoint still under 5 ps of setup the SLVT twins of the
cells on its worst path, read::

    clock_trim: source: setup -82.75 ps, hold -3.41 ps, 29 slew misses
    clock_trim: 67 data cells swapped for setup at 5 endpoints: setup 11.19 ps, hold -3.41 ps, 29 slew misses
    clock_trim: 94 clock cells swapped for hold, 101 in all: setup 11.19 ps, hold 0.77 ps, 29 slew misses

So twins that change no wire cover a setup loss of this size after a
route, and the hold swaps that follow mend what is left under 5 ps.
``repair_timing -setup -sequence vt_swap`` would have served, but on the
routed top it stopped with a segmentation fault in the global router's
database callback (``grt::GRouteDbCbk::instItermsDirty``) at its first
swap, with and without placement as the parasitics source, so the trim
makes the swaps itself. Slew misses need buffers and stay for the ECO
round. The trim also judges TT and FF now: the same trial with the three
corners chose the same 7 cells on this top, and on partition run 10's
database 161 cells against 156 at SS alone, with hold at 1.11 ps after
its touch-up against 1.86 ps.

6 Top runs 14c and 14d: the calibrated global route
===================================================

Top runs 14c and 14d take top run 14's clock-tree database through the
global route stage with the calibrated model and resistance-aware layers,
14c with the clock leaves' factor at 0.90 and 14d at 0.64. Both read
-91.5 ps of setup before repair, as the routed top run 14b foretold, and
the repair brought it to +0.7 ps. The incremental route that ended a
later step then overflowed (GRT-0116), after the clock steps in 14c and
after the second hold round in 14d, and a full route of the level took
its place::

    top run 14c: global_route: after repair  setup -80.8 ps, TNS -399.3 ps, hold +4.6 ps
    top run 14d: global_route: after repair  setup -181.5 ps, TNS -1604.6 ps, hold -12.9 ps

In 14c the clock steps had taken 12 balancing steps out ahead of clock
gates, and the enables of the report arbiter's entry gates came 80.8 ps
short. In 14d the full route that replaced the last incremental one
undid the repair that it came after. Resistance-aware layers leave the
spine's upper layers without room for the nets that an incremental route
must add, so the flow sets them at no level. The calibrated model stays,
the clock leaves' factor stays at 0.64, and the incremental routes end as
before, failing the stage on overflow.

The calibrated model was also set against top run 14's own route, made
without resistance-aware layers. On its global route database it reads
-94.9 ps against the routed -82.7 ps, and its estimate of the 30 worst
endpoints is 7.8 ps below their routed slack (median), where the
platform's RC read them 59.8 ps above it. Over all 571 endpoints of the
comparison it is 16.5 ps pessimistic (median), and the estimated wire
delays sum to 1.12 times the extracted ones (0.89 the other way round).

7 The ECO round on top run 14b
==============================

The ECO round ran on top run 14b's routed top twice. The first version
repaired on the extracted wires, took every wire off and routed the
repaired placement again from the start, globally with resistance-aware
layers and in detail (0 violations)::

    rme_top.eco: slew splits: setup -122.8 ps, TNS -1688.3 ps, hold -17.0 ps, 1 slew misses
    rme_top.eco: setup repair: setup 10.5 ps, TNS 0.0 ps, hold -17.0 ps, 1 slew misses
    rme_top.eco: hold repair: setup 10.5 ps, TNS 0.0 ps, hold 5.0 ps, 1 slew misses
    rme_top.eco: 536 new cells, 89 resized
    rme_top.eco: rerouted: setup -68.3 ps, TNS -298.3 ps, hold -15.6 ps, 152 slew misses

The full route moved the wires that the repair was computed on, as the
full routes after top runs 9 to 11's rounds had, and 152 pins came out
over the slew limit, the worst at 829.5 ps. The round now loads the
global routes from the database's guides before it opens its incremental
route, routes only the changed nets around the others, and takes the
wires off the changed nets and those of the cells beside each new or
resized cell, keeping every other wire. The second version also reads the
extracted wires back for each corner, where the first read them once
for both. The first read the routed worst hold at -6.9 ps and the second
at -13.3 ps on the same wires; which of its two changes moved the figure
was not separated.

The second version's repair read as the first's (setup +10.5 ps, hold
+5.0 ps, 1 slew miss, 536 new and 89 resized cells). Its incremental
global route ended without GRT-0703 once the routes were loaded, and
10,547 nets lost their wires around 625 changed cells::

    rme_top.eco: 10547 nets lose their wires around 625 changed cells

The detailed route kept the other wires and left 29,406 violations after
its first pass, more than a full route's first pass (about 24,000 on this
top), so the kept wires were in the way of the new ones across much of
the top, and 3,463 after its second. It had not ended when this record
was written, and whether it converges, in what time and with what
timing, is open.

8 Feeds on the first global route
=================================

Trials 14e to 14g ran the committed global route stage, with the
calibrated model and without resistance-aware layers, on top run 14's
clock-tree database, to the figures before repair. The first route read
the feeds at 263.2, 285.1, 323.7 and 316.4 ps (``u_cluster_0`` to
``u_cluster_3``), and the rule of the time took the first pad off
``u_cluster_2``, 22.9 ps over the median of the four.

.. table:: Before repair, top run 14's clock-tree database with the calibrated model

   ========  ===============================================  =========  =========
   Trial     Feed step                                        Setup      Hold
   ========  ===============================================  =========  =========
   14e       pad removed, then a second full route            -178.7 ps  -102.4 ps
   14f       pad removed inside an incremental route          -139.0 ps  -34.8 ps
   ========  ===============================================  =========  =========

In 14e the second full route left the merged net of the feed on its old
route, and in 14f the removal, made inside an incremental route of the
session that routed, still cost 44 ps of setup and 26 ps of hold against
the same model without the feed step (-94.9 and -9.0 ps on top run 14's
own global route). The median of the four feeds is the wrong target: the
feeds are placed against the flops' leaves at the tree stage, and with the
calibrated RC every feed reads later. Trial 14g compared each feed with
the tree stage's pin target instead, the median of the flops' leaves less
the partition's latency (292.8 ps on the first route's wires), and took
pads off both north feeds, 30.9 and 23.6 ps over it; it was stopped
there. The global route reads the feeds' long legs on the upper layers
later than they route, as it reads every clock net (section 4), so its
feed figures are no ground for a pad. The step now reports the feeds and
changes nothing unless ``FEED_PADS_AT_GLOBAL_ROUTE`` is set, which no
stage does; the ECO round judges the feeds on routed wires.

9 Not run
=========

No stage of top runs 14 to 14d or of trials 14e to 14g was run by make, none was signed off,
and the clock-tree, flat-timing and scan checks were not run on them.
The calibrated model was checked on the global routes of top runs 14 and
14b against their own routed wires, not on a new route made after a
repair with it.
