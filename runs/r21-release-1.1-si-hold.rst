r21: release 1.1 signed off on r17's database with the SI hold
===============================================================

``r21`` is ``make signoff-1.1`` in a working checkout at ``74cd919``, the
commit that holds the scan flops' ``SI`` pins at 0 in ``equiv``
(``e05``)::

    taskset -c 10-14 make signoff-1.1 NUM_CORES=4 FLOW_CPUS=10-13 SIGNOFF_JOBS=5 CHECK_CPU=12 SCAN_CPUS=13-14

Every stage of the ECO answered "inputs unchanged", so the database judged
is ``r17``'s, the same as ``r19``'s. Without ``--record``, so the record
check compared this run with ``r19``'s figures in ``runs/signoff.csv``. It
ran on five cores beside the flow of the clean release run and took 59 min
22 s in all (sign-off 53 min, project checks 6 min).

Verdict::

    SIGNOFF PASS rupert_trg: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff-1.1: the sign-off command and every project check passed

.. list-table::
   :header-rows: 1

   * - item
     - ``r21``
     - ``r19``
   * - ``equiv``
     - PASS, 12,832 of 12,832 registers, 50 of 50 outputs, 750 of 750
       macro inputs
     - FAIL, 12 of 12,778 registers differ
   * - setup at SS, ``func`` and ``shift``
     - +2.3 ps, +10.1 ps
     - same
   * - hold at FF
     - +6.2 ps
     - same
   * - ``frozen``
     - 404 cells added, 0 removed, 9 resized, 0 moved, 1,227 nets rerouted
     - same
   * - power at SS (estimate)
     - 63.68 mW
     - same
   * - gate simulation, mutants, coverage
     - 24 of 24; 28 of 30 and 19 of 20; 99.2% and 96.8%
     - same
   * - record
     - 18 of 18 items equal to ``r19``'s
     - renewed

Project checks, all on ``build/flow_eco11/results/6_final.odb``::

    CLOCK_TREE PASS: worst skew 64.3 ps (limit 80.0), worst insertion 325.0 ps (limit 350.0), 6 domains
    GRAY_BUS PASS: 4 buses of 4 bits at SS, worst delay 156.8 ps (limit 700.0), worst spread 49.7 ps (limit 150.0)
    GRAY_BUS PASS: 4 buses of 4 bits at FF, worst delay 80.5 ps (limit 700.0), worst spread 25.9 ps (limit 150.0)
    VT_SHARE PASS: SLVT 9.7% of 90483 cells (limit 28.0%)
    UTILIZATION PASS: utilization 57.4% (target 56 +-2.0%)
    SCAN_ENABLE PASS: all 12800 SE pins follow scan_en through buffers and inverters (281 cells, at most 25 deep, even inversions)
    SCAN FLUSH PASS chains 8 lengths 1592..1618 scan flops 12800
    FOURSTATE PASS: 2140 core cycles checked
    LANESIM PASS 34968 blocks, 2 alignments, 1 loss, no trigger

``r17``'s repair-stage stamp had been rewritten by hand, so this run does
not show that the database can be rebuilt unaided. The clean release run
does.
