==================================================================
Partition bench 3: coverage and mutants in CI, full report buffer
==================================================================

1 Cause
=======

The partition's CI job ran ``signoff run signoff/rme_cluster.toml --only
lock,design,bench`` without coverage and mutants, so a landing could drop
a check from ``tb/rme_cluster_tb.sv`` or let a partition mutant survive
and still pass CI. The job now runs ``--only
lock,design,bench,coverage,mutants``.

Run on commit 1277802, whose report buffer has 11 entries, the partition's
own bench left a new survivor in the control draw:

.. code-block:: text

   survivor 94 (control): rtl/rme_lane_report.sv:121: u_lane_1.u_match.first_valid stuck at 1
   in 'first_valid && write_pointer == 4'(e)', in the logic of u_lane_1.u_report.g_entry[6].take_first

The mutant writes entry 6 of lane 1 in every cycle in which the write
pointer stands there. That entry holds a report only when the buffer is
full, which the backpressure run no longer reached. Its bytes make two
reports each, and the room check keeps an even count below the odd number
of entries, so the buffer stopped at 10 of 11.

2 Change
========

The full-buffer part of ``test=backpressure`` now sends one stream with a
single report before the bytes with two, so each lane's buffer fills to
its last entry. Before each of its 16 rounds it adds single-report
streams until the reports taken from the lane since the reset, plus the
four that still leave on the credits, put the read pointer at the round's
position. The rounds are placed so that each lane's buffer is full at
each of its 11 positions in turn. The RTL is unchanged.

3 Results
=========

Both runs were ``signoff run signoff/rme_cluster.toml --only
lock,design,bench,coverage,mutants``, the first with ``-j 4`` before the
bench change, the second with ``-j 2`` as in CI, after it. The machine's
load average stood at 15 to 17 on 15 cores during both, from other work.
The results are compared below.

.. table:: Partition function checks

   ===========================  ========================  ========================
   Check                        Before                    After
   ===========================  ========================  ========================
   bench                        12 runs pass              12 runs pass
   coverage, lines              100% (609 of 609)         100% (609 of 609)
   coverage, branches           100% (150 of 150)         100% (150 of 150)
   mutants, all modules         29 of 30                  29 of 30
   mutants, control logic       17 of 20                  18 of 20
   survivors                    7, 94, 102, 106           7, 102, 106
   mutant 94                    survived                  caught by
                                                          ``test=backpressure``
   ``bench_report_per_kcycle``  284                       279
   wall time                    8 min 38 s (``-j 4``)     10 min 38 s (``-j 2``)
   ===========================  ========================  ========================

The bench's 12 runs simulate for 4.9 s together in the second run. Most
of the job's time goes to its three Verilator builds (bench and coverage
ended at 418 s and 422 s, mutants at 636 s). At 10 min 38 s on 2 cores the job is within
the CI aim of 20 minutes, so the core counts of CI are unchanged.

4 Not run
=========

CI itself was not run, since it builds the partition through global
placement. Gate-level simulation and the top's function checks were not
run, since the RTL and the top's bench are unchanged.

5 Weaknesses
============

On this run's commit, ``make proofs`` failed: the task ``equal`` of
``tb/proofs/report_entry_clock.sby``, the proof of survivor 7, ended
UNKNOWN, since its invariants held the report buffer at 10 entries, and
the specification (section 3.3) still gave 10 entries. Both were mended
on main afterwards (the proof's harness now models the lane's room rule
for 11 entries, and every task of ``make proofs`` ends as expected).
