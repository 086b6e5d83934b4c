==================================================================
Top run 10: ECO on the routed top
==================================================================

1 What changed
==============

Top run 10 is top run 9's routed database (``5_2_route.odb``, partition
run 9's views, the frozen RTL) taken through a new ECO stage,
``flow/rme_top.eco.tcl``, in place of the scan-hold ECO that listed no pin
at the top. Only the top's recipes changed, so every stage up to the
detailed route is top run 9's.

* The routed wires are extracted in a session of their own, and the
  repair session reads them back. Nets that the repair changes are
  estimated from placement, every other net keeps its extracted wires,
  and the global router starts from the database's guides.
* The partition feeds are read again on the extracted wires. A feed later
  than the median of the four by more than half of its first pad loses
  that pad, the one beside the port. The feed of ``u_cluster_2`` lost one
  (31.1 ps).
* Slew is repaired with a margin of 15 ps, setup with 10 ps (SLVT
  allowed) and hold with 5 ps, the last with the partitions' hold times
  read 10% longer: flat timing of top run 9 had read hold into the
  partitions' inputs 13 ps lower at FF than the top did on the views,
  since the flat analysis puts the 5% late derate on the partition's own
  clock path, which a view's hold time does not carry.
* New and resized cells are legalized with the others held in place and
  a free site on each side. The incremental global route then gives the
  changed nets new guides, every wire is taken off, and the top is
  routed again from the guides.

2 Trial
=======

The first version of the stage kept the wires of untouched nets and took
them off only the 7,727 nets whose pins changed or that came within 1 um
of a new or resized cell. Its route stopped with DRT-1231 on scan pins
that had kept their wires, in three attempts (the retry moved the new
cells near the named pin and took the wires off that cell's nets)::

    [ERROR DRT-1231] Pin u_context_store/g_lane\[1\].g_beat\[3\].beat\[53\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ingress/skid_beat\[15\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_config/g_table_word\[0\].rdata_value\[0\]$_DFF_P_/SI does not have access point

The third stop came in the route's third pass, after about 35 minutes,
and the stage failed. The full route of the same placement had never
stopped, so the stage now routes the whole top from its guides. A hold
repair at a margin of 10 ps, tried before, placed 2,008 delay cells for
1,984 endpoints; at 5 ps, with the partitions' hold times read 10%
longer, it placed 317.

3 Stages
========

.. table:: ECO stage (SS setup, FF hold, the flow's extraction)

   ====================  =========  =========  =========  ============
   Step                  WNS (ps)   TNS (ps)   Hold (ps)  Slew misses
   ====================  =========  =========  =========  ============
   routed (top run 9)    -63.4      -303.7     -9.9       26
   feeds evened out      -63.4      -303.7     -1.3       26
   slew repair           -63.4      -303.5     -11.2      0
   setup repair          +17.8      0          -11.2      0
   hold repair           +17.8      0          +5.0       0
   ====================  =========  =========  =========  ============

The repair added 447 cells (317 HB4 delay cells and 130 buffers) and
resized 42, 18 of them to SLVT. The detailed route ended with 0
violations after 22 passes and 78.7 minutes on 12 threads.

4 Clock tree
============

``make check-clock-tree`` on top run 10 with partition run 9 (both
routed)::

    clock_tree: rme_top slow nominal: partition pins u_cluster_0 201.8, u_cluster_1 211.1, u_cluster_2 221.3, u_cluster_3 208.2 ps, limit 225 ps
    clock_tree: session top PASS
    clock_tree: FAIL flat slow: skew 132.7 ps from u_context_store/g_lane[5].g_beat[0].beat[54]$_DFF_P_/CLK to u_cluster_2/u_lane_1/u_report/entry[322]$_DFF_P_/CLK, limit 100 ps
    clock_tree: flat slow    derated: 29776 partition sinks, latest 542.8 ps through both trees (limit 551)
    clock_tree: flat slow    nominal: insertion 516.9 ps, skew 85.3 ps against the 50 ps target, not met

With one pad fewer, the pin of ``u_cluster_2`` is reached at 221.3 ps
(245.7 ps in top run 9), so all four pins meet 225 ps and the latest
flat sink lies 542.8 ps through both trees (limit 551 ps). The flat skew
at SS fell from 156.6 to 132.7 ps derated.

5 Sign-off
==========

The quick run of ``--only slack,electrical,clocks,levels`` (own output
folder) showed the slack and electrical rows still needed, with new
figures, and the rows were set to them ahead of the full run. The full,
recorded run of ``signoff/rme_top.toml`` took about 38 minutes on 8 cores
(the DRC deck most of it) and gave::

    SIGNOFF OPEN rme_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, faults, record
    fail setup/func/SS: -0.024661 ns (at least 0), u_dispatcher/entry_state[17]$_SDFFE_PP0P_/QN to u_dispatcher/link_type[5]$_SDFF_PP0_/D; 4 of 21007 endpoints miss, by 0.06051 ns in all
    fail hold/func/FF: -0.000725 ns (at least 0), g_lane[2].credit_count_q[1]$_DFF_P_/QN to g_lane[2].in_data_q[26]$_DFF_P_/SI; 1 of 20999 endpoints miss, by 0.000725 ns in all
    fail slew/func/SS: 2 pins over; worst u_context_store/g_lane[7].g_beat[0].u_gate/u_icg/SE 0.3278 ns (at most 0.32), u_context_store/g_lane[7].g_beat[3].u_gate/u_icg/SE 0.3216 ns (at most 0.32)

.. table:: Sign-off against top run 9

   ============  ==================================================  ==================================================
   Check         Top run 9                                           Top run 10
   ============  ==================================================  ==================================================
   slack         setup -63.4 ps SS on 7; hold -6.2 ps FF on 48,      setup -24.7 ps SS on 4; hold -0.7 ps FF on 1
                 +3.3 ps TT, +7.4 ps SS                              (func and shift), TT and SS pass
   electrical    26 slew pins at SS (worst 343 ps)                   2 slew pins at SS and FF, 1 at TT (worst
                                                                     327.8 ps)
   ============  ==================================================  ==================================================

The setup miss is again a dispatcher path through its wire buffers, into
``link_type[5]``, launched from a leaf about 75 ps later than the capture
leaf. The ECO's repair had read +17.8 ps at SS before the full route,
which moved those wires. The slew misses are new: two scan-enable inputs
of context-store clock gates on a net of 33 pins from one BUFx24.
Static IR reads 1.456% (VDD) and 1.395% (VSS) against 1.9%, the virus
power 271.1 mW at TT, and the placed cells number 46,414 (4,384 hold
cells). The bench now has a config run (12 runs, 25.5 s together in this
run); coverage (100% of lines, 99.6% of branches) and the mutant draw
(28 of 30, 18 of 20) are as in top run 9.

6 Own checks
============

.. table:: Project checks on top run 10 with partition run 9

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        FAIL    2 of 5 sessions: partition 241.5 to 290.8 ps and
                                       top pins 201.8 to 221.3 ps pass; flat insertion
                                       542.8 ps, also through both trees, passes; flat
                                       skew 132.7 ps SS and 110.2 ps TT derated fail,
                                       100.0 ps FF passes
   ``check-flat-timing``       FAIL    3 of 6 sessions: setup -24.7 ps at SS in func; hold
                                       -0.7 ps at FF in func and shift on one scan input;
                                       hold into ``u_cluster_2`` at FF +4.5 ps
   ``check-slvt-share``        PASS    0.03% partition, 0.23% top, 0.07% flat
   ``check-utilization``       PASS    as in top run 9
   ``check-scan-shift``        PASS    partition 8 chains, 1,186 shift cycles; top 10
                                       chains, 4,649 shift cycles; 18 min 15 s for both
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ==========================  ======  =====================================================

7 Open after this run
=====================

* Setup -24.7 ps at SS in the dispatcher and hold -0.7 ps at FF on one
  scan input, left by the full route after the repair.
* The 2 slew misses at the clock gates' scan-enable inputs. A second
  round of the stage, tried on this run's database in its own folder,
  read setup +13.0 ps and hold +5.0 ps after its repair with 85 new
  cells, but its slew repair left these two pins as they were, and its
  route, which kept the wires of untouched nets, stopped again with
  DRT-1231 on ``u_ingress/skid_beat[15]/SE`` in its first pass. It
  stopped there too when the wires of every signal net of the 1,687 cells
  within 2 um of a changed cell came off (3,196 nets), and again when
  those of the 6,220 cells within 2 um of any cell on the 127 nets that
  the incremental route had stripped came off (9,523 nets). Wires kept
  near the pin are therefore not the cause, which is still not found.
* A second round of the stage with its full route, run on this run's
  database in its own folder and not part of this run, read setup
  -11.0 ps on one endpoint, hold -0.6 ps on the same scan input and one
  slew pin (322.7 ps) by the flow's extraction with its SPEF read back.
* The flat skew, 132.7 ps derated at SS: the pin of ``u_cluster_2`` is
  still about 10 ps behind the other three, and the top's earliest
  context-store flops lie ahead of the partitions' latest.
* The ECO's route: a route that keeps the untouched wires is needed so
  that a repair holds, and it stops with DRT-1231 at the top.
