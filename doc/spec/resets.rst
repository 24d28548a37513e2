Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``core_rst_n`` (pin)
     - ``core_clk``, and each lane's write side through its own synchronizer
     - whole datapath, alignment, compare, trend and log counts, registers, memory access
   * - ``ring_rst_n`` (pin)
     - ``ring_clk``
     - ring node and its end of the handshake
   * - lane write reset (internal)
     - ``rx_clkn``
     - asserted while ``core_rst_n`` is low or ``lanen_lock`` is low

Every reset is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain, which ``scan_mode`` bypasses. Only the
synchronizer flops have asynchronous pins. Everything else takes a
synchronous reset from the synchronizer output, because ASAP7 has no scan
flop with an asynchronous reset. The SRAMs are not cleared by any reset.
