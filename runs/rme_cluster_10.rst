=========================================================
Partition run 10: clock trim on the routed partition
=========================================================

1 What changed
==============

Partition run 10 is partition run 9's routed result after its scan-hold
ECO, with one stage added, ``flow/clock_trim.tcl``, on the frozen RTL. The
stage changes no wire and moves no cell. Its result, fill, layout and
views are written to ``build/rme_cluster/trim``; the partition's stages
up to the ECO and its views from before the trim are those of partition
run 9, and the top is built on those views (top run 13).

2 Cause and fix
===============

The flat skew of top run 12 read 132.8 ps derated at SS against 100 ps.
Timed flat, each partition copy alone spanned 100.1 to 103.4 ps derated
at SS (flat probe on top run 12 with partition run 9), so no balance of
the top alone could meet the limit. The partition's sinks lay at 241.5 to
290.8 ps from its pin, and a probe that swapped every clock cell of
partition run 9 for its SLVT twin, on the same wires, moved them to 208.8
to 247.6 ps. SLVT twins of some cells, taken only above the late sinks,
can therefore close up the spread on the routed wires without a new
route.

The stage reads the extracted wires once at SS and finds each cell's gain
as its twin: the arrival that it takes off its own loads with every clock
cell swapped, beyond what its input gains. For a window above the
earliest sink it takes twins from the root down, for each cell that has a
sink later than the window below it, where no sink below the cell would
then come earlier than the earliest one::

    clock_trim: 1586 clock cells, 7444 sinks
    clock_trim: sinks at 251.3 to 328.5 ps, derated (77.2 ps)
    clock_trim: window 30.0 ps: spread 55.3 ps with 459 cells
    clock_trim: window 55.0 ps: spread 55.3 ps with 156 cells
    clock_trim: window 65.0 ps: spread 65.0 ps with 21 cells
    clock_trim: window 55.0 ps kept, spread 55.3 ps expected with 156 cells

The widest window that reaches the narrowest spread is kept. A second
session at SS and FF swaps the cells, takes back those that cost hold
below 1 ps or setup below 5 ps (from the leaf up, on the launching side
for hold and the capturing side for setup), fills the window again below
the cells taken back, and gives each endpoint under 5 ps of hold the
twins of its capturing flop's clock cells below the point shared with the
launch, where no sink comes earlier than the earliest::

    clock_trim: source: setup 6.90 ps, hold 1.08 ps, 0 slew misses
    clock_trim: 156 cells swapped: setup 3.03 ps, hold -0.29 ps, 0 slew misses
    clock_trim: fill 0: 4 swaps taken back, 152 kept: setup 6.46 ps, hold 1.11 ps, 0 slew misses
    clock_trim: fill 3: 0 swaps taken back, 175 kept: setup 6.46 ps, hold 1.11 ps, 0 slew misses
    clock_trim: 55 clock cells swapped for hold, 230 in all: setup 6.46 ps, hold 1.86 ps, 0 slew misses

The 230 twins are 95 BUFx2 balance steps, 40 BUFx12, 12 BUFx8 and 9
clock gates among the trim's 175, and the 55 for hold. A first trial
that let the hold swaps take sinks below the earliest moved the earliest
sink 4.3 ps earlier and left 43.4 ps of spread; the room check was added
before this run.

.. table:: The partition's sinks from its pin (nominal, ideal clock at the pin; the project's clock-tree probe)

   ========  ======================  ======================
   Corner    Partition run 9         Partition run 10
   ========  ======================  ======================
   SS        241.5 to 290.8 ps       240.0 to 271.8 ps
             (49.3 ps)               (31.9 ps)
   TT        182.3 to 220.6 ps       182.4 to 209.2 ps
             (38.3 ps)               (26.8 ps)
   FF        148.6 to 179.3 ps       148.8 to 173.1 ps
             (30.7 ps)               (24.3 ps)
   ========  ======================  ======================

3 Sign-off
==========

The full run of ``signoff/rme_cluster.toml`` on the trimmed layout, with
``-j 6`` beside the top's trim and other jobs, gave::

    SIGNOFF PASS rme_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. table:: Sign-off slack against partition run 9 (func; shift is the same for hold)

   ==========  ==================  ==================
   Corner      Partition run 9     Partition run 10
   ==========  ==================  ==================
   SS setup    +6.9 ps             +6.5 ps
   SS hold     +15.6 ps            +13.8 ps
   TT hold     +7.0 ps             +5.7 ps
   FF hold     +1.1 ps             +1.9 ps
   ==========  ==================  ==================

Static IR reads 0.360% (VDD) and 0.299% (VSS) at 60.1 mW, clock slew
39.2 ps at TT against 60 ps, and the port registers lie within 9.5 ps of
the mean arrival. The run also passed the check of its figures against
the committed record, whose slack and power were then renewed with
``--only slack,power --record``. The layout is partition run 9's in every
wire and position, so its picture stands for this run.

Once the partition-level bench ``tb/rme_cluster_tb.sv`` became the
partition's own bench (run record "Partition bench 1"), the full run was
repeated on the same layout, with ``-j 6`` beside the top's sign-off::

    SIGNOFF PASS rme_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack is as above. The mutant draw reads 29 of 30 and 18 of 20 by this
bench alone, with no extra bench, coverage 100% of lines and branches,
and static IR 0.344% (VDD) and 0.296% (VSS) at 60.1 mW on the bench's
virus run.

A run with the release bars, ``signoff run signoff/rme_cluster.toml
--release``, on the same layout and bench gave the same verdict::

    SIGNOFF PASS rme_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
