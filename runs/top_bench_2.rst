==================================================================
Top bench 2: virus SRAM reads and the top draw's survivors
==================================================================

1 Cause
=======

The IR analysis takes every SRAM's power as that of a read in every
cycle, and the requirements ask that the power-virus run read every lane
SRAM in every cycle. Nothing measured it, and the virus run was not
described in the specification. The top's mutant draw left four
survivors (28 of 30 and 18 of 20, top run 13's sign-off), with no test
or proof for any of them.

2 Change
========

The virus window of both benches is opened and closed in one place
(``tb/rme_tb_sram_reads.sv``), which prints ``FIGURE virus_start_ns`` and
``FIGURE virus_end_ns``, the two figures that both levels' power
configurations name, and gives the same two values to the SRAM read
counters. The counters sit on the chip enable of each macro model. A
first version bound them in the benches, and sign-off's design check
refused it::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 3 places where the bench reaches inside the design:
            tb/rme_tb_sram_reads.sv:142 bind fakeram7_256x32, ...

The binds are therefore in the project's check ``make check-virus-reads``
(``scripts/checks/virus_reads.sh``), which builds both benches with the
counters, runs ``+test=virus +sram_reads`` and fails unless every lane
SRAM is enabled at every clock edge of the window. The check also
requires that each level's power configuration takes its window from
these two figures. Its self-test binds the counters to the write enables
and must fail. The specification describes the virus run (section 8.2).

Two survivors are proved to change no port (``make formal``, SBY with
smtbmc and z3, ``tb/formal``). Each proof has an open task that drops its
input rule and must fail.

3 Results
=========

``make check-virus-reads`` ended as follows::

    virus_reads: rme_top: 32 lane SRAMs read at all 2050 edges of the power window, 7985.312 to 10262.862 ns
    virus_reads: rme_cluster: 8 lane SRAMs read at all 2050 edges of the power window, 3935.995 to 6213.545 ns
    virus_reads: PASS every lane SRAM read in every cycle of both power windows

Its self-test (``make check-virus-reads-selftest``), with the counters on
the write enables, ended as follows::

    ERROR virus: rme_top_tb.dut.u_cluster_0.u_lane_0.u_class.u_sram.read_counter read in 0 of the 2050 cycles of the power window (cycle 9277, 10307302)
    virus_reads: FAIL rme_top: the virus run failed, see build/checks/selftest/virus_reads/rme_top/run.test=virus.log
    virus_reads: FAIL rme_cluster: the virus run failed, see build/checks/selftest/virus_reads/rme_cluster/run.test=virus.log
    virus_reads: FAIL 2 problems
    selftest virus_reads: PASS the check failed on its bad input (status 1, 'read in 0 of the [0-9]+ cycles of the power window')

The virus reads are listed below.

.. table:: Lane SRAM reads in the power window

   =========  ==============================  ======  =========================
   Level      Window (ns)                     Edges   Reads per lane SRAM
   =========  ==============================  ======  =========================
   top        7,985.312 to 10,262.862         2,050   2,050 for all 32
   partition  3,935.995 to 6,213.545          2,050   2,050 for all 8
   =========  ==============================  ======  =========================

The top's bounds are the ones that top run 13's sign-off gave its power
run (``+so_from_ns=7985.312 +so_to_ns=10262.862``, 2,277.55 ns), and the
partition's those of partition run 10's sign-off with its own bench
(``+so_from_ns=3935.995 +so_to_ns=6213.545``). The stimulus is the same
as before, so the sign-off power (271.5 mW at the top, 60.1 mW in the
partition) and both IR results stand as recorded.

The survivors are listed below.

.. table:: Survivors of the top draw

   ====  ========================  ==========================================  ===============
   No.   Place                     Reading                                     Answer
   ====  ========================  ==========================================  ===============
   6     rme_config.sv:491         bit 3 of ``engine_drain`` at 1, so a        none
                                   table write's APB access ends 8 core
                                   cycles sooner, still after every lane
                                   has applied the write
   10    rme_sram_256x128.sv:21    ``we_in`` of the low context-store macro    proof
                                   at 1, so a read also writes the row that
                                   it reads
   96    rme_lane.sv:501           ``o_read`` high in reset, so                none at the top
                                   ``cfg_rvalid`` pulses in the first cycle
                                   after the partition's reset, which the
                                   top's idle engine ignores
   104   rme_lane.sv:332           ``f_enter`` without its kind test, so a     proof
                                   reserve bit passes to C only in the
                                   first cycles of a reset
   ====  ========================  ==========================================  ===============

The mutant counts of ``signoff run signoff/rme_top.toml --only mutants``
on 4 threads are listed below, before the change (the main branch, as in
top run 13's sign-off) and after it. The draw and its four survivors are
the same in both, since the sign-off bench's runs are unchanged, and
sign-off does not read the project's proofs.

.. table:: Mutants of the top draw

   ======  ============  ================  ======
   Run     All (bar 26)  Control (bar 14)  Time
   ======  ============  ================  ======
   before  28 of 30      18 of 20          563 s
   after   28 of 30      18 of 20          575 s
   ======  ============  ================  ======

Sign-off still counts the two proved survivors as survivors, because its
own proof takes no input rule.

The two proofs are listed below.

.. table:: Proofs

   ==========================  =========================================  ==============
   Proof                       Claim and input rule                       Open task
   ==========================  =========================================  ==============
   ``context_store_survivor``  valid read data equal with either low      fails at step 2
                               macro, while only a suspended flow is
                               read; k-induction passes in 58 s
   ``lane_survivor``           every slot operation in F sees the same    fails at step 5
                               reserved count, with resets of at least
                               16 cycles; k-induction passes in 1 s
   ==========================  =========================================  ==============

With ``o_read`` held high in reset in both lanes of a scratch copy, the
partition's own bench failed in all 11 runs (``config read valid with no
read outstanding``), and with the kind test dropped from ``f_enter`` it
passed all 11.

4 Not run
=========

Gate-level runs, power and IR were not repeated, since the stimulus and
the design are unchanged. The read counters run on the RTL only.

5 Weaknesses
============

* Survivor 6 changes only when the APB access of a table write ends. The
  interface specification leaves that duration free, so no test written
  from it can tell the mutant apart, and no proof applies.
* Survivor 96 shows only at the partition's pins. That the top's engine
  cannot be waiting for a read in the first cycles after a core reset of
  the specified length is a reading of the crossing and the engine, not a
  proof, and the top has no test for it.
* The counts are not judged by sign-off's own bench runs, since a bench
  that reaches inside the design is refused there. They stand on the
  project's check.
* Both proofs start from zeros. The context-store proof holds one row of
  each macro, leaves the granted buffer word free and joins the mutant's
  low macro to the store's pins, since no register of the store reads
  its read data. The lane proof cuts every register behind a clock gate
  to a free value and lets the SRAMs read free data. It rests on the
  reading, stated in its wrapper, that the reserve bits of C to M reach
  only the report buffer's room and that the room reaches only
  ``f_enter``. Both tie ``test_se`` to 0, so they cover function mode
  only.
* ``tb/run_bench.sh`` took about 13 minutes to build each bench on this
  machine (sign-off built and ran all 12 runs of the same bench in 90 s), so
  the check takes about 26 minutes. Its run list of the top also leaves
  out ``+test=config``, which the design file lists, so ``make sim`` does
  not run that run.
* The context store's two SRAMs and the report queue are not counted.
  The virus run reads neither, so their power in the window is a margin.
