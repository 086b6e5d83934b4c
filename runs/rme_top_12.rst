==================================================================
Top run 12: clock-cell swap for the last hold miss
==================================================================

1 What changed
==============

Top run 12 is top run 11's routed result with one stage added after the
last fixes, on partition run 9's views and the frozen RTL. The last fixes
now run in a folder of their own (``build/rme_top/fix``), and their
digest is unchanged, so top run 11's result was taken over as it stands.
The new stage, ``flow/rme_top.swap.tcl``, reads that result with the
SPEF of the last fixes' check session, once for each corner, and writes
``5_3_eco.odb`` for the final stage. It changes no wire and moves no
cell.

2 Cause and fix
===============

The one miss of top run 11 was a scan input fed straight from a flop of
the register tree, with the capturing flop behind a lane's input clock
gate. At FF the capture clock arrived 48.6 ps after the launch clock, and
the direct path took 50 ps::

    270.8 ^ g_lane[2].credit_count_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    319.6 v g_lane[2].credit_count_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    319.4 ^ g_lane[2].in_data_q[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.1   slack (VIOLATED)

Every repair of top run 11 read this endpoint at +5 ps or more, and each
route after a repair brought it back. A fix that changes no wire avoids
that. Three were tried on the routed result in probes of their own:

.. table:: Swaps tried on top run 11's result (FF hold at the endpoint, the flow's extraction)

   ======================================  ============  ===============================
   Swap                                    Hold (ps)     Outcome
   ======================================  ============  ===============================
   none                                    -0.07
   launching or capturing flop to SLVT     -7.9, -6.0    worse (top run 11)
   launching flop to RVT                   +12.25        the final stage's filler
                                                         placement stops (DPL-0050)
   capture clock cells to SLVT             +4.65         taken into the flow
   ======================================  ============  ===============================

The RVT twin of the launching flop read best, with setup at the flop
going from 505.4 to 461.5 ps, but the flow loads no RVT cells, and the
final stage's filler placement then stops::

    [ERROR DPL-0050] No fillers found for RVTN.

It does so even where no gap is left to fill, and the final stage is
shared with the partition, whose digests it is part of. The stage
therefore swaps the cells of the capturing flop's clock path below the
point shared with the launch for their SLVT twins, from the leaf up,
checking for each that the footprint and pins are the same, and keeps a
swap only where the endpoint gains, the design's worst hold does not
fall and setup stays above 15 ps or where it was::

    rme_top.swap: source: setup 10.15 ps, hold -0.07 ps, 0 slew misses
    rme_top.swap: 6 hold endpoints under 5.0 ps
    rme_top.swap: clkbuf_3_5__f_g_lane[2].in_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: hold at g_lane[2].in_data_q[26]$_DFF_P_/SI -0.07 -> 1.34 ps, ...
    rme_top.swap: clkbuf_0_g_lane[2].in_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: ... 1.34 -> 2.85 ps, ...
    rme_top.swap: g_lane[2].u_gate_in/u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL: ... 2.85 -> 4.65 ps, design hold 2.85 -> 3.63 ps, ...
    rme_top.swap: clkbuf_leaf_21_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: ... 4.65 -> 6.83 ps, design hold 3.63 -> 2.15 ps, ... undone
    rme_top.swap: 8 clock cells swapped to SLVT
    rme_top.swap: swapped: setup 10.15 ps, hold 3.63 ps, 0 slew misses

The nine cells above the clock gate were each undone, since they moved
other endpoints down. The other five endpoints under 5 ps each took one
leaf buffer. The layout is top run 11's in every wire and position, so
its pictures stand for this run.

3 Sign-off
==========

The first full run of ``signoff/rme_top.toml`` passed every check but
failed ``slack`` on the pending row of the hold miss alone::

    fail pending/*: nothing fails under the pending row rme_top:slack: remove the row

With the row taken out, the full, recorded run with ``-j 8`` took
45 min 7 s, the DRC deck most of it, beside the flat-timing and
clock-tree checks and other jobs, and gave::

    SIGNOFF PASS rme_top: 30 passed; not applicable: frozen, antenna, faults, record

.. table:: Sign-off slack against top run 11 (func; shift in brackets where it differs)

   ==========  ======================  ======================
   Corner      Top run 11              Top run 12
   ==========  ======================  ======================
   SS setup    +10.1 ps (+371.9 ps)    +10.1 ps (+371.9 ps)
   SS hold     +15.2 ps                +14.5 ps
   TT hold     +9.4 ps                 +8.0 ps
   FF hold     -0.07 ps                +3.6 ps
   ==========  ======================  ======================

Static IR reads 1.46% at worst against 1.9%, the virus power 271.1 mW at
TT, and the placed cells number 46,557, as in top run 11. Electrical,
DRC, LVS, routing, bench, coverage and the mutant draw (28 of 30, 18 of
20) pass as before. The partition stands at partition run 9, also
SIGNOFF PASS, so both levels are signed off by the command.

4 Own checks
============

.. table:: Project checks on top run 12 with partition run 9

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-flat-timing``       PASS    6 of 6 sessions, setup and hold met in every mode
                                       at every corner
   ``check-clock-tree``        FAIL    2 of 5 sessions, as in top run 11: flat skew
                                       132.8 ps SS and 109.8 ps TT derated, 99.4 ps FF
                                       passes; partition, top pins and insertion pass
   ``check-slvt-share``        PASS    0.03% partition, 0.29% top, 0.08% flat
   ``check-utilization``       PASS    as in top run 9
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ``check-scan-shift``        PASS    partition 8 chains, 1,186 shift cycles; top 10
                                       chains, 4,649 shift cycles; 22 min 9 s for both
   ==========================  ======  =====================================================

The swapped cells are all in the top's own tree below its partition
feeds, and none is on the earliest or latest flat sink, so the flat skew
reads as before. It needs a tighter partition tree (top run 11's record).

5 Open after this run
=====================

* The flat skew (above).
* The flow's own constraints of the top still lack the slew limit on
  every pin, which sign-off, the last fixes and this stage read from
  ``flow/rme_top.limits.sdc``.
* Hold at FF is met by 3.6 ps, less than the 5 ps margin of the repair
  stages.
