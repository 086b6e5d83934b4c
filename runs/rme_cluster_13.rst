==================================================================
Partition run 13: partition run 12 with the clock ceiling
==================================================================

1 What was run
==============

Partition run 13 is partition run 12's routed database (the same
synthesis, placement, clock tree, routes and scan-hold ECO) with the trim
stage run again by make at commit 6764ca7, which adds the clock-ceiling
step (``flow/clock_ceiling.tcl``) after the trim. The trim itself chose
the same cells as in partition run 12. The final stage, layout and
trimmed views followed (21:56 to 22:07 on 2026-12-29), then sign-off
under ``make -j3 signoff`` in the same checkout (started 01:02 on
2026-12-30).

The reason: partition run 12's tree reached 304.2 ps from its pin at SS
nominal in the clock-tree check (limit 300 ps), and its latest sinks were
the flat design's latest at SS, where the derated skew was 108.3 ps
against 100 ps.

2 The ceiling step
==================

The step reads the trim's database and wires at SS and FF together, with
the SDC's derates and driving cell. Counted that way the sinks lay from
271.4 ps (the earliest early arrival, lane 0's report entry 107) to
341.3 ps (the latest late arrival, lane 0's context 1), and the ceiling
was 59 ps above the earliest, at 330.4 ps. 2,038 sinks lay above it.

.. table:: Partition run 13, trim and ceiling

   ===================  =========  =========  ==========================================
   Stage                Setup      Hold       Notes
   ===================  =========  =========  ==========================================
   trim (result)        +5.34 ps   +3.91 ps   as in partition run 12: 351 clock cells and 24 data cells to SLVT twins
   ceiling              +4.51 ps   +3.67 ps   181 clock cells to SLVT twins, no sink left above the ceiling
   sign-off             +4.5 ps    +3.7 ps    SIGNOFF PASS, 29 checks
   ===================  =========  =========  ==========================================

Of the 181 cells, 106 are branch buffers below the clock gates of the
context stores, report entries, slot buffers and merge units, 65 are leaf
buffers and 10 are balance buffers (``clkbal_*``, BUFx2) of the chains
that the clock-tree stage put ahead of the context stores and report
entries. No swap was taken back: each one that the step tried kept the
rules (log ``build/rme_cluster/trim/clock_ceiling.log``).

3 Sign-off and checks
=====================

``signoff run signoff/rme_cluster.toml`` under ``make signoff``: SIGNOFF
PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not
applicable).

.. table:: Partition run 13 against partition run 12

   ===================================  ====================  ====================
   Figure                               Partition run 12      Partition run 13
   ===================================  ====================  ====================
   setup at SS                          +5.3 ps               +4.5 ps
   hold at FF, TT, SS                   +3.9, +7.1, +12.2 ps  +3.7, +6.3, +12.2 ps
   clock skew in sign-off               25.6 ps               20.7 ps
   tree from the pin, SS nominal        304.2 ps              293.9 ps (limit 300)
   static IR, virus power               0.279% / 0.292%       0.292% (60.5 mW)
   ===================================  ====================  ====================

The tree figure is the clock-tree check's (``make check-clock-tree``),
which now passes for the partition: 265.6 to 293.9 ps from the clk pin,
latest at lane 1's context 2. The flat figures of the same check are in
run record "Top run 18".

4 Misses and open items
=======================

- The size, mutant and burst-rate items of partition run 12 stand
  unchanged (``signoff/pending``).
- The step's ``twin_of`` repeats the trim's; sharing it would change the
  trim's inputs and rebuild every stage after it, so it was left.
