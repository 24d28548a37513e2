Rupert-TRG interface
====================

This page gives what a user of ``rupert_trg`` sees at its ports and
registers, fully enough to verify the block from outside. Numbers and
formats of the datapath are in the Rupert-TRG design specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``rx_clk0`` to ``rx_clk3``
     - 1
     - in
     - own
     - west
     - recovered lane clocks, 562.5 MHz
   * - ``lane0_data`` to ``lane3_data``
     - 80
     - in
     - ``rx_clkn``
     - west
     - eight samples per word, oldest in bits 9:0
   * - ``lane0_marker`` to ``lane3_marker``
     - 1
     - in
     - ``rx_clkn``
     - west
     - first word of each 32-word frame
   * - ``lane0_lock`` to ``lane3_lock``
     - 1
     - in
     - ``rx_clkn`` (asynchronous level)
     - west
     - PHY lock flag
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - 1.125 GHz core clock
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - core reset, active low
   * - ``timebase_sync``
     - 1
     - in
     - ``core_clk``
     - north
     - one-cycle pulse that clears the block time base
   * - ``ring_clk``
     - 1
     - in
     -
     - north
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - 16, 1
     - in
     - ``ring_clk``
     - north
     - ring packets from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - 16, 1
     - out
     - ``ring_clk``
     - north
     - ring packets to the next node
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - static in ``func``
     - north
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - all, in ``shift``
     - north
     - eight scan chains
   * - ``trig_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - one-cycle trigger strobe
   * - ``trig_word``
     - 32
     - out
     - ``core_clk``
     - east
     - trigger time in 1/16 sample of the block time base

Port timing is counted from the mean clock arrival at the port registers:
lane inputs are valid 150 ps to 700 ps after ``rx_clkn``, ``timebase_sync``
arrives 320 ps after ``core_clk``, ``trig_*`` must reach the far neighbour
within 450 ps, and ring inputs and outputs have 4.5 ns. Every port is driven
by the equivalent of ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. include:: spec/registers.rst

.. include:: spec/ring.rst

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - any SRAM
     - ring access and datapath access in the same cycle
     - the datapath goes first; the ring access waits for the first cycle in which that SRAM has no datapath access, and its response is sent only after that
   * - template SRAMs
     - ring write and compare sweep
     - the sweep reads the new word from the next turn on; the three registered last entries change only when the template is armed again
   * - template SRAMs
     - learning and compare
     - exclusive: starting to learn sets ``TEMPLATE_LEN`` to 0, so the compare is off until learning ends and arms the template
   * - ``TEMPLATE_LEN``
     - ring write while learning
     - ignored
   * - trend and log SRAMs
     - freeze and a write in the same cycle
     - a trigger freezes from the crossings and segments that reach the writers in the cycle after ``trig_valid``; a ring freeze from the cycle after the register write is acknowledged
   * - trend and log SRAMs
     - release (``CTRL.freeze`` written 0) and new crossings
     - writing restarts at crossing 0 and segment 0 in the cycle after the release
   * - trigger holdoff (release 1.1)
     - a fire while a holdoff runs
     - held off: no ``trig_valid``, no count in ``TRIG_COUNT``, no freeze and no mark in the log; ``HOLDOFF_COUNT`` counts it, and it starts no holdoff of its own
   * - trigger holdoff (release 1.1)
     - ``HOLDOFF_LO`` or ``HOLDOFF_HI`` written while a holdoff runs
     - the running holdoff keeps its length; the new value applies from the next issued trigger
   * - trigger holdoff (release 1.1)
     - release (``CTRL.freeze`` written 0) and a fire in the same cycle
     - an issued fire wins and the memories stay frozen; a held-off fire is not seen, so the release takes place
   * - trigger holdoff (release 1.1)
     - core reset or ring reset during a holdoff
     - a core reset ends it and clears the holdoff registers; a ring reset leaves it running
   * - ring transfer
     - core reset during the transfer
     - as given in Resets against transfers
   * - ring transfer
     - ring reset during the transfer
     - the transfer is dropped with no response; the core side completes and waits for the request to fall
