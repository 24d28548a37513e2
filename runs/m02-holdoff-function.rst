m02: holdoff, function checks
=============================

Release 1.1 gates the compare's fire with a registered ``holding`` flag in
``trigger_out``, so an issued trigger keeps the release 1.0 path and a fire
within the holdoff is counted in ``HOLDOFF_COUNT`` and seen nowhere else. The
RTL is that of ``2bf8814`` in every row below. This record gives the function
checks on it, with the model, the cases and the bench as changed for 1.1.

The run was

    taskset -c 10-14 signoff run signoff/rupert_trg.toml --only lock,design,bench,coverage,mutants -j 4

at commit ``73263ba``, with the default draw. It ended with
``SIGNOFF PARTIAL rupert_trg (not signed off): 5 passed``. The bench check
passed 20 of 20 items in 81 s, and its 12 runs took 15.9 s of processor time
together (the ``holdoff`` run 5.1 s of it). From its report:

    PASS  bench        20 of 20 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 452 s
    figures: bench_samples_per_cycle=16 bench_trigger_latency_cycles=30 bench_cycles=67984

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs m01 and c01, RTL of ``019df95``)
     - release 1.1 (``73263ba``)
   * - mutants, general draw
     - 28 of 30
     - 28 of 30
   * - mutants, control draw
     - 19 of 20
     - 19 of 20
   * - lines covered
     - 1,781 of 1,796 (99.16%)
     - 1,803 of 1,818 (99.17%)
   * - branches covered
     - 538 of 556 (96.76%)
     - 552 of 570 (96.84%)
   * - worst trigger latency (``workload``)
     - 30 core cycles
     - 30 core cycles

The three survivors are the ones that the record m01 lists for release 1.0
(``clock_gate.sv:9``, ``fit_residual.sv:51``, ``fit_solve.sv:584``), with the
reasons given there, so no new test answers them. One mutant of the default
draw fell in the new logic (``trigger_out.sv:46``, bit 7 of ``holdoff_count``
stuck at 1), and the ``registers`` run catches it at the reset values. No
new line or branch is left uncovered. ``coverage/uncovered.txt`` holds the
same places as in release 1.0, in ``core_regs``, ``fit_accum``,
``fit_residual``, ``fit_solve``, ``lane_align`` and ``reset_sync``.

For a review we also ran another draw,
``signoff run signoff/rupert_trg.toml --only mutants --seed 2 -j 4`` at
``3a8f224`` (same RTL and bench). It catches 24 of 30 in the general draw,
below the bar of 26, and 15 of 20 in control (one more proved equivalent).
Its one mutant in the new logic (``holdoff_count[8]`` inverted in the
increment) is caught by the ``holdoff`` run. The eleven survivors all lie in
release 1.0 logic: ``fit_solve.sv:383`` and ``:620``, ``freq_recip.sv:128``,
``template_compare.sv:96``, ``:99`` and ``:101``, the address of log SRAM 1,
``lane_align.sv:205``, ``ring_node.sv:223``, ``core_regs.sv:183``
(``mem_write`` inverted) and ``crossing_detect.sv:46``. They are a weakness
of the 1.0 bench under another draw, and no test was added for them.

Boundaries
----------

The ``holdoff`` case fires every D = 1,060 blocks. The bench measures
D = 1,060 core cycles between consecutive ``trig_valid`` with a holdoff of 0,
equal to the hop block distance of every pair. Each scenario's expectations
come from the model, and all of the rows below pass in the run above.

.. list-table::
   :header-rows: 1

   * - boundary
     - scenario of the ``holdoff`` run
     - outcome
   * - H = 0 behaves as release 1.0
     - holdoff 0, and every 1.0 run
     - 8 of 8 fires issued, ``HOLDOFF_COUNT`` 0
   * - fire at H - 1, H, H + 1
     - ``before`` (H = 1,061), ``at`` (1,060), ``after`` (1,059)
     - second fire held off, held off, issued
   * - held-off fire starts no holdoff
     - ``before``, ``at``
     - the third fire, 2 D after the first, is issued
   * - release during a holdoff
     - ``release``
     - the held-off fire freezes nothing and is logged with bit 2 clear
   * - holdoff written while one runs, write of 0, mixed halves
     - ``rewrite``
     - issued, issued, held, held (at d = H), issued, issued, issued, issued
   * - fire in the cycle of the ``CTRL.freeze`` release
     - ``probe_issued_0``, ``probe_held_0``, and the ``m1`` and ``p1`` probes
     - issued fire wins (frozen, counts kept); held-off fire is not seen
       (released, its log word not written)
   * - ring reset during a 1 ms holdoff
     - ``long``, ring reset
     - holdoff runs on, registers kept, 7 fires held off
   * - core reset during a 1 ms holdoff
     - ``long``, after a core reset
     - registers and count cleared, first fire issued

The release probes need a ring write that acts in one chosen core cycle. The
bench locks the ring clock to the core clock for that write and finds the
launch offset by bisection on an issued fire: 7 probes gave -53 cycles from
the fire's ``trig_valid`` (at -55 the memories were frozen with new counts,
at -51 running). In the sign-off run the ``holdoff`` run printed
``worst trigger latency: 30 cycles with a holdoff of 0, 30 in the run``, so
no issued trigger under a holdoff came later than the 1.0 figure.

Checks seen to fail
-------------------

Each new check was run once on a bad input:

- the model's scenario check on a copy of the case with ``HOLDOFF_COUNT``
  of ``long`` changed: ``mismatch in long/expect_counts.hex``;
- the model self-checks with the holdoff test made strict (``<`` for
  ``<=``): ``test_holdoff_boundaries`` and ``test_held_off_fire_starts_nothing``
  fail; with the release rule applied to held-off fires too:
  ``test_release_against_fire`` fails;
- the unit bench on a copy of ``trigger_out`` whose holding flag ends a cycle
  early: ``holdoff boundaries: FAIL``;
- the ``holdoff`` run on copied cases with two expectations changed:
  ``at HOLDOFF_COUNT: register 13 reads 0008, expected 0007`` and
  ``probe_held_0: LOG_NEXT 0 fits no count from 1 to 1``;
- the ``holdoff`` run on two hand-made copies of ``rupert_trg.sv``: with the
  freeze taken from the compare's fire instead of the issued one,
  ``release: TREND_NEXT 55 fits no count from 2199 to 2750`` and
  ``probe_held_m1: CTRL 0002, STATUS 00fb, frozen should be 0``; with log
  bit 2 taken from the compare's fire,
  ``release: log entry 2 reads 3bbdff4cd00103fc, expected 3bbdff4cd00103f8``;
- the four-state fault patch, rebased onto the 1.1 ``trigger_out``:
  ``FOURSTATE FAIL: 2140 unknown control outputs``.

What was not run
----------------

Gate simulation, the placement flow and ``signoff run --early``, the faults
check and the rest of the sign-off were not run. ``HOLDOFF_COUNT``
saturation and the end of holdoffs of 65,535 to 2,097,151 cycles are shown
only by the unit bench of ``trigger_out``; the top-level bench holds a 1 ms
holdoff for about 11,000 core cycles but does not see it end. The release in the
cycle of a fire is reached only with the locked ring clock (93.75 MHz); with
the free-running clock a ring write can't be placed to one core cycle.
