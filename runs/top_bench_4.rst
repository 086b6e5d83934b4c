=====================================================
Top bench 4: STATUS.IDLE read while the block is busy
=====================================================

1 Cause
=======

A one-line fault of the configuration unit passed every run of the top's
bench and every CI job: the quiet counter behind ``STATUS.IDLE`` cleared
by ``rst & ~path_idle`` in place of ``rst | ~path_idle``. Traffic then
never clears the counter, so IDLE reads 1 from 16 cycles after the core
reset onward, also while bytes and reports are in the block. Every read
of ``STATUS`` in the bench came after the block had drained, where IDLE
is 1 in the design as well, so no run could tell.

2 Change
========

``test=config`` ends with a new step, ``status_while_busy``, written from
the interface specification, section 6.2 (``STATUS`` bit 0 IDLE: no byte
buffered or in a lane, no report in the report queue or waiting at the
report port). The step reads ``STATUS`` twice and expects 0x2, ENABLED
without IDLE:

* a report of `ab` (rule 0 `ab+` of group 0 in the bench tables, flow 70)
  held at the report port by ``m_axis_tready`` at 0, read 200 cycles
  after the report reached the port;
* 40 beats of 16 bytes `q` of flow 71, which wait at the ingress behind
  the flow's full slot buffer, read 300 cycles after the first beat was
  taken.

After each read the bench checks that the work was still there when the
read ended (the report still valid and not taken; beats of the stream
taken and others still waiting at the ingress). A read with the work gone
is reported as a bench fault and fails the run, so the step cannot pass
without having held the work. The step ends with ``check_counters``,
which reads IDLE and ENABLED as 1 after draining, as before. The run
takes 24,729 cycles, 2,980 more than before.

3 Results
=========

The bench was built with Verilator by ``tb/run_bench.sh`` and run with
``+verilator+seed+1 +test=config``. The faulty RTL and the faulty bench
input were copies outside the repository; the repository's RTL is not
changed.

.. table:: test=config

   =============  ===================  =======  ================================
   RTL            Bench                Verdict  Errors
   =============  ===================  =======  ================================
   this commit    this commit          pass     0
   fault          this commit          fail     2: STATUS 00000003 at both reads
   fault          random start         fail     2: the same two reads
   this commit    bad input            fail     2: both bench-fault lines
   =============  ===================  =======  ================================

The fault is the quiet counter cleared by ``rst & ~path_idle``. The
random start adds ``+verilator+rand+reset+2``. The bad input raises
``m_axis_tready`` before the first read and queues 2 beats in place of 40.

All 12 runs of the bench pass on the RTL of this commit, from the fixed
start and from a random start (``tb/run_bench.sh --random-start``, 40.5 s
of CPU, four runs at a time).

CI on commit ed6172a, in a clean clone with an empty HOME on an otherwise
idle machine: 5 jobs passed in 11 min 17 s. Its sign-off job of the top
(``--only lock,design,bench,coverage,mutants``) passed bench (all 12
runs), coverage (100% of 1,426 lines, 99.6% of branches, 447 of 449, the
same two branches of ``rme_config`` uncovered as before) and mutants
(28 of 30 and 18 of 20, the same four survivors as in top runs 17 and
18). Signoff's bench part noted that the runs took 54 s in all, over the
40 s above which it warns that gatesim and mutants are slow.

4 Bench time
============

The 12 runs took more CPU on this machine than in the earlier records,
with and without the new step, each run alone:

.. table:: CPU of the 12 runs, one after another, this machine

   ===========================  ==========  ===========
   Bench                        total (s)   config (s)
   ===========================  ==========  ===========
   commit c114506 (before)      41.8        1.8
   commit ed6172a (this step)   35.9, 43.7  2.0, 1.7
   ===========================  ==========  ===========

The two totals of the same bench differ by 7.8 s, more than the config
run's whole time, so the spread is of this machine and the new step's
share is within it. The bench target of 12 runs under 40 s is missed here
by both benches (run record "Top bench 3" gave 5.7 s for the
back-pressure run where 9.2 to 11.5 s were taken here). The cause was not
analysed.

5 Not run
=========

Neither level's flow, full sign-off or own checks were run in this
session, and no netlist was simulated. The partition's bench is not
changed, since the partition has no ``STATUS`` register.
