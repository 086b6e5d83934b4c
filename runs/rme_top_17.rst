===========================================================
Top run 17: the top with both scan-rate repairs, signed off
===========================================================

1 What was run
==============

Top run 17 starts from top run 16's routed database (the same synthesis,
floorplan, placement, clock tree and routes, on partition run 12's views)
and runs the stages after the detailed route again with the flow of
commit e7ba581: the ECO round without the clock-leaf step, the clock trim
and the partition master change, with the trimmed partition abstract
copied to a folder of its own. Its ECO round ran from 04:28 to 06:15 on
12 threads, the route taking 101.1 minutes. The GDS stream stopped once
more on a duplicate ``rme_cluster`` macro, this time on the trimmed LEF
copy that top run 16 had left beside the DEF in the same build folder;
with that stale file removed the stream passed. A build folder started
empty holds no such file.

Sign-off of that result failed on one hold endpoint, one slew miss and
the committed bump points (section 3). The last two misses were mended
by a new scripted stage after the trim (``flow/last_fix.tcl``, commit
642b1d5), the bump points were written again from the build (commit
fd5d39d), and the stages from the trim on were run again by make in the
same checkout (15:58 to 16:10).

2 Stages
========

Figures up to the trim are the stage's own report, at SS for setup and FF
for hold, on the flow's extraction; the last row is sign-off's.

.. table:: Top run 17 after top run 16's detailed route

   ====================  =========  =========  ============================================
   Stage                 Setup      Hold       Notes
   ====================  =========  =========  ============================================
   routed (run 16)       -62.8 ps   -4.1 ps    31 slew misses
   ECO, before route     +11.2 ps   +5.0 ps    438 new cells (270 HB4), 50 resized
   ECO, rerouted         -46.1 ps   -0.6 ps    0 violations, 101.1 min on 12 threads, 1 slew miss
   trim                  +16.5 ps   -0.55 ps   100 clock cells and 30 data cells to SLVT twins
   last fix              +16.5 ps   +1.66 ps   3 cells to SLVT twins, no slew miss
   sign-off              +16.5 ps   +1.66 ps   SIGNOFF PASS, 30 checks
   ====================  =========  =========  ============================================

The ECO round removed one feed buffer of ``u_cluster_2``'s clock
(``clkfeed_u_cluster_2_pad_1``, 33.1 ps), since that pin came 25.6 ps
after the median of 247.1 ps on the routed wires. Its hold repair added 270 HB4 delay cells against 732 in top
run 16, whose clock-leaf step had moved the leaves first.

The trim kept a window of 105 ps (spread 105.5 ps expected with 40 cells),
brought two setup endpoints above its margin with 30 data-cell twins and
mended 60 hold endpoints under 5 ps with clock-cell twins. It left the
worst hold endpoint at -0.55 ps. The likely reason is the trim's rule
that no sink may come earlier than the earliest one, which the swaps of
section 4 break at SS; the trim's log names no refused cell, so this was
not confirmed.

3 First sign-off
================

``make -j2 signoff`` in the build's checkout (commit 4516225) ran the
top's sign-off on the trimmed result::

    SIGNOFF FAIL rme_top (not signed off): 27 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, faults
    fail hold/func/FF: -0.000555 ns (at least 0), g_lane[3].credit_count_q[1]$_DFF_P_/QN to g_lane[3].near_data_q[56]$_DFF_P_/SI; 1 of 21001 endpoints miss
    fail slew/func/SS: 1 pins over; worst _3771_/A 0.3264 ns (at most 0.32)
    fail signoff/rme_top.power.toml: differs from build/rme_top/power.toml

The flat-timing check read the same hold miss (-0.6 ps at FF in both
modes). The scan input is driven straight from the launching flop, whose
clock leaves the root at the same buffer as the capturing one; the
capturing clock passes lane 3's near clock gate. The slew miss is one of
three loads of ``g_lane[0].spine_data_q[45]``, an LVT scan flop of
``SDFHx1``. The bump points differ because the repaired RTL synthesizes a
little larger: the partition is 145.152 um wide (144.288 um at RTL
freeze), the top 359.424 um, and the bump array, centred on the die, moved
0.864 um east, so that two M9 VDD straps of the spine fell outside the
pads that reached them (270 feed points against 288). The record check
failed as expected, since the committed figures were top run 13's.

4 Last fix
==========

The new stage swaps the capturing flop's clock cells below the shared
point to their SLVT twins while the endpoint gains and nothing else
falls, and a slew-missing net's driver likewise::

    last_fix: source: setup 16.50 ps, hold -0.55 ps, 1 slew misses
    last_fix: clkbuf_3_2__f_g_lane[3].near_clk to BUFx12_ASAP7_75t_SL: hold at g_lane[3].near_data_q[56]$_DFF_P_/SI -0.55 -> 0.65 ps
    last_fix: clkbuf_0_g_lane[3].near_clk to BUFx12_ASAP7_75t_SL: hold at g_lane[3].near_data_q[56]$_DFF_P_/SI 0.65 -> 2.11 ps
    last_fix: g_lane[0].spine_data_q[45]$_DFF_P_ to SDFHx1_ASAP7_75t_SL: slew at _3771_/A -6.43 ps -> met
    last_fix: slew: setup 16.50 ps, hold 1.66 ps, 0 slew misses

A twin keeps the cell's outline and pins, so no wire changed. The cost
is in the clock tree: the sinks behind lane 3's near clock gate now come
earliest at SS, and the flat skew there grew from 105.2 to 108.3 ps
(section 6).

5 Sign-off
==========

``signoff run signoff/rme_top.toml --record -j 8`` on the result, beside
the clock-tree and flat-timing checks, took 37.6 minutes::

    SIGNOFF PASS rme_top: 30 passed; not applicable: frozen, antenna, faults, record

.. table:: Sign-off figures against top run 13 (RTL before the repairs)

   ==============================  ==================  ==================
   Figure                          Top run 13          Top run 17
   ==============================  ==================  ==================
   Setup at SS, func               +10.9 ps            +16.5 ps
   Hold, worst corner              +4.9 ps (FF)        +1.66 ps (FF)
   Synthesized cells               36,354              35,954
   Cell area                       7,461.8 um2         7,389.6 um2
   Die area                        120,143 um2         120,723 um2
   Wire length                     515,539 um          499,748 um
   Virus power at TT               271.5 mW            272.4 mW
   Static IR, VDD and VSS          1.46%, 1.40%        1.54%, 1.45%
   Placed cells of the top's own   46,557              45,837
   ==============================  ==================  ==================

The figures were written to ``runs/signoff.csv`` by that run. DRC, LVS,
routing, IR (with the 270 feed points: 144 of VDD and 126 of VSS, against
1.9% at most), bench (with the scan-rate steps
of the repaired RTL), coverage and the mutant draw passed.

6 Own checks
============

.. table:: Project checks on top run 17 with partition run 12

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        FAIL    3 of 5 sessions pass; the partition's tree reaches
                                       304.2 ps from its pin at SS against 300 ps, and the
                                       flat skew at SS is 108.3 ps derated against 100 ps
                                       (105.2 ps before the last fix), from lane 3's near
                                       registers to a flow-context register of
                                       ``u_cluster_0``; TT 92.5 ps and FF 92.0 ps pass;
                                       insertion 540.8 ps at SS (limit 595); the top's
                                       tree 205.2 to 207.8 ps to the partition pins
                                       (limit 225)
   ``check-flat-timing``       PASS    6 of 6 sessions; worst hold 1.7 ps at FF, worst
                                       setup 9.1 ps at SS, both in the func mode
                                       (-0.6 ps hold at FF before the last fix)
   ``check-slvt-share``        PASS    0.73% partition, 0.40% top, 0.67% flat
   ``check-utilization``       PASS    53.9% of the partition core with scan flops;
                                       channels 11.88 um
   ``check-scan-shift``        PASS    partition 8 chains, 1,199 shift cycles; top 10
                                       chains, 4,698 shift cycles
   ==========================  ======  =====================================================

The clock-tree and flat-timing rows are from those checks run by hand on
the result beside its sign-off run; the others, and section 7, are from
``make signoff``.

7 Make signoff
==============

``make -j3 signoff`` in the build's checkout at commit 1c5e73b ran both
sign-off runs and every own check on the result, from 17:04 to 18:15,
and ended with ``signoff: FAIL status-check-clock-tree``::

    signoff-rme_cluster: exit 0, SIGNOFF PASS rme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-rme_top: exit 0, SIGNOFF PASS rme_top: 31 passed; not applicable: frozen, antenna, faults
    status-check-four-state: exit 0, four_state: PASS rtl netlist
    status-check-virus-reads: exit 0, virus_reads: PASS every lane SRAM read in every cycle of both power windows
    status-check-slvt-share: exit 0, slvt_share: PASS every level and the flat design within 28.0%
    status-check-utilization: exit 0, utilization: PASS
    status-check-scan-shift: exit 0, scan_shift: PASS 10 chains, 4698 shift cycles
    status-check-clock-tree: exit 2
    status-check-flat-timing: exit 0, flat_timing: PASS setup and hold met in every mode at every corner
    status-check-ir-combined: exit 0, ir_combined: PASS both rails within 3% of 0.7 V at 1.25 times the virus power

The top's part now includes the record check, which passes against the
figures that the ``--record`` run wrote. The clock-tree and flat-timing
checks gave the figures of section 6 again. The combined IR check reads
2.28% on VDD and 2.17% on VSS at 1.25 times the virus power, with no 20
um region above 2.5%.

8 Open after this run
=====================

* The partition's clock tree is 4.2 ps over its 300 ps budget and the
  flat skew at SS is 8.3 ps over its 100 ps limit; both need a new
  partition clock tree, which this run did not attempt.
* The ``top_eco_route`` fault of OpenROAD 26Q2 was tried again on top run
  16's global-route database, after the corrected help's call to try each
  tool row again: ``write_global_route_segments`` wrote an empty file and
  ``remove_buffers clkfeed_u_cluster_0_pad_0`` stopped with GRT-0703.
