=========================================================
Top run 7: channel mouths, clock layers and feed paths
=========================================================

1 What changed
==============

Top run 7 has the netlist of top run 6 (RTL freeze, commit 7f36766) and the
final views of partition run 7. Three layout settings changed, each from a
trial below.

* Floorplan: the channels' rows stop 15.12 um short of the west and east
  die edges, so that the mouths carry only the wires of the edge pins. The
  ingress's port registers stand just inside.
* Routing layers: clock nets use M4 to M7, the layers that the tree's wire
  estimate (M5) stands for.
* Clock feeds: each partition feed runs first along the south edge and
  then up the spine's edge beside its partition, so that no feed crosses
  an SRAM.
* ECO: the top's scan-hold ECO lists scan inputs below 8 ps again.

2 Trials that decided it
========================

Each trial ran in a folder outside the build on 6 or 8 threads, from top
run 6's netlist. All global routes below ended without overflow.

.. table:: Trials (SS, the flow's own timing at global route)

   ========================================  ==========================  ==========================  ===============
   Trial                                     Before repair               After repair and the        Decision
                                             (setup, hold)               incremental route
   ========================================  ==========================  ==========================  ===============
   Rows out of the whole outer channels      placement failed            n/a                         not adopted
                                             (``DPL-0036`` on 4 long-
                                             wire buffers)
   Rows out of the mouths (15.12 um)         -101.4 ps, -94.2 ps         did not end in 17 min       adopted
   Same, clock nets on M4 to M7              -109.9 ps, -94.3 ps         -4.4 ps, -41.5 ps           adopted
   Same, feeds along the south edge          -49.6 ps, -66.1 ps          -64.7 ps, -59.7 ps          adopted
   Same, clock drivers held (``FIRM``)       -49.6 ps, -66.1 ps          -61.7 ps, -23.5 ps          next run
   ========================================  ==========================  ==========================  ===============

With all the outer channels' rows gone, the placer still set 531 cells in
the channels, and detailed placement moved the ingress's input buffers 150
um to the spine but failed on four of the repair's long-wire buffers.

A probe of top run 6's clock-tree database, routed globally with clock
nets on M2 to M7, put 38 of the clock nets' 57 mm of guides on M2 and M3
(46 and 36 ohm/um, against the 19 ohm/um of the M5 estimate), and the
registers' clocks at 576 to 690 ps at SS, against 378 to 465 ps with
placement wires and before the root pads. With M4 to M7, the registers
read 472 to 594 ps at global route.

With the feeds' old path, the feed of ``u_cluster_3`` crossed the spine at
its pin's height, over the north context-store SRAM, and one 57 um net of
it took 27 ps at global route, so the pin came out at 331 ps against 269
ps from placement wires, with hold at -41.5 ps into that partition. Along
the south edge, the four pins read 268 to 288 ps at global route, within
9 ps of placement wires.

In the last trial, the hold misses after the incremental route lie in one
gated branch, ``u_context_store/g_lane[3].g_beat[2]``, whose latest flop
reads 579 ps at global route against 511 ps from placement wires. The
median branch moved by 10 ps.

The hold repair's legalization moves clock buffers and clock gates, and
the incremental route then routes their nets again. Held in place (status
``FIRM`` on the 1,390 cells that drive clock nets), the same database came
out of the incremental route with hold at -23.5 ps. That trial ended while
the run below was already at global route, so it is left to the next run.
In both, the worst setup path runs from ``u_dispatcher/credit[83]`` to
``u_dispatcher/d_bytes[4]``, whose clock arrives 67 ps before the
launching flop's (445.5 ps against 512.5 ps at SS).

3 The run
=========

The top was rebuilt from its floorplan (commit 77a580a). Its placement
equals that of the trials to the cell.

.. table:: Stage figures (SS, the flow's own timing)

   ============================  ===========  ==========  ==========  ========  ======================
   Stage                         WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ============================  ===========  ==========  ==========  ========  ======================
   placement                     +5.8         0           +10.8       n/a       103,270 (86%)
   clock tree                    +13.6        0           +0.9        n/a       103,895 (86%)
   global route, before repair   -103.7       -299.2      -79.4       0         n/a
   global route, after repair    -98.3        -150.5      -31.0       0         104,108 (87%)
   ============================  ===========  ==========  ==========  ========  ======================

The tree put the registers at 377.7 to 464.6 ps (mean 421.5 ps), and four
root pads brought their mean to 518.6 ps. The feeds reach the partition
pins at 268.5 to 281.7 ps with placement wires. The repair at global route
added 1,700 hold cells. After the incremental route, the worst setup path
runs from ``u_core_reset_sync/u_sync/q`` to the enable of the ingress's
clock gate ``u_ingress/u_gate_head/u_icg`` (-98.3 ps; the next one, to
``u_gate_skid``, is at -33.7 ps), and the worst hold paths end at the
write data of the north context-store SRAM (-31.0 ps).

Detailed route on 14 threads ended after 52 iterations and 58 minutes with
0 violations (20,298 after the first pass, 23 after the fifth, then one V4
cut-spacing marker until the 38th). The scan-hold ECO listed 398 scan
inputs below 8 ps (the worst at -40.3 ps, ``u_dispatcher/resume_data[141]``)
and placed 405 delay cells ahead of them. It routed 6,274 nets again,
those of the new cells and of 3,425 neighbouring cells.
That route stopped in its third pass::

    [ERROR DRT-1231] Pin u_context_store/suspended\[118\]$_SDFFE_PP0P_/SE does not have access point

The pin is on the scan enable, a net of more than 24 pins whose wires the
ECO keeps. The ECO margin was then set so that it lists no pin (as in the
partition), and the stage ran again on the routed database, so the layout
below has no scan-hold cells of its own.

4 Sign-off
==========

``signoff run signoff/rme_top.toml`` ran in full on the routed layout
(runs: top 7d). Its first run passed routing, drc, lvs and ir, each of
which then failed only on its pending row from top run 5 ("remove the
row"). With those rows removed, the second run gave the record::

    SIGNOFF OPEN rme_top (not signed off)

.. table:: Sign-off of top run 7 against top run 5

   ===========  ==========================================  ==========================================
   Check        Top run 5                                   Top run 7
   ===========  ==========================================  ==========================================
   routing      33 router violations at the M6 edge pins    pass
   drc          9 markers (M6.AUX.3, M6.S.1)                pass
   lvs          2 shorts, VDD and VSS to edge pins          pass
   ir           3.75% VDD, 3.17% VSS (limit 1.9%)           1.45% VDD, 1.39% VSS
   slack        setup -80.6 ps SS, hold -22.9 ps FF         setup -91.7 ps SS, hold -24.5 ps FF
   electrical   42 pins over the slew limit                 283 pins over it at SS, 3 over capacitance
   clocks       clock slew 99.8 ps at TT                    clock slew 120 ps at TT, port skew 64.8 ps
   crossings    2 reset crossings without an entry          chain 9 ends on a synchronizer's stage 1
   rtl          1,072 registers differ                      8 registers undecided
   equiv        32 test_si inputs                           32 test_si inputs
   ===========  ==========================================  ==========================================

The setup miss is on the core reset's path from ``u_core_reset_sync``
into the enables of the ingress's two clock gates, which stand beside the
west pins::

    fail setup/func/SS: -0.091703 ns (at least 0), u_core_reset_sync/u_sync/q$_DFF_P_/QN to u_ingress/u_gate_head/u_icg/ENA; 11 of 21007 endpoints miss, by 0.3604 ns in all
    fail hold/func/FF: -0.024473 ns (at least 0), u_context_store/g_lane[0].g_beat[2].beat[47]$_DFF_P_/QN to u_context_store/u_store_hi/u_sram/wd_in[47]; 128 of 20999 endpoints miss, by 0.5846 ns in all

The worst slew is on the inverter that makes ``g_lane[0].spine_data_q[58]``
from its flop's QN, which placement left 91 um from the flop (869 ps at
SS). Chain 9 ends on ``u_cdc_handshake/u_busy_sync/stage_1``: the
stitching swaps a first stage at a chain's end with the flop before it,
and that flop, ``u_cdc_handshake/u_ack_sync/stage_1``, was a first stage
too::

    fail synchroniser/u_cdc_handshake.request: u_cdc_handshake.busy to u_cdc_handshake.u_busy_sync.stage_1: stage 1 of 2 (u_cdc_handshake.u_busy_sync.stage_1) must feed one flip-flop of its own clock and nothing else, and feeds test_so[9], u_cdc_handshake.u_busy_sync.q

5 Project checks
================

``make check-clock-tree``, ``make check-flat-timing`` and ``make
check-ir-combined`` ran on top run 7 with partition run 7::

    clock_tree: rme_top slow nominal: partition pins u_cluster_0 226.7, u_cluster_1 234.1, u_cluster_2 245.1, u_cluster_3 214.2 ps, limit 225 ps
    clock_tree: FAIL flat slow: skew 187.6 ps from u_core_reset_sync/u_sync/stage_1$_DFF_P_/CLK to u_cluster_2/u_lane_1/u_slot_buffer/g_slot[1].g_entry[0].stored[64]$_DFF_P_/CLK, limit 100 ps
    clock_tree: FAIL flat slow: 561.3 ps through both trees at u_cluster_2/u_lane_1/u_slot_buffer/g_slot[1].g_entry[0].stored[64]$_DFF_P_/CLK, limit 551 ps
    clock_tree: FAIL 4, 5 of 5 sessions run
    flat_timing: FAIL func fast: hold slack -15.8 ps into u_cluster_2 from g_lane[4].in_data_q[0]$_DFF_P_/QN to u_cluster_2/in_data[0]$_DFF_P_/D
    flat_timing: FAIL 6 of 6 sessions
    ir_combined: VDD worst 2.26%, 0 regions above 2.5%
    ir_combined: VSS worst 2.11%, 0 regions above 2.5%
    ir_combined: PASS both rails within 3% of 0.7 V at 1.25 times the virus power

The flat insertion (561.3 ps derated at SS) is within its 595 ps. The
earliest sink of the flat skew is the core reset synchronizer, the
earliest of the top's 9,776 own sinks at 208.2 ps nominal (the latest is
at 531.2 ps), and the latest sink is a partition flop.

6 Open after this run
=====================

* Clock drivers held in place after the tree (the trial above), so that
  the hold repair at global route keeps the tree it was computed on.
* Scan stitching that moves a chain's end past every synchronizer first
  stage, not only past the last flop. A copy of the stitching that moves
  the last flop that is no first stage to the chain's end, run on this
  run's power-grid database outside the build, ended chain 9 on
  ``u_cdc_handshake/access_strb[3]``. The script is shared with the
  partition, so the change waits for a run of both levels.
* A post-route repair of slew and capacitance, and a scan-hold ECO that
  keeps its delay cells off their neighbours' pin access. A copy of the
  ECO with one site of placement padding on each side of every new cell
  (``set_placement_padding -instances``), run on this run's routed
  database outside the build, went through the third pass of its route,
  where the stage had stopped, with 1,316 violations left, and ended
  with 0 violations after 7 passes (58 minutes on 12 threads). Its
  timing was not measured.
* The top's own register tree spreads over 122 ps at global route, most of
  the flat skew, and the feeds of the northern partitions need about
  20 ps more speed to meet 225 ps.

7 Equivalence with the partitions' scan inputs held
===================================================

The 32 ``test_si`` inputs of the four partition copies are tied low in the
RTL and in the synthesized netlist, and the scan stitching drives them
from the top's chains in the layout. With ``u_cluster_*/test_si*`` held
at 0 in the ``[[inserted]]`` entry of ``signoff/rme_top.toml``, beside
``test_se`` and ``test_mode``, a run of ``--only equiv,rtl`` on this
run's layout (separate output folder) passed both checks but for their
own pending rows, which are removed::

    note: compared only with test_se = 0, test_mode = 0, u_cluster_*/test_si* = 0
    note: not a full proof: 7 of 30921 compare points rest on 20000 random cycles (u_report_queue.bypass_data[57], u_report_queue.bypass_data[58], u_report_queue.bypass_data[59] and 4 more)

The rtl check's seven points resting on random cycles are not a proof.
