Rupert-TRG design specification
===============================

Rupert-TRG is the frequency-hopping and chirp-linearity trigger of one
acquisition channel. Four ADC lanes arrive on their own recovered clocks. The
block aligns them into one stream of 16 samples per core cycle, finds rising
crossings, turns each crossing interval into a frequency, fits frequency
against time segment by segment, and compares the segments with a stored
template. When a whole template sequence has been seen it issues a trigger
word to the acquisition memory. It is one hardened block, ``rupert_trg``, in
ASAP7, with ten 256x64 SRAMs.

The ADC delivers 18 GS/s of 10-bit samples, so one core cycle at 1.125 GHz
carries exactly 16 samples. The ring of control registers and the lane PHYs
run on their own clocks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - setup / hold uncertainty
   * - ``core_clk``
     - timebase synthesizer
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - 25 / 10 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - lane PHYs, recovered
     - 1,777.8 ps (562.5 MHz)
     - 10 ns
     - 60 / 10 ps
   * - ``ring_clk``
     - register ring
     - 10 ns
     - 10 ns
     - 300 / 10 ps

All six clocks are asynchronous to one another. The lane clocks are
frequency-locked to half the core clock on average, because the ADC, the
PHYs and the time base share one reference, but their phase is unknown and
wanders. The elastic buffers therefore never insert or drop words in normal
operation. In ``shift`` every clock pin runs at 100 MHz from the tester and
``scan_en`` and ``scan_mode`` are held at 1. Both reset pins must stay high
through shift and capture, and the tester changes them only while the clocks
are stopped. The capture cycle's paths are then those of ``func``, where they
are timed. Timing is signed off at SS 0.63 V 100 C with 5% OCV derates, and
hold also at FF.

Pipeline
--------

``CROSSING_SLOTS`` (K) sets how many crossings a block can carry. It is 2 in
this design (see the size estimate below). The units run in this order.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - core cycles
   * - ``lane_rx`` x4
     - entries, Gray pointer and lock (rx side), pointer synchronizer, lap-bit check, half-word read (core side)
     - 1 rx write + 2 sync
   * - ``lane_align``
     - marker alignment, loss checks, realignment, 160-bit block with valid, frame position and time
     - 2 + 1
   * - ``crossing_detect``
     - hysteresis on 16 samples, prefix of the arm state, first K crossings, overflow
     - 3
   * - ``crossing_interp`` xK
     - fraction to 1/256 sample
     - 5
   * - ``crossing_time``
     - time stamp and interval
     - 1
   * - ``freq_recip`` xK
     - 16-bit reciprocal of the interval
     - 5
   * - ``fit_residual`` xK
     - residual against the segment's line, hop flag
     - 3
   * - ``fit_accum``
     - terms, carry-save sums with restart select
     - 2 + 1 loop
   * - ``fit_solve``
     - slope and intercept every frame
     - 60
   * - ``template_compare``
     - live-prefix compare, learning, arming
     - 2
   * - ``trigger_out``
     - trigger word register
     - 1
   * - ``trend_log``
     - trend writes and segment log, freeze
     -
   * - ``mem_access``
     - ring access to the ten SRAMs
     -
   * - ``core_regs``
     - core side of the ring handshake and the register file
     -
   * - ``ring_node``
     - ring packets, handshake to the core
     -

Latency
-------

Latency is counted in core cycles from the core edge after the last lane word
of a block is at the pins. It is fixed when the lanes align and then moves
only with wander.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - entry write, Gray path and synchronizer, as seen at alignment
     - up to 4
   * - read register and second half-word
     - 2
   * - lane drift after alignment, within the wander tolerance
     - up to 2
   * - release after the next read passes its lap-bit check, block register
     - 1 + 1
   * - crossing detect, interpolation, time
     - 3 + 5 + 1
   * - reciprocal, residual, hop
     - 5 + 3 + 1
   * - compare, trigger register
     - 2 + 1
   * - total, against 43 allowed
     - 31

The testbench measures the worst case at zero and at four words of skew.

.. include:: spec/lanes.rst

.. include:: spec/datapath.rst

.. include:: spec/registers.rst

.. include:: spec/ring.rst

.. include:: spec/resets.rst

.. include:: spec/physical.rst

RTL freeze
----------

The RTL in ``rtl/`` is frozen as of the commit that adds this section; it
has not changed since commit ``019df95``. Scan, the clock trees, routing and
coverage called for no further RTL change: the scan ports were in the RTL
from the start, and the benches reach 99.2% of lines and 96.8% of branches
without exclusions. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit, and CI also runs
coverage.

At freeze the block measures:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis and scan
     - 11,657 um²
   * - SRAMs (ten ``fakeram_256x64``)
     - 7,022 um²
   * - taps (estimate)
     - 284 um²
   * - core at 56% and 1.4:1
     - 217.728 x 156.600 um (34,096 um²)
   * - die, with 2.16 um for the pins on every side
     - 222.048 x 160.920 um (35,732 um²)
