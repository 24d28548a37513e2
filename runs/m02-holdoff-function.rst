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
of the 1.0 bench under another draw. The section "Seed-2 draw answered"
below gives the tests added for them.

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

Seed-2 draw answered
--------------------

The review draw failed its bar, so we gave each of its eleven survivors a
better test or a reason. The RTL is still that of ``2bf8814``. The draw was
run again at ``bc91651`` (bench of ``73263ba``) as

    taskset -c 11-14 signoff run signoff/rupert_trg.toml --only mutants --seed 2 -j 4

(with ``--out`` to a folder of its own under ``build/signoff``, as for the runs
below) and gave

    FAIL  mutants      1 of 2 items passed, 974 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Six of the survivors needed an input that no run gave. A stuck address bit
of log SRAM 1 shows only when two words one bit apart are both written, and
the ``registers`` run used words 0, 5a and ff. A response that may start
while a header is arriving needs the core's answer to land in that cycle,
and the three reads among passing packets never met it. The three
``template_compare`` survivors lie in the frequency window and in the slope
window of sweep slot 1, bank 1. No case had a trigger that the frequency
window alone refused, or a segment that matched entry 0 in slope and
duration only, and no trigger of ``sequence`` hung on a bank 1 entry stepped
in slot 1. A lane clock that stops with lock high
is caught by the stall watchdog, but while aligned the failed read finds it
first, so only an unaligned stream shows the watchdog. The seventh, a slot 0
interval of 513 to 546, needs a first crossing in its block about two
samples after the last crossing of the block before, where no crossing was
dropped. A steady tone that fast overflows both slots in every block, so no
case had one.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
     - caught by
   * - ``sram_256x64.sv:11``, address bit 7 of log SRAM 1 stuck at 1
     - ``registers`` writes and reads word 0 and the eight words one
       address bit from it in all ten SRAMs
     - ``registers``: ``SRAM 9 word 00000000 reads 00090080a108cfb1``
   * - ``ring_node.sv:223``, ``~forward_valid`` stuck at 1 (control)
     - six more reads among packets for other nodes, with the traffic
       started one to five ring cycles late
     - ``registers``: ``forwarded packet has 2 words, expected 1``
   * - ``template_compare.sv:96``, slope high bound of sweep slot 1, bank 1
       inverted
     - the ``windows`` case, played after ``sequence`` in the same run:
       tones A to E of 160 blocks against a five-entry template with the
       default tolerances, so two sweeps always run and the tap ``live[1]``
       is stepped in either slot
     - ``sequence,windows``: ``windows: 2 triggers, the case expects 6``
   * - ``template_compare.sv:101``, frequency test of entry 0 stuck at 1
     - ``windows``: B to E match entry 0 in slope and duration only, and
       their log words carry bit 0 clear
     - ``sequence,windows``: ``log segment 2 reads 222200000000a039,
       expected 222200000000a038``
   * - ``template_compare.sv:99``, low frequency bound of entry P - 2
       stuck at 1 (control)
     - ``windows``: A B C D' E with D' 300 codes above entry 3 must not fire
     - ``sequence,windows``: ``windows: 7 triggers, the case expects 6``
   * - ``lane_align.sv:205``, stall count of lane 2 never counting (control)
     - ``lanes`` drops lane 0, stops the clock of lane 2 with its lock high,
       and reads ``STATUS``, where lane 2 must no longer be usable
     - ``lanes``: ``STATUS 01e8 with lane 0 dropped and lane 2 stopped with
       lock high``
   * - ``freq_recip.sv:128``, ``interval[14]`` inverted in the compare with
       546 of slot 0
     - ``limits`` part 7: crossings at samples 15 and 1 of two blocks, an
       interval of 532 in slot 0
     - ``limits``: ``trend crossing 9997 (bank 1 word 195) reads
       0000030190b0efff, expected 0000030190b0f660``
   * - ``fit_solve.sv:620``, ``pick[1] || pick[2]`` inverted in the adjacent
       digit for a positive X
     - equivalent, see below
     - none
   * - ``fit_solve.sv:383``, constant 26 read as 24 in ``spill_mask``
     - equivalent, see below
     - none
   * - ``core_regs.sv:183``, ``mem_write`` inverted (control)
     - the ``sweeps`` case, played after ``windows``: a template of 1,024
       entries armed while tones of 300 blocks close, and template words
       written and read back during the stream
     - ``sequence,windows,sweeps``: ``sweeps: template bank 1 word 1 reads
       0000, expected c000``
   * - ``crossing_detect.sv:46``, ``fire_disarmed_1[10]`` stuck at 0 in a
       pair term of the count (control)
     - the ``hysteresis`` case, played after ``limits``: ``THR_LOW`` 100
       above ``THR_HIGH`` 64, with crossings in samples 9 and 10, 10 and 11,
       and 9 to 11
     - ``limits,hysteresis``: ``TREND_NEXT 138 fits no count from 161 to
       161``

``fit_solve.sv:620`` is equivalent. The mutant changes ``adjacent_digit`` only
in the branch for a positive X. There ``intercept_round`` is 0, because it
needs X negative, so ``round_up`` is 0, ``result_a`` takes
``intercept_quotient`` and the saturation term with ``intercept_adjacent``
is 0. ``intercept_adjacent`` is loaded again at every intercept, so nothing
of it reaches the next solve either.

``fit_solve.sv:383`` is equivalent too. The mutant moves the spill test of
dividend bit 26 from a shift of 42 or more to 44 or more, so it differs only
for a shift of 42 or 43, which is a ``det`` of 22 or 23 bits. The solver
runs only for at least 8 crossings whose first and last blocks lie 32 or
more apart, which puts two crossings at least 7,921 fit-time units apart.
Then ``det = S0 * sum((t - mean)^2)`` is at least 8 x 7,921^2 / 2, about
2.5e8, which needs 28 bits, so the shift is at most 37 and both forms read 0.

``core_regs.sv:183`` is caught by the ``sweeps`` run. The inverted output
also feeds the hold path of the register, so ``mem_write`` toggles in every
cycle after the command and is right in the cycle where a free bank takes
the access. It is wrong only for an access that waits an odd number of
cycles behind a datapath request on its bank. The trend banks are that busy
only while the stream writes them, when the bench can't know what a word
holds, and a template bank is busy for one cycle in 256 with templates of up
to nine entries. The ``sweeps`` case arms 1,024 entries, so a sweep requests
all four template banks in every cycle of its turn, and a segment closes
every 300 blocks, so a sweep runs in 256 of every 300 cycles. Only entry 0
and the last three can reach the log or the trigger, and the last three never
match, so the bench writes just those four and leaves the other entries as
they are. During the stream it writes words 1 to 254 of bank 1 and reads
back the word written before, changing only ``MEM_DATA0`` from word to word.
A read that acts as a write stores the last word's value and loads nothing,
and a write that acts as a read loads the old word, so either shows in
``MEM_DATA0``. The run writes and reads 11 words during the stream. With
the mutant it stopped after five wrong reads.

``crossing_detect.sv:46`` is caught by the ``hysteresis`` run. The term
counts two crossings in neighbouring samples around sample 10, which needs
``THR_LOW >= THR_HIGH``, since otherwise the sample after a crossing is at
least ``THR_HIGH`` and can't be armed. The specification defines that
setting, and a sample from ``THR_HIGH`` to ``THR_LOW`` then both fires and
arms. The bench idles its lanes between the thresholds. This case has no
level between them, so its lanes idle at ``THR_HIGH - 1``, which only arms,
and the case starts with ``first`` as every case does. The draw does not say whether the bit is cut where samples 9 and
10 or where 10 and 11 are counted, so we made both by hand. Cutting the term
of samples 10 and 11 loses the second crossing of each such pair (``TREND_NEXT
138 fits no count from 161 to 161``). Cutting the term of samples 9 and 10
changes only the count before sample 11, which the pair alone never reads,
so the case also has blocks with crossings in samples 9, 10 and 11. There
slot 1 takes samples 10 and 11 together, and the run fails with
``trend crossing 100 (bank 0 word 25) reads 000000f2ca01ffff, expected
000000f2ca00ffff``.

The second crossing of each pair lies exactly at ``THR_HIGH`` after a higher
sample, so its ``n`` is 0 and its fraction 0 in both the model and the RTL.
Any other value there gives ``n >= d`` or ``d <= 0``, where the model and the
RTL can't agree. The section "Overlapping thresholds simulated" below gives
the case for it and what it showed.

The tests went in as four commits:
``dbab0d4`` (the SRAM words and the reads with late traffic in
``registers``), ``d51560b`` (the ``windows`` case, and ``+test=sequence,windows``
in ``design.json`` in place of ``+test=sequence``), ``b7bc918`` (the stopped
lane clock in ``lanes``) and ``3b8fc3a`` (part 7 of ``limits``). Each new
check failed on its mutant before it went in, with the lines in the table
above. The generator's new assertions failed once on a bad input too: with
D' and A' only 200 codes off their entries, ``AssertionError: ('a', 7481)``,
and with the slot 0 burst at 250 instead of 230, an interval of 526 in
place of 532. Every other case regenerates unchanged.

Both draws were run again at ``3b8fc3a``, the review draw with the command
above and the default draw with ``--only bench,coverage,mutants``. From
their reports:

    PASS  mutants      2 of 2 items passed, 629 s            (--seed 2)
            all: 28 of 30 caught; control: 18 of 20 caught (1 others proved equivalent)
    PASS  bench        20 of 20 items passed, 97 s           (default)
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 471 s
            all: 28 of 30 caught; control: 19 of 20 caught

The default draw's survivors are the three of release 1.0 that record m01
lists, and coverage is unchanged (1,803 of 1,818 lines, 552 of 570
branches). At
``b7bc918``, before part 7 of ``limits``, they gave 27 of 30 and 18 of 20
(seed 2) and 28 of 30 and 19 of 20 (default).

.. list-table::
   :header-rows: 1

   * - draw
     - ``bc91651`` (bench of ``73263ba``)
     - ``b7bc918``
     - ``3b8fc3a``
     - ``8a4671d``
   * - ``--seed 2``, general (bar 26 of 30)
     - 24 of 30, FAIL
     - 27 of 30, PASS
     - 28 of 30, PASS
     - 28 of 30, PASS
   * - ``--seed 2``, control (bar 14 of 20)
     - 15 of 20
     - 18 of 20, PASS
     - 18 of 20, PASS
     - 20 of 20, PASS
   * - default, general
     - 28 of 30
     - 28 of 30, PASS
     - 28 of 30, PASS
     - not run
   * - default, control
     - 19 of 20
     - 19 of 20, PASS
     - 19 of 20, PASS
     - not run

The bench check at ``3b8fc3a`` passed 20 of 20 items in 97 s, and its 12
runs took 19.5 s of processor time together, against 15.9 s at ``73263ba``.
The longest run is still ``holdoff`` (5.2 s), well inside the 16 s of a run.
Times shift by a few tenths of a second between two runs of the same bench
here, so we also timed the three changed runs on one binary, the mutant
bench of the draw with no mutant on:

.. list-table::
   :header-rows: 1

   * - run
     - bench of ``73263ba``
     - bench of ``b7bc918``
   * - ``registers``
     - 0.26 s
     - 0.82 s
   * - ``sequence``, then ``sequence,windows``
     - 0.64 s
     - 1.38 s
   * - ``lanes``
     - 1.69 s
     - 1.82 s

At ``3b8fc3a``, ``python3 model/test_model.py`` passes 17 of 17 checks,
``make units`` passes every unit bench and ``bash scripts/fourstate.sh`` gives
``FOURSTATE PASS: 2140 core cycles checked``.

Not run: gate simulation, the rest of the sign-off, and any draw other than
the default and ``--seed 2``. The two misses, ``core_regs.sv:183`` and
``crossing_detect.sv:46``, had no test at ``3b8fc3a``. The section "Two
misses answered" below gives them one. The equivalence of
``fit_solve.sv:383`` and ``:620`` rests on the reasoning above, since the
sign-off proof did not finish for either within its minute.

Two misses answered
-------------------

The two misses got a case each, and the RTL is still that of ``2bf8814``. The
cases ``sweeps`` and ``hysteresis`` went in with the generator in ``67f6e82``,
and the ``sweeps`` run, the idle level for ``THR_LOW >= THR_HIGH`` and the
plusargs ``+test=sequence,windows,sweeps`` and ``+test=limits,hysteresis``
in ``design.json`` in ``8a4671d``. The paragraphs on ``core_regs.sv:183`` and
``crossing_detect.sv:46`` above give the reasoning.

Each check failed on a hand-made copy of its RTL file, built with the bench
and run with the plusargs of the sign-off:

- ``mem_write`` held through its inverse, so that it toggles after the
  command: ``sequence,windows,sweeps`` stopped after five failed checks, the
  first ``sweeps: template bank 1 word 1 reads 0000, expected c000``, while
  ``sequence`` and ``windows`` before it passed;
- the count term of samples 10 and 11 without ``fire_disarmed_1[10]``:
  ``limits,hysteresis`` gave ``hysteresis: TREND_NEXT 138 fits no count from
  161 to 161`` and ``LOG_NEXT 8 fits no count from 9 to 9``;
- the count term of samples 9 and 10 without it: ``hysteresis: trend
  crossing 100 (bank 0 word 25) reads 000000f2ca01ffff, expected
  000000f2ca00ffff``. Before the blocks with three crossings were added,
  this copy passed.

With the design as it is, ``python3 model/test_model.py`` passes 17 of 17
checks, and ``python3 model/gen_cases.py --out tests/cases`` leaves every
other case unchanged (``git status`` shows only the two new folders and the
cases' README). The sign-off run

    taskset -c 11-14 signoff run signoff/rupert_trg.toml --only lock,design,bench,coverage -j 4

gave

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        20 of 20 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 85 s
    figures: bench_samples_per_cycle=16 bench_trigger_latency_cycles=30 bench_cycles=67984

with coverage unchanged at 1,803 of 1,818 lines and 552 of 570 branches. The
report gives 27.2 s of simulation for the 12 runs, where the record gives
19.5 s at ``3b8fc3a``. On one core, ``sweeps`` alone took 1.3 s and
``hysteresis`` 0.8 s, and ``sequence,windows,sweeps`` 2.7 s, well inside the
16 s of a run. The rest of the difference was not traced, and the other runs
were not timed again.

The review draw was run again after these commits, with

    taskset -c 11-14 signoff run signoff/rupert_trg.toml --only mutants --seed 2 -j 4

and gave

    PASS  mutants      2 of 2 items passed, 582 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Its ``mutants.csv`` lists ``core_regs.sv:183`` as caught by
``test=sequence,windows,sweeps`` and ``crossing_detect.sv:46`` by
``test=limits,hysteresis``. The two survivors of the general draw are the
equivalent ``fit_solve.sv:620`` and ``:383``. One control mutant was set
aside by the rule for RAM pins and redrawn, where the run at ``3b8fc3a``
proved one equivalent instead.

Not run for this step: the default draw, gate simulation, ``make units``,
``bash scripts/fourstate.sh`` and the rest of the sign-off. The hand-made
copies of ``core_regs.sv`` and ``crossing_detect.sv`` were run on the two
changed runs only.

Overlapping thresholds simulated
--------------------------------

The weakness above was first found by reasoning: with ``THR_LOW >=
THR_HIGH`` a second crossing in the next sample has ``n >= d`` or ``d <= 0``,
so the model's fraction can be 256 or more, negative or without a value, an
interval can be 0 or below 257, and the reciprocal can divide by zero. It is
now simulated on release 1.1 (the release patch on a copy of the checkout,
RTL unchanged).

The new case ``hysteresis_overlap`` (seed 114) keeps ``THR_HIGH`` 64 and
``THR_LOW`` 100 and sets ``HOP_TOL`` to 65,535, so that only the crossings
are compared. It places five pairs, 64 then 90, 60 70 200, 80 then 90, 80
then 80 and 90 then 80, three times each with the first crossing in samples
3, 9, 14 and 15 (the last across a block boundary, into slot 0), each
followed by a single crossing: 2,944 blocks, 184 crossings. The model used
to stop with ``ZeroDivisionError`` on ``d = 0``. It now takes the formulas
as written and names the results that have no value, as the Reference model
document gives under "Readings of the specification". The case carries a
table of every crossing, and the bench run ``hysteresis_overlap`` reads all
of them back and compares them one by one. From its log:

    CROSSING 1 block 64 sample 4 slot 1 n 26 d 26: stamp model 000000040300, RTL 000000040301; fraction model 256, RTL 255; interval model 0, RTL 1; frequency model undefined, RTL 65535
    CROSSING 25 block 463 sample 4 slot 1 n 26 d 10: stamp model 0000001cf167, RTL 0000001cf301; fraction model 665, RTL 255; interval model -395 (invalid), RTL 15; frequency model 0, RTL 65535
    CROSSING 37 block 647 sample 4 slot 1 n 16 d 0: stamp model undefined, RTL 000000287301; fraction model undefined, RTL 255; interval model undefined, RTL 15; frequency model undefined, RTL 65535
    CROSSING 49 block 881 sample 4 slot 1 n 16 d -10: stamp model 00000037159a, RTL 0000003713fc; fraction model -410, RTL 4; interval model 688, RTL 274; frequency model 48770, RTL 65535
    CROSSINGS hysteresis_overlap: 184 compared, 64 agree; intervals below 257: 24 in the model, 48 in the RTL
    BENCH FAIL hysteresis_overlap: hysteresis_overlap: LOG_NEXT 1 fits no count from 0 to 0 (7290700 ps)
    BENCH FAIL hysteresis_overlap: hysteresis_overlap: model fraction outside 0 to 255 (n >= d or d < 0), RTL differs: 48 crossings, 36 of 256 or more and 12 negative, and 48 intervals after them (145930700 ps)
    BENCH FAIL hysteresis_overlap: hysteresis_overlap: no model result (d = 0, or an interval of 0): 36 crossings, 12 fractions with d = 0, 12 intervals after such a stamp, 12 frequencies of an interval of 0 (145930700 ps)

.. list-table::
   :header-rows: 1

   * - claim
     - before
     - now
   * - fraction 256 or more for ``n >= d``
     - reasoned, not simulated
     - 36 crossings, RTL 255 in each (model 256, 267, 665)
   * - negative fraction for ``d < 0``
     - not listed
     - 12 crossings, model -410, RTL 4
   * - ``d = 0`` divides by zero
     - reasoned, not simulated
     - 12 crossings, model undefined, RTL 255
   * - interval 0, reciprocal divides by zero
     - reasoned, not simulated
     - 12 crossings, model undefined, RTL interval 1 and f = 65,535
   * - intervals below 257
     - reasoned, not simulated
     - 24 in the model (0 and 142), 48 in the RTL (1, 15 and 154)
   * - segment log
     - not listed
     - the RTL closes one segment, the model none

The segment log differs only as a consequence. The frequencies that reach
the fit differ, so the RTL closes a segment that the model does not. As a check of that cause, we ran the model once with its
front end changed by hand to the RTL's results (a fraction of 255 for
``n >= d`` or ``d = 0``, slot 1 intervals taken within the block), and it
closed one segment too, at block 299.

The run fails, so it stays out of ``design.json`` and is a listed miss:
``tests/known_misses.txt`` gives its three failure lines, and ``make
known-misses`` (``scripts/known_misses.sh``) must see exactly those. It
printed

    KNOWN MISS hysteresis_overlap: LOG_NEXT 1 fits no count from 0 to 0
    KNOWN MISS hysteresis_overlap: model fraction outside 0 to 255 (n >= d or d < 0), RTL differs: 48 crossings, 36 of 256 or more and 12 negative, and 48 intervals after them
    KNOWN MISS hysteresis_overlap: no model result (d = 0, or an interval of 0): 36 crossings, 12 fractions with d = 0, 12 intervals after such a stamp, 12 frequencies of an interval of 0
    known misses: 3 defects in 1 run, each failed as listed

and exited 0. On bad inputs it exited 1 each time: with one count changed
in a copy of the list (``hysteresis_overlap failed a check that is not
listed: ...``), with a list that names the passing ``hysteresis`` run
(``hysteresis passed, so its miss is gone``), with the case's
``expect_crossings.hex`` moved away (``... expect_crossings.hex is missing,
has no end line or holds more than 1,023 crossings``) and with
``RUN_SECONDS=0.3`` (``timed out``). The compare itself passes on the
``hysteresis`` case (``+test=hysteresis_overlap +case=hysteresis``: ``161
compared, 161 agree``, ``BENCH PASS``) and fails there once the model's f of
one crossing is changed in a copy (``1 crossings in the interpolation's range
differ from the model``). The new model self-check
``test_overlapping_thresholds`` passes (18 of 18) and fails with
``ZeroDivisionError`` against the model as it was.

The bench was built as the sign-off builds it (Verilator 5.046, ``--timing
--timescale 1ps/1ps``, the same warning and X options), but with
``--binary``, the lane simulation's SRAM and clock gate models and without
the sign-off's probes. A build took 183 to 193 s on four cores. The
``hysteresis_overlap`` run takes about 0.9 s, and ``make known-misses`` 1.3
s once the bench is built. The twelve runs of ``design.json`` passed on the
same binary, in 26.0 and 31.1 s of processor time together in two runs four
at a time, and ``python3 model/gen_cases.py`` leaves every other case
unchanged, except that ``hysteresis`` gains its crossing table.

Not run: the sign-off command (so no bench, coverage or mutant figures for
this change), ``make units``, the four-state check and gate simulation. The
RTL is not changed. Its fraction and interval for these crossings belong to
a later release.

