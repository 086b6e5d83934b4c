==================================================================
Partition bench 1: the partition's own bench
==================================================================

1 Cause
=======

The partition was tested where it stands, by the top's bench through
``dut.u_cluster_0``, with a partition-level extra bench of its link and
config ports beside it. A release counts only the design's own bench,
and that alone caught 25 of the 30 drawn partition mutants against the
bar of 26 (partition runs 8 and 9). The four that only the extra bench
caught (3, 19, 20 and 29) show in the partition's first cycles out of
reset, in config words that the top's engine never sends, or at the
partition's ports in ways that the top hides.

2 Change
========

``tb/rme_cluster_tb.sv`` drives the partition's in links, report credits,
config link and ``core_rst`` at its pins, as the interface specification
gives them, and judges every output against the reference model of
``tb/rme_tb_model.sv``. Reports are compared whole, lane and slot
included, in order per slot. Evicted contexts are compared field by
field where the context word gives the field a meaning. Table reads are
compared word by word and must answer in exactly seven cycles from the
cycle that drives them. In-link credits may not exceed the entries
outstanding, no report may leave without a credit, and the valid outputs
must stay low in reset. The link bench's two runs are folded in as the
runs ``test=link`` and ``test=config``, and the extra bench is dropped
from the configuration.

The runs are listed below.

.. table:: Runs of the partition's bench

   ================  ===========================================================
   Run               Content
   ================  ===========================================================
   directed          every named case in all eight slots, then the first five
                     with each stream moved between the lanes after every byte
   random (2 seeds)  random tables, streams on all slots with evictions,
                     resumes in either lane, restarts and reads beside them
   flows             slot handover, frequent eviction, two evictions beside a
                     report, slow report credits
   backpressure      full report buffer at most of its entries, a start, a
                     context and an evict taken while it is full, the heavy case
                     with credits held
   link              link bench: idle fields, held credits, context round trip,
                     reset in mid-traffic and the first beats after it
   config            link bench config run, every row of every table, rows
                     rewritten in use, a reset in each cycle of a read
   resets            resets at random points, with credits held and evicted
                     contexts waiting or on the link
   longstream        five streams of 65,536 to 70,004 bytes, streams beside
                     them that start near the offset wrap
   latency           every slot of both lanes at all four phases
   virus             both lanes, every slot, a byte a cycle, each byte changing
                     its flow's class
   ================  ===========================================================

3 Results
=========

The sign-off command was run on this bench as the design's own, with no
extra bench, each group in a folder of its own on 4 threads. Gate-level
runs used partition run 9's netlists.

.. table:: Sign-off of the partition's bench

   ==========================  ==========================================  =======
   Check                       Result                                      Time
   ==========================  ==========================================  =======
   design, bench               pass, 11 runs, 2.3 s of RTL simulation      64 s
   coverage                    100% lines (609), 100% branches (150)       121 s
   mutants                     29 of 30, 18 of 20                          201 s
   gatesim                     pass, synthesized and final netlists,       194 s
                               three random starts and all ones
   power                       60.04 mW (60.05 mW by the top's bench)      154 s
   ir                          0.344% VDD, 0.295% VSS (0.360% and 0.299%   220 s
                               by the top's bench)
   ==========================  ==========================================  =======

The figures the bench prints are 2,005 bytes per 1,000 cycles in the
virus window (two lanes), a report latency of F+6 at the partition pins
(F+7 for a byte's second report), and 5,788 cycles in the virus run.

The survivors are listed below. None is proved equivalent.

.. table:: Survivors

   ====  =========================  ==============================================
   No.   Place                      Reading
   ====  =========================  ==============================================
   7     rme_clock_gate.sv:12       report entry 8 of lane 1 written half a cycle
                                    early with the same data; the entry is read
                                    only after it is written, so no port shows it
   102   rme_lane.sv:804            a lane's read register also loads on a write
                                    of a transition table; it shows on
                                    ``cfg_rdata`` only while ``cfg_rvalid`` is
                                    low, or with a table command one or two
                                    cycles after a read, which the config
                                    link's spacing excludes
   106   rme_lane_match.sv:212      the pending match's dead test is set with no
                                    pending match; every use of it is masked by
                                    the pending match's valid bit
   ====  =========================  ==============================================

A trial outside the runs sent a start to a slot whose evict had been
taken while the lane still held its context behind waiting reports. The
context beat 0 that left carried the new stream's flow and group
(``00000000cc000180`` for ``00000000c8000100``), since the beats are read
from the slot as they leave. The top never does this, as its dispatcher
allocates a freed slot only four cycles after the last context beat, and
the bench keeps the same rule. The interface specification now states it
for the partition's in link.

4 Not run
=========

The rest of the partition's sign-off (layout, timing and the record
check) was not repeated, since the bench changes none of its inputs but
the power workload. The recorded bench figures of the partition in
``runs/signoff.csv`` are now this bench's, and its power is the one above.

5 Weaknesses
============

* A core reset leaves the slot contexts and the staged config words of
  the partition with their values, while the specification says that a
  core reset clears every register. Only legal traffic hides this, which
  loads a slot or a word before it is read. It stands as a pending item.
* While ``cfg_rvalid`` is low, ``cfg_rdata`` shows lane 1's last read
  word. The specification leaves it open, and the bench does not judge
  it.
* ``test_so`` is not judged, since function mode does not define it.
