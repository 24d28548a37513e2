c01: coverage
=============

``signoff run signoff/rupert_trg.toml --only coverage`` counts the lines and
branches of the RTL that all bench runs reach together, against 90% of each.
The RTL is that of ``019df95`` in both rows (HEAD ``90f73a6`` for the second).
The second row ran on a scratch copy of the configuration whose
``design.json`` adds ``+test=limits`` to the bench runs.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - 11 runs, as committed in ``573242d``
     - 1,769 of 1,796 (98.50%)
     - 531 of 556 (95.50%)
   * - 12 runs, with ``limits``
     - 1,781 of 1,796 (99.16%)
     - 538 of 556 (96.76%)

The ``limits`` case reaches the negative intercept of the solver (a chirp
whose line crosses zero before its first crossing, ``x_negative`` and its
rounding), both clamps of ``f_start`` (0 and 65,535, at ``start_sum``) and the
saturated reciprocal in ``freq_recip`` (two crossings two samples apart).

What is still not reached, from ``coverage/uncovered.txt``:

.. list-table::
   :header-rows: 1

   * - place
     - what it needs
     - reachable in a short run
   * - ``core_regs.sv:152``, ``:165``, ``:166``
     - a ring reset while a ``MEM_CMD`` access to a template SRAM waits for
       a compare sweep (``DRAIN``)
     - yes, with ``TEMPLATE_LEN`` at 1,024 and the reset timed into the
       256-cycle sweep; no run does this yet
   * - ``lane_align.sv:220``, else
     - 1,024 words in one window of 1,024 core cycles, a lane clock at twice
       its rate
     - yes, as a lane fault; no run does this yet
   * - ``fit_solve.sv:664``, ``round_up`` of a negative X
     - the low 16 bits of X zero and the remainder equal to S0 - 1
     - in principle, by a search over cases; not done
   * - ``fit_solve.sv:546``, ``:547``
     - a slope of 2^27 or more (8 codes per 1/16 sample)
     - no input found; two clusters of crossings 32 blocks apart give at most
       65,503 codes over 8,192 units, which is b = 1.3415e8, just under 2^27
   * - ``fit_solve.sv:661``, ``:662``
     - an intercept of 2^31 or more
     - no: |a| is at most 256 x 65,535 plus 2^27 x 2^19 / 2^16 = 2^30
   * - ``fit_solve.sv:666``, ``round_up`` of a positive X
     - ``round_up`` needs ``intercept_round``, which is set only for a
       negative X
     - no, the branch is dead
   * - ``fit_accum.sv:693``, ``:813``
     - a segment open for 2^20 blocks or more (saturated duration)
     - no, about 0.9 ms of stream
   * - ``fit_residual.sv:56``, ``:59``
     - a fit time beyond +-2^32, 2^24 blocks from the line's origin
     - no, 15 ms of stream
   * - ``reset_sync.sv:23``
     - ``scan_mode`` high, which ``func`` never has
     - only in ``shift``, by the tester

Coverage passes with no exclusion. The dead branch and the unreachable ones
above are candidates for ``[[coverage.exclude]]`` entries with these reasons.
