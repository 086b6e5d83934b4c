=============================================================
Top run 5: wider spine, register tree with partition feeds
=============================================================

1 What changed
==============

* RTL: the report arbiter picks each lane's head (buffered entry or
  arriving report) without the grant, so that only the one-hot select of
  eight heads follows the grant; the assertions are armed after 8 reset
  cycles.
* Floorplan: the spine is 69.12 um wide (was 42.12 um), so the die is
  358.56 um by 335.88 um. The partitions (partition run 6) have their pins
  on M4, whose tracks map onto the top's in the mirrored copies.
* Clock tree (``top_clock.tcl``): the partitions' ``clk`` pins are set
  aside, the builder makes the tree of the top's registers and clock gates
  alone, and each partition pin gets a feed of its own from the port,
  padded to the registers' mean less the middle of the partition's
  internal latency. The SRAMs hang one level above their nearest leaf
  (``SRAM_CLOCK_LEVELS = 0``).
* Hold repair keeps setup in the top (``HOLD_KEEP_SETUP``): with setup
  violations allowed, three HB4 cells landed on the dispatcher's path into
  a context-store SRAM's write data and took it from met to -152.8 ps.

2 Trials that decided it
========================

Each trial ran on a placement of its own in a folder outside the build,
with 4 threads; figures are nominal at SS with placement wires.

.. table:: Trials

   ===================================  ==============================  =====================================
   Trial                                Outcome                         Decision
   ===================================  ==============================  =====================================
   Global route, 42 um spine (run 4     87,045 overflow edges, most     spine widened
   placement, 2 extra iterations)       on M2 (27,762) and M3 (36,095)
   Global route, 69 um spine, new       5 overflow edges, 8 s           adopted
   arbiter (placement only)
   Tree of the top's registers alone,   512 to 693 ps; the builder      partitions set aside
   run 4 placement                      pads every branch to the        from the tree
                                        deepest gated branch (78 delay
                                        buffers)
   Buffered trunk from the port to      mean 861 ps (159 delay          dropped
   the die center                       buffers)
   Clock gates held in place (FIRM)     taken as macro sinks, no gain   dropped
   Tree of the registers alone, new     375 to 452 ps, mean 423 ps      adopted
   placement
   Feeds of BUFx12 every 50 um          north pins 320 and 360 ps       BUFx24 every 80 um
   Feeds of BUFx24 every 80 um          slowest 293 ps                  adopted, with 5 root pads
   SRAM clock three and two levels      SRAMs 106 and 81 ps ahead of    one level
   above the leaf                       their registers
   ===================================  ==============================  =====================================

3 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           -12.6        -25.0       +11.1       n/a       103,667 (86%)
   clock tree          +7.3         0           -10.7       n/a       104,330 (87%)
   global route        -28.2        -196.2      -15.1       0         104,480 (87%)
   ==================  ===========  ==========  ==========  ========  ======================

The area holds the four partitions. At global route the top has 46,843
cells of its own (9,853 flops, 120 clock gates, 4,959 hold cells) and
4,664 tap cells. The clock tree put the top's registers at 391 to 470 ps
before the root pads (mean 423 ps); the partition's view gives 209.0 to
290.5 ps of internal latency, so the pin target was 305 ps, and the
feeds reached 305.4, 318.7, 305.5 and 318.7 ps at ``u_cluster_0`` to
``u_cluster_3``, with 8, 7, 3 and 2 pads. The hold repair at the tree
stopped at its cap of 8% with 3,709 cells.

Every setup miss at global route is one path, from
``u_dispatcher/ctx_rd_valid`` through the context store's write-data
select into the write data of a context-store SRAM, about 1 ns of logic:

::

   -28.2 u_dispatcher/ctx_rd_valid$_SDFF_PP0_ u_context_store/u_store_hi/u_sram
   -22.0 u_dispatcher/ctx_rd_valid$_SDFF_PP0_ u_context_store/u_store_hi/u_sram
   -19.4 u_dispatcher/ctx_rd_valid$_SDFF_PP0_ u_context_store/u_store_lo/u_sram

4 Detailed route
================

The detailed route was started from the global route (``detail_route.tcl``,
M2 to M7, 64 iterations at most, 8 threads) at about 19:46 of the
session. Its violation counts after each iteration were:

::

   18414 3047 2307 257 145 129 120 111 111 111 107 105 104 102 102 102 102
   170 98 97 96 96 88 88 88 156 105 97 96 96 90 211 112

From the fourth iteration on the count stayed near 100, on M5 and M6:
shorts, metal spacing and end-of-line keep-out on M5, shorts and spacing
on M6, and cut spacing on V4 and V5. Where they lie was not read, since
the router writes its markers only at its end. The partition's signal pins
stand two M4 tracks (96 nm) apart, so the top reaches neighbouring pins
through V4 cuts and M5 stubs side by side, which is the first suspect; a
wider pin pitch in the partition is the next pass's change. The route was
still running when the first version of this record was written. It
ended after all 64 iterations, in 3 h 37 min, with 33 violations. Every
one of them lies at the top's own M6 pins on the west and east die edges
(``s_axis_tdata`` and ``m_axis_tdata``), where those pins meet the top's
M6 supply straps: the top's pins are placed on M4 and M6, and the ECO that
cuts straps back at signal pins is skipped in the top (``ECO_SKIP``). The
partition pins were not the cause. The final database, GDS and the
top's views were then built from this route.

::

   violation type: Short
           srcs: net:VSS net:s_axis_tdata[57]
           bbox = (0.0000, 167.7690) - (0.0830, 167.7760) on Layer M6

6 Sign-off
==========

The first full run of ``signoff/rme_top.toml`` on a layout took about 27
minutes on 10 cores. Its verdict was SIGNOFF FAIL with 7 checks passed
(lock, size, bench, coverage, mutants, gatesim, goals); 11 checks failed
only because their pending rows, written for the missing layout, had
nothing left to cover, and those rows are removed. Its IR was read with
the bump list of the narrower die of run 4 (the [[rebuilt]] check failed
on it); the list was regenerated and IR run again alone.

.. table:: Top sign-off figures

   ================================  =====================================
   Figure                            Top run 5
   ================================  =====================================
   Setup slack, SS                   -80.6 ps, 130 of 20,985 endpoints
   Hold slack, TT / FF               -9.4 ps (20) / -22.9 ps (176)
   Clock latency, skew, port skew    519 ps, 105 ps, 32 ps
   Clock slew                        99.8 ps (88 pins over 60 ps)
   Cells of the top's own            46,843 (86.8% over the die with the
                                     partitions)
   Power                             268.8 mW
   IR drop                           3.75% VDD, 3.17% VSS (regenerated
                                     bumps; 4.22% with the old list)
   Router violations, DRC markers    33, 9
   Coverage                          100% lines, 99.6% branches
   Mutants                           28 of 30, 18 of 20
   ================================  =====================================

::

   OPEN  slack        31 of 36 items passed, 87 s
           fail setup/func/SS: -0.080589 ns (at least 0), u_dispatcher/ctx_rd_valid$_SDFF_PP0_/QN to u_context_store/u_store_hi/u_sram/wd_in[5]; 130 of 20985 endpoints miss
   OPEN  ir           0 of 2 items passed, 322 s
           fail drop/VDD: 3.7521 % (at most 1.9), 26.3 mV at u_cluster_2 (72.36, 256.683)
   PASS  gatesim      22 of 22 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 1333 s

Setup at SS lost 52 ps from global route on the same path family; the
flow's own report at the final stage, with slow and fast loaded together,
reads +203 ps, so the flow and sign-off disagree on the SRAM write-data
paths, whose SRAM views are typical only.

A second full run, with ``--record`` and the rewritten pending rows, wrote
the top's figures to ``runs/signoff.csv``. Its verdict:

::

   SIGNOFF FAIL rme_top (not signed off): 18 passed; failed: record; open: design, equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, faults

It failed only on the pending row ``rme_top:record``, which the record
itself closed, and that row is removed; every other miss is open under its
row.


5 Flat clock tree at global route
=================================

The project's clock-tree script was run on the top's global-route database
and the partition's final database, each with parasitics estimated from
placement (``CHECK_STAGE=5_1_global_route
CHECK_CLUSTER_DB=build/rme_cluster/6_final.odb make check-clock-tree``).
These are not routed figures:

::

   clock_tree: rme_top slow nominal: partition pins u_cluster_0 275.7, u_cluster_1 300.8, u_cluster_2 317.4, u_cluster_3 337.8 ps, limit 225 ps
   clock_tree: rme_top slow nominal: 9765 own sinks, 270.6 to 635.3 ps, not judged alone
   clock_tree: flat slow    derated: 39537 sinks, insertion 688.3 ps (limit 595), skew 227.7 ps (limit 100)
   clock_tree: flat slow    nominal: insertion 655.5 ps, skew 170.7 ps against the 50 ps target, not met
   clock_tree: flat fast    derated: 39537 sinks, insertion 481.3 ps (limit 595), skew 190.8 ps (limit 100)
   clock_tree: FAIL 5, 5 of 5 sessions run

The top's own sinks spread over 365 ps here, against 79 ps (391 to
470 ps) after the tree and before the root pads, so the repairs after
the tree (hold cells, clock-net repair, legalization) or the estimate
from global-route wires widened the spread; which of them was not read.
The earliest sinks are registers of the dispatcher, the latest are flops
of the north-east partition.
