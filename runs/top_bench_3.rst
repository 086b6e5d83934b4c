=====================================================================
Top bench 3: scan rate with reports and with a table fill in traffic
=====================================================================

1 Cause
=======

No bench run caught two faults of the top. A lane's
report buffer refused a byte in the cycle in which a report left it, so
every report cost its lane a byte turn, and one report per 32 bytes
already lowered the scan rate (interface specification, section 4.1,
allows one per 16 bytes at full rate). The config engine sent a fill's
256 row writes exactly four cycles apart, so every bubble of a fill fell
on the same slot of each lane, that slot issued nothing for about 1,024
cycles, and the ingress held every beat behind it (sections 3.2 and 6.3).
Both were repaired in the RTL (11-entry report buffer with the leaving
report not counted, and five cycles between table commands).

2 Change
========

``test=backpressure`` ends with two new steps on the source of section
3.3: 32 flows opened by an empty start beat each, then full 16-byte beats
of each flow in turn, back to back, with ``m_axis_tready`` at 1. The
tables hold rule 0 `a` in group 0 and the bytes are `x`.

The rate step counts the bytes taken in 20,000 cycles after 3,000 cycles
of warm-up, with one `a` at a random place in every second beat of each
flow and then in every beat. Each count must come within 400 bytes (25
beats) of the same source without `a`.

The fill step writes ``TABLE_CMD`` with WRITE, FILL and ``LANE_MASK``
0xFF to the class table, with the word that `x` already has, 500 cycles
into a 12,000-cycle window without `a`. The bytes lost against the same
window without the fill may be at most 2,048 (256 bubbles in each of 8
lanes) and 400 more, no gap between accepted beats may exceed 320 cycles
(64 turns of a slot and one beat's 64 cycles), the access must end
without ``apb_pslverr``, and rows read back from every lane must hold the
fill's word.

The sign-off configuration allows 12 runs and lists 12, so both steps are
part of the existing run. Its watchdog is 300,000 cycles.
``tb/run_bench.sh`` now lists ``test=config`` as the configuration does.

3 Results
=========

The bench was built once for each RTL below and run with
``+verilator+seed+1 +test=backpressure`` as ``tb/run_bench.sh`` runs it.
The two older RTLs were checked out into a scratch copy only. Rates are
in bytes per 1,000 cycles.

.. table:: test=backpressure against the RTL

   =================================  =============  ===============  =============
   Figure                             Both faults    Report repair    Both repairs
   =================================  =============  ===============  =============
   RTL commit                         6600eda        edb6a72          b4d0c81 on
   no reports                         7,997          7,997            7,997
   one report per 32 bytes            7,782          7,990            7,995
   one report per 16 bytes            7,603          8,008            8,009
   fill, bytes lost                   7,920          7,904            1,776
   fill, longest stall (cycles)       1,054          1,021            34
   fill, access (core cycles)         1,085          1,085            1,346
   ``scan_bytes_per_kcycle_heavy``    3,220          3,100            2,780
   verdict                            4 errors       2 errors         pass
   =================================  =============  ===============  =============

With ``+seed=2``, ``+seed=3`` and a random start the verdicts were the
same on each RTL. On the repaired RTL the rates with reports came within
12 bytes per 1,000 cycles of the source without reports, and the longest
stall was 34 to 40 cycles.

All 12 runs of the sign-off configuration pass on the repaired RTL. The
back-pressure run takes 136,151 cycles and 5.7 s of CPU.

4 Figures that moved
====================

The new steps print ``scan_bytes_per_kcycle_no_reports``,
``scan_bytes_per_kcycle_reports_32``, ``scan_bytes_per_kcycle_reports_16``,
``fill_bytes_per_kcycle``, ``fill_bytes_lost``,
``fill_longest_stall_cycles`` and ``fill_access_core_cycles``. The figures
that existed before moved with the RTL, not with the bench, because the
new steps come after them. The table below compares the RTL of top run 15
with the repaired RTL.

.. table:: Existing figures

   ================================  ============  ============
   Figure                            Top run 15    Repaired
   ================================  ============  ============
   ``scan_bytes_per_kcycle_heavy``   3,220         2,780
   ``scan_bytes_per_kcycle``         8,000         7,992
   ``scan_bytes_per_kcycle_burst``   7,754         7,760
   ``virus_start_ns``                7,985.312     8,915.219
   ``virus_end_ns``                  10,262.862    11,192.769
   ``cycles`` (virus run)            13,604        14,441
   ``report_per_kcycle``             1,000         1,000
   ``report_latency_cycles``         12            12
   ================================  ============  ============

The virus figures moved because its tables take longer to load with five
cycles between commands, so its windows open later. The heavy figure is
taken over 800 cycles just after ``m_axis_tready`` returns to 1, while
the report output runs at one report per cycle on every RTL, so the bytes
per report in that window set it. Its change was not analysed further.

5 Not run
=========

Sign-off, coverage and mutants were not run, and no netlist was
simulated. The full-buffer rounds of ``test=backpressure`` were written for
a 10-entry buffer. With 11 entries half of the rounds fill the buffer and
the head steps modulo 10, so the top bench sees a full buffer at 10 of its
11 positions at most. The partition's own bench covers all 11.
