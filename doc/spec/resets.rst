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

Minimum lengths
---------------

.. list-table::
   :header-rows: 1

   * - pin
     - low for at least
   * - ``core_rst_n``
     - 30 ns (three ``ring_clk`` periods)
   * - ``ring_rst_n``
     - 10 ns (one ``ring_clk`` period)

The core reset is the longer one because the ring node must see it. The node
samples the core's reset state (the output of the core reset synchronizer)
through its own two-flop synchronizer, and it must see every core reset that
comes while its request is high. A core reset that slipped between two ring
clock edges would go unseen, the core would serve the request after its
reset, and the transfer would end with 0x8 instead of the 0x9 given in
Register ring, Resets against transfers. The synchronizer's first flop is
sure to capture a level only if it lasts a whole ring period plus the flop's
setup and hold window and the 300 ps setup uncertainty of ``ring_clk``, about
10.4 ns. The core synchronizer holds the level for one or two core cycles
after the pin rises, which only helps. We ask for three periods, which leaves
two periods of margin. The rest of the logic on ``core_rst_n`` needs far
less: the core reset synchronizer holds the core in reset for at least two
``core_clk`` edges, and 30 ns spans sixteen ``rx_clkn`` periods for each
lane's write reset.

The ring reset synchronizer asserts ``ring_reset`` as soon as the pin falls
and releases it on the second ``ring_clk`` edge after the pin rises, so the
node sees at least two reset edges however short the pulse. The handshake
needs no extra length, because the node's next request cannot rise before
the core has answered the fall of the old one (see Register ring). One period
is asked for so that the pulse is well above the minimum pulse width of the
synchronizer's asynchronous clear.

Reset of one domain alone
-------------------------

A core reset leaves the ring running. Packets keep passing the node, and a
transfer that the core reset meets ends as given in Register ring, Resets
against transfers. While the node sees the core in reset, it answers every
request with opcode 0x9, so no transfer is accepted by a core in reset and
none is left waiting. After the reset the registers hold their reset values,
and the first transfer completes normally once the core's wait after its
reset is over.

A ring reset leaves the core running. During the reset and at the first two
``ring_clk`` edges after ``ring_rst_n`` rises, the node takes and forwards
nothing, so packets that pass it then are lost, and a packet that the reset
cuts may leave as a fragment. A transfer in progress loses its response, but
the core completes the access if it has seen the request. A request sampled
at the third ``ring_clk`` edge after ``ring_rst_n`` rises is taken and waits,
if needed, until the core has finished that access.
