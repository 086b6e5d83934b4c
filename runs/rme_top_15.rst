=========================================================
Top run 15: the one build's top
=========================================================

1 What was run
==============

Top run 15 is the top of the one build, ``make -j2 signoff`` in a fresh
checkout with an empty build folder under ``/var/cache``, on the
partition views of partition run 11. Its first global routes found three
faults of the committed flow and one of the calibrated layer RC. Each was
read on the paths, nets and congestion report, fixed in the flow, and the
build started again from the stage that the fix changed, since stages
rerun on content. Every attempt below ran the committed stages under
make; the probes that read their databases ran outside it.

.. table:: Global route attempts of top run 15

   =====  ========  ==============================  ===========================================
   Try    Commit    Result                          Fix
   =====  ========  ==============================  ===========================================
   1      7f86378   GRT-0116, 33 edges overflow     rows cut back at the inner partition corners
   2      3adef42   hold -222.1 ps before repair    chains for far sinks of sparse clock leaves
   3      d5e3d7b   hold -188.0 ps before repair    chains only for gates and registers
   4      a95f7c4   hold -147.6 ps before repair    platform layer RC (calibrated RC dropped)
   5      6731f0f   GRT-0116 after the clock steps  clock steps on global route wires report only
   6      e69e24d   -7.5 ps setup, +2.2 ps hold     none needed; detailed route started at 07:00
   =====  ========  ==============================  ===========================================

2 Causes
========

Try 1 ended its first route with 33 edges of overflow after 50 extra
iterations, 24 of them on one gcell at the north-east corner of
``u_cluster_0`` (capacity 0, usage 12). Twelve of the dispatcher's nets
cut across the partition's blocked corner between its cells in the west
channel and in the spine, and cells stood in the junction itself::

    violation type: Horizontal congestion
        comment: capacity:0 usage:12 overflow:12
        bbox = (143.6400, 161.3100) - (144.2100, 161.8800) on Layer -

With the rows stopped 4 um short of each of the four inner corners, try 2
ended its first route with no overflow after 23 extra iterations.

Try 2 read -222.1 ps of hold before repair. Every one of the 30 worst
endpoints lay behind lane 0's spine clock gate, whose leaf net
``clknet_leaf_29_clk`` also fed an ingress gate at the die's west end,
115 um away, from a buffer that the tree builder had legalized in the
channel. The global route took the net over 43.9 to 187.0 um in x and
58.1 to 189.8 um in y, on M4 to M7, and it read 84 fF, 222.0 ps of wire
and 665.9 ps of slew at the spine gate's balancing step::

    84.1   24.6   33.1  272.3 ^ clkbuf_leaf_29_clk/Y (BUFx8_ASAP7_75t_L)
          665.9  222.0  494.3 ^ clkbal_gate_6/A (BUFx2_ASAP7_75t_L)

Try 3 fed every sink more than 60 um from its driver through a chain of
BUFx24 feed buffers. Chains on the inner levels of the tree stacked up to
three on lane 0's spine gate, which then came about 190 ps after the
registers that launch into it, and hold read -188.0 ps. Try 4 left the
tree's buffers on their nets and chained only two gates (115.3 and
118.3 um from their drivers); hold then read -147.6 ps, behind an inner
net of nine sinks across 110 um (146.6 ps of wire). On try 4's tree
database, hold read +0.2 ps on the tree stage's own estimate and -68.2
ps on the same placement wires with the calibrated layer RC, so most of
the miss came from the calibrated RC, which had been fitted on signal
nets and reads the clock nets' double-spaced wires as crowded ones. A
tree balanced on the calibrated RC put the partition pins' target at
292.1 ps against the 225 ps of the top's tree, so the flow went back to
the platform's layer RC at both stages.

Try 5 read -418.9 ps of setup and -69.9 ps of hold before repair, and the
repair met both (+0.6 ps and +5.0 ps, with 1,509 hold cells). The step
that then evens out the clock leaves on the global route's wires took 78
leaf and 9 gate steps out and put 38 in, and the incremental route that
placed them ended with overflow (GRT-0116). The step now prints the
leaves' arrivals and moves no step; the clock trim evens the tree out on
the routed wires.

Try 6 reran the tree (whose digest holds ``top_clock.tcl``) to the same
result and the global route to the same repair, and it ended with no
overflow after its hold rounds::

    global_route: hold -11.1 ps before round 1
    global_route: hold -2.0 ps before round 2
    global_route: after repair
    worst slack max -7.52
    worst slack min 2.22

The detailed route ended with no violation after 57 minutes on 14
threads (20,681 violations after its first pass, 0 after its 27th),
beside the CI rehearsal. On its extracted wires the ECO round read::

    rme_top.eco: routed: setup -15.6 ps, TNS -29.6 ps, hold -6.5 ps, 13 slew misses

Top run 14's route, on the flow before these fixes, had read -82.7 ps of
setup (TNS -277.1 ps) from -13.0 ps at its global route. Here the routed
setup came within 8.1 ps of the global route's -7.5 ps. The round's
repair then read::

    rme_top.eco: slew repair: setup -15.6 ps, TNS -29.6 ps, hold -12.0 ps, 0 slew misses
    rme_top.eco: setup repair: setup 13.6 ps, TNS 0.0 ps, hold -12.0 ps, 0 slew misses
    rme_top.eco: hold repair: setup 13.6 ps, TNS 0.0 ps, hold 5.0 ps, 0 slew misses
    rme_top.eco: 505 cells added, removed, resized or moved
    rme_top.eco: 47255 nets lose their wires and are routed again along their guides

Of the 432 new cells, 335 are HB4 hold cells. The full detailed route
along the kept guides ended with no violation after about 60 minutes
(21,283 violations after its first pass, 0 after its 24th), and it kept
the repair::

    rme_top.eco: rerouted: setup 16.8 ps, TNS 0.0 ps, hold 2.1 ps, 0 slew misses

3 Clock trim and final reports
==============================

The trim judged SS, TT and FF on the round's extracted wires. The top's
own sinks spread over 181.3 ps at SS, 155.3 ps at TT and 143.7 ps at FF,
derated, and the widest window that reached the narrowest spread was
kept::

    clock_trim: slow: sinks at 440.1 to 621.4 ps, derated (181.3 ps)
    clock_trim: window 137.5 ps kept, spread 136.6 ps expected with 11 cells
    clock_trim: 54 clock cells swapped for hold, 67 in all: setup 16.79 ps, hold 3.47 ps, 0 slew misses

The final stage, on its SPEF read back for each corner, read +16.79 ps
of setup and +3.47 ps of hold. The hand-off views were written and read
back in their own sessions without a warning.

4 Own checks
============

The SLVT share, utilization and scan-shift checks passed (10 chains,
4,649 shift cycles). Flat timing passed in both modes at every corner,
worst setup +10.5 ps at SS and worst hold 0.0 ps at FF (func and shift),
so the flat design has no hold margin left at FF. The combined IR check
passed at 1.25 times the virus power, 2.25% on VDD and 2.12% on VSS, with
no 20 um region above 2.5% after repair. The clock-tree check failed two of its limits::

    clock_tree: rme_top slow nominal: partition pins u_cluster_0 237.8, u_cluster_1 212.0, u_cluster_2 237.1, u_cluster_3 218.7 ps, limit 225 ps
    clock_tree: flat slow    derated: 39548 sinks, insertion 561.7 ps (limit 595), skew 135.1 ps (limit 100), ...
    clock_tree: flat slow    derated: 29776 partition sinks, latest 537.8 ps through both trees (limit 551)
    clock_tree: FAIL flat typical: skew 124.0 ps ...
    clock_tree: FAIL flat fast: skew 125.5 ps ...

Insertion and the partition's tree pass. The flat skew comes from the
top's own sinks, whose latest lie in the context store's beat groups at
SS and behind lane 0's spine gate at TT and FF, the gate that the chain
of try 4 feeds. In top runs 8 to 14 the step after the global route
evened the leaves out on its wires; with that step off (try 5) nothing
before the trim evens them on real wires, and the trim, which only takes
delay out of late branches with SLVT twins, found few cells that would
not take an early sink earlier. The miss is a pending row
(``clock_tree_top``). The fix to try is to even the leaves out in the
ECO round on the extracted wires, before its repair and full route, in
place of the step on the global route's wires.

5 Not covered here
==================

Try 5's stage log was overwritten by the next attempt before its
congestion was read, and so was that of try 3's first run under
``make rme_top-grt``, which stopped with an error after its repair that
was not read. The partition pins' target at the tree stage, 262.3 ps
derated with the port's driving cell, is above the top tree's 225 ps
budget in that stage's terms; top run 13's routed pins read 198.8 to
201.9 ps in the clock-tree check's terms (ideal edge at the pin, no
derate), from a tree stage that had set 255.6 to 258.0 ps. On this top
the check read 212.0 to 237.8 ps, so two pins miss the budget (section 4).
