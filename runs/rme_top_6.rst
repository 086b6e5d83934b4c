=====================================================================
Top run 6: context-store grant, M4 edge pins, wider M8 and M9 straps
=====================================================================

1 What changed
==============

* RTL: the context store's write grant is a register, loaded a cycle
  ahead from the buffer counts' and the pointer's next states, with a
  one-hot copy (``grant_select``) that drives an AND-OR select of the
  256 write-data bits. The dispatcher's ``ctx_rd_valid`` only holds a
  write back. The dispatcher keeps one bit (``d_two_beats``) where it kept
  a two-bit beat count whose low bit synthesis removed. The assertion
  arming counters are plain RTL.
* Floorplan: the ingress and report pins on the west and east edges are
  on M4 alone; on M6 they met the M6 straps (33 router violations in top
  run 5). Clock nets are routed on M4 to M7. The partitions (partition
  run 7) are 144.288 um wide, so the die is 357.696 um by 335.88 um, and
  their ``clk`` pins lie 112 um from their outer ends.
* Power grid: M8 and M9 straps are 2 um wide at a 7.2 um pitch (28% a
  rail), and the M8 and M9 repair straps are gone.
* Clock tree: each partition feed starts with a BUFx24 beside the port.
* ECO: the scan-hold ECO runs in the top too, with delay cells sized to
  each pin's slack, a margin of 8 ps, and the neighbours' nets routed
  again. Detailed route and ECO run on 14 threads.

2 Trials that decided it
========================

Each trial ran in a folder outside the build on 4 to 6 threads. The
global-route trials used partition views written from the clock-tree
database of partition run 7, whose internal latency (142 to 201 ps at SS)
lies below the routed partition's.

.. table:: Trials

   ======================================  ====================================  ==============================
   Trial                                   Outcome                               Decision
   ======================================  ====================================  ==============================
   IR on top run 5's routed layout, grid   VDD 3.87%, VSS 3.31%                  reference
   rebuilt without the M8/M9 repair
   straps, sign-off's powers and bumps
   Same, M8 and M9 at 2.0 um / 7.2 um      VDD 1.49%, VSS 1.42% (limit 1.9%)     adopted
   Flow to global route, grant from the    placement -6.1 ps; global route       grant registered
   present counts (commit f94390d)         -168.3 ps, hold -32.7 ps, into the
                                           context-store macros, through two
                                           HB4 hold cells
   Binary grant register (5b34053)         placement +1.9 ps, tree +0.9 ps;      one-hot copy added
                                           global route -68.9 ps, a 7-level
                                           buffer tree from one grant bit
   One-hot select (7f36766)                placement +8.8 ps, tree +12.5 ps,     adopted
                                           hold -1.0 ps; global route -82.8 ps
                                           (ingress to dispatcher, with 131 ps
                                           of clock skew between them)
   Tree built with -balance_levels         registers at 376 to 505 ps, as        not adopted
                                           without it
   Scan-hold list on top run 5's route     748 scan inputs below 12 ps, 763      ECO enabled in the top
   and ECO through detailed placement      cells placed legally
   ======================================  ====================================  ==============================

In the grid trial, one M9 strap of 1.6 um had carried a whole bump's
current over its first microns (12.7 mA in one segment), so the drop at
the partitions came from the strap under each bump rather than from the
mesh. With 7.2 um pitch, two or three straps of a rail lie under each
16 um bump.

The global route of the one-hot trial reported the top's register clocks
at FF up to 440 ps, against 258 ps from placement wires, and hold at
-135.8 ps into the lane link registers. A fresh global route of the same
database gave 346 ps and +30.6 ps on that path, with 118 ps in the first
net of the register tree and 101 ps in one feed net, both at FF. Clock
nets are therefore kept on M4 to M7.

3 The run
=========

The top was rebuilt from synthesis on the RTL of commit 7f36766 with the
final views of partition run 7 (internal latency 200 to 286 ps at SS).

.. table:: Stage figures (SS, the flow's own timing)

   ============================  ===========  ==========  ==========  ========  ======================
   Stage                         WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ============================  ===========  ==========  ==========  ========  ======================
   placement                     +28.5        0           +11.0       n/a       103,274 (86%)
   clock tree                    +9.4         0           +3.6        n/a       103,902 (86%)
   global route, before repair   -68.2        -513.6      -82.5       0         n/a
   ============================  ===========  ==========  ==========  ========  ======================

At the clock tree, the registers lay at 378 to 465 ps (mean 422 ps), and
four root pads brought their mean to 528 ps, so that the partitions'
flops, at the middle of their internal latency, meet it. The feeds reach
the partition pins at 282 to 295 ps, against 305 to 319 ps in top run 5.

The repair at global route reached +4.2 ps of setup and +5.0 ps of hold
with 1,812 hold cells, by the flow's estimate. The incremental global
route that follows the repair then took the non-default rule off the
ingress's gated clock nets (``GRT-0273 Disabled NDR (to reduce
congestion)``) and had not ended when this pass landed. The first attempt,
with clock nets on M4 to M7, stalled at the same point for 35 minutes,
after a repair that stopped at the hold cap (1,930 cells, -87.1 ps), and
was stopped. None of the trials, which used the partition's clock-tree
views, showed it. The second attempt was stopped after 60 minutes as
well, and a backtrace showed it in FastRoute's maze routing of the dirty
nets (``GlobalRouter::endIncremental``, ``updateDirtyRoutes``).

A trial from the same clock-tree database with a full global route after
the repair, in place of the incremental one, ended its 50 extra
iterations with 257 overflow edges, all horizontal (M2 59, M4 91, M6
102), and every congested tile of its report lies at the mouth of the
west channel (x 7 to 9 um, y 163 to 174 um)::

    violation type: Horizontal congestion
      srcs: ... net:u_ingress/_0079_ ... net:s_axis_tdata[45] ... net:net2363 ...
      comment: capacity:19 usage:35 overflow:16
      bbox = (7.9800, 169.8600) - (8.5500, 170.4300) on Layer -

There the 159 ingress pins, now all on M4, meet the ingress's first cells,
which the placer pulled to the pins, and the buffers and hold cells that
the repair added on those nets. Before the repair the route had no
overflow. A trial with the hold cap at 2% (964 cells) stalled at the
same point. A last trial put hard placement blockages (``odb::dbBlockage_create``)
over both channels but their 12 um next to the spine. The global placer
still placed cells there, and detailed placement then failed on 420 of
them (``DPL-0036``, among them ``u_ingress/skid_beat`` registers), which
lay farther than its 500-site reach from a legal site. The fix belongs to
the next pass: rows taken out of the channels' outer parts, so that no
cell can stand there, or the ingress pins given M6 tracks between the
straps again. Top run 6 therefore has no routed
layout, no GDS and no sign-off, and the pending rows of the top stay
those of top run 5.

4 Flat checks of top run 5
==========================

``make check-flat-timing`` ran for the first time, on the routed top of
top run 5 with the netlist and SPEF of partition run 6 in each copy, and
failed in 3 of its 4 sessions at the slow and fast corners. The script
then gained the typical corner, and the second run failed in 5 of 6
sessions (hold -9.4 ps at TT on a scan input, as in the top's own
sign-off). The first run's lines::

    flat_timing: FAIL func slow: setup slack -80.6 ps (TNS -2834.8 ps) from u_dispatcher/ctx_rd_valid$_SDFF_PP0_/QN to u_context_store/u_store_hi/u_sram/wd_in[5]
    flat_timing: FAIL func fast: hold slack -22.9 ps (TNS -1461.3 ps) from u_context_store/rd_data_valid$_SDFF_PP0_/QN to u_context_store/g_lane[3].g_beat[2].beat[55]$_DFF_P_/SI
    flat_timing: FAIL func fast: hold slack -12.2 ps into u_cluster_3 from g_lane[6].in_data_q[55]$_DFF_P_/QN to u_cluster_3/in_data[55]$_DFF_P_/D
    flat_timing: session shift/slow PASS
    flat_timing: FAIL 3 of 4 sessions

The flat setup and hold inside the top equal its own sign-off's. Across
the partition boundary, hold at FF reads down to -11.9 ps out of and
-12.2 ps into a partition, where the top alone and the partition alone
each met it.

``make check-clock-tree`` on the same pair failed in 4 of its 5
sessions. The partition passed (209 to 290 ps from its pin). The top's
feeds reached the partition pins at 259 to 306 ps against 225 ps, and the
flat design read::

    clock_tree: FAIL flat slow: insertion 629.9 ps at u_cluster_3/u_lane_1/u_slot_buffer/g_slot[0].g_entry[0].stored[63]$_DFF_P_/CLK, limit 595 ps
    clock_tree: FAIL flat slow: skew 204.8 ps from u_context_store/g_lane[7].g_beat[1].beat[46]$_DFF_P_/CLK to u_cluster_3/u_lane_1/u_slot_buffer/g_slot[0].g_entry[0].stored[63]$_DFF_P_/CLK
    clock_tree: FAIL flat typical: skew 167.0 ps
    clock_tree: FAIL flat fast: skew 144.9 ps

The earliest sinks are the context store's beat registers, behind their
clock gates, and the latest the partitions' flops, so the skew lies
mostly between the top's gated branches and the partitions.

``make check-ir-combined`` ran on the sign-off IR of top run 5 and of
partition run 7 and failed: 5.14% (VDD) and 4.34% (VSS) at 1.25 times the
virus power, against 3% per rail, with 216 and 226 tiles of 20 um above
2.5%, all of them over the partitions, where the top's own drop reads
3.26 to 3.75%. The grid of top run 6 is aimed at that share.

5 Bench
=======

The bench check that each long stream runs in slot 0 of its own lane was
seen to fail on a temporary RTL copy, outside the repository, whose
dispatcher picks the highest free entry::

    ERROR long stream 0 ran in lane 7 slot 3, not in slot 0 of lane 0
    BENCH FAIL 3 errors

The long-stream and back-pressure runs gained the cases that catch the
partition's mutants 25 and 94; each new check was seen to fail on its
mutant or on a broken copy.
