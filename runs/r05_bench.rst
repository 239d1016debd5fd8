=====================================
R05 Sign-off of the sources and bench
=====================================

1 Run
=====

``signoff run signoff/dpc_lane.toml --only lock,design,bench,mutants -j 4`` at commit 0530875,
the set that CI runs on every landing.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - 2 of 2 items passed
   * - design
     - 14 of 14 items passed
   * - bench
     - 15 of 15 items passed, eleven runs in 25 s
   * - mutants, all modules
     - 29 of 30 caught (96.7%, bar 85%)
   * - mutants, control logic
     - 18 of 20 caught (90%, bar 70%)

The figures were ``bench_samples_per_cycle=8``, ``bench_latency_cycles=23``,
``bench_sustained_start_ns=52885`` and ``bench_cycles=3000``.

2 Survivors
===========

The previous draw left four survivors. The settle count of the clk_dsp half of the handshake
(``dpc_config``, line 124) is now caught by the resets run, which drives twelve short clk_dsp
resets while a write of the run bit is in flight, and the write must not be served twice. The
Farrow rounding was exercised only at mu of 0, 1, 128 and 255, and a slope offset one LSB low
passed. Four delays cases at random odd mu now catch it.

Three survivors remain, and each is listed as a weakness of the bench.

.. list-table:: Remaining survivors
   :header-rows: 1

   * - Mutant
     - Effect
     - Why the bench does not see it
   * - 24, ``dpc_mbist`` line 115
     - the table compares are never armed, so BIST cannot fail a table SRAM
     - a healthy SRAM never mismatches, and the bench cannot inject a fault inside the lane
   * - 98, ``dpc_table_ram`` line 38
     - two extra reads of address 0 after the last read element
     - the compare is not armed then, and the word read is replaced before any output uses it
   * - 99, ``dpc_mbist`` line 140
     - ``write_phase`` stays 1 after BIST ends
     - it is read only while BIST is busy, and the next start or reset clears it
