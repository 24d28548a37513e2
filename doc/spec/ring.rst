Register ring
=============

Each channel's ``rupert_trg`` is one node of a daisy-chained ring on
``ring_clk`` (100 MHz). A packet is a run of cycles with ``ring_in_valid``
high, one 16-bit word per cycle. The first word is the header.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:12
     - opcode
   * - 11:8
     - hop count
   * - 7:0
     - register address

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - words
   * - 0x1
     - register write, the data word follows
     - 2
   * - 0x2
     - register read
     - 1
   * - 0x8
     - response, done; the data word follows (read data, or 0 for a write)
     - 2
   * - 0x9
     - response, error: the core was in reset during the transfer; the data word is 0
     - 2

Only 0x1 and 0x2 are requests. A response header carries hop count 0 and the
address of the request it answers. Every other opcode, responses included,
is forwarded unchanged and otherwise ignored.

Forwarding
----------

Every word from ``ring_in_*`` is registered before the node looks at it, and
``ring_out_*`` are driven straight from registers, so both ports keep the
whole 4.5 ns budget. A request with hop count 0 is taken by this node and
removed from the ring. A request with a non-zero hop count is forwarded with
the count less one, and all other packets are forwarded unchanged.

A forwarded word normally leaves on ``ring_out_*`` two cycles after it was
sampled from ``ring_in_*``. The node inserts its response (two words) only at
that normal delay and only when the two words behind it are idle, so one idle
cycle separates the response from the packets on either side. Words that
arrive during and just after the response are held back by two more cycles.
The extra delay drops by one whenever two idle words pass, which a gap of two
idle cycles between packets always gives, so after at most two packet gaps
the delay is back to two cycles. The delay through a node is therefore two to
four cycles, and it never changes inside a packet.

The ring controller must keep these rules:

- at least two idle cycles after each packet;
- at most one request outstanding per node, so the next request to a node
  is sent only after its response has arrived;
- a write request always has its data word.

A request that reaches a node while that node holds another one, or has not
yet sent the response to it, is dropped without a response. A write header
without its data word is ignored.

Transfers to the core
---------------------

A taken request becomes one four-phase handshake into the core domain.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - content
   * - ``ring_request``
     - node to core
     - request, through a two-flop synchronizer in the core
   * - ``ring_write``, ``ring_address[7:0]``, ``ring_wdata[15:0]``
     - node to core
     - loaded when the packet is taken, at least one cycle before the request rises, held while it is high
   * - ``core_acknowledge``
     - core to node
     - acknowledge, through a two-flop synchronizer in the node
   * - ``core_rdata[15:0]``
     - core to node
     - read data, loaded with the acknowledge and held while it is high

The node raises its request, the core performs the access and raises its
acknowledge, the node captures the read data and drops its request, and the
core drops the acknowledge. The node sends its response as soon as it has
dropped the request. The data buses are never synchronized bit by bit,
because each is stable for at least two periods of the receiving clock before
the synchronized handshake signal lets the receiver sample it.

A register read or write is done in the core cycle in which the core sees the
request. A write of 1 or 2 to ``MEM_CMD`` starts one SRAM access, and the
core acknowledges it only when the access is done, so its response means
that ``MEM_DATA`` holds the word (read) or that the word is written (write).
The access goes out in the first core cycle in which the datapath does not
use that SRAM, so a template access waits while a compare sweep runs. The
read word is registered by its SRAM row one cycle after the SRAM's clock
edge, because the ten banks span the die, and lands in ``MEM_DATA`` a cycle
later. Other
values written to ``MEM_CMD`` start nothing. A ``MEM_SELECT`` above 9 names
no SRAM, and an access to it completes at once (a read gives 0).

Resets against transfers
------------------------

After its own reset, each side starts nothing until it has seen the other
side's handshake signal low, so a stale request or acknowledge is never taken
for a new one. The core waits for the request to be low before it serves a
request, and the node raises a request only while it sees the acknowledge low.

The node also sees the core's reset state through a synchronizer. A core in
reset never acknowledges, and after its reset it waits for the request to
fall. If the node sees the core's reset while its request is high, it drops
the request and answers with opcode 0x9. The minimum length of ``core_rst_n``
(see Resets) makes sure that the node sees every core reset that could
otherwise leave both sides waiting. The core's read data register is not
cleared by a reset, so an acknowledge raised before a core reset still
carries the data that was read. The outcome of a transfer against a core
reset is as follows.

.. list-table::
   :header-rows: 1

   * - core reset
     - response
   * - ends before the node raises its request
     - 0x8, the access is done after the reset (a read returns reset values)
   * - overlaps the time between the request rising and the acknowledge rising
     - 0x9
   * - begins after the core raised its acknowledge
     - 0x8 with the data read, or 0x9
   * - is in progress when the node takes the request
     - 0x9

An error response means that the access may or may not have been done. A
write that was done is then cleared by the reset anyway, except for SRAM
contents, which no reset clears.

A ring reset drops any transfer in progress and the response with it, and the
request falls. The core still completes every access whose request it has
seen: a register access at once, and a ``MEM_CMD`` access when the SRAM is
free. If the request falls while a ``MEM_CMD`` access is still waiting, the
core raises its acknowledge anyway and holds it until the access is done, so
the restarted node does not start its next transfer before then. The core
drops the acknowledge once it is done and sees the request low.

The node needs no wait after its request falls. A new request needs a new
packet through the input register and the slot, so it cannot rise earlier
than four cycles after the fall, and the acknowledge it checks was sampled
at least two ring cycles (20 ns) after the fall. The core answers a falling
request within four core cycles (3.6 ns) plus the wire delay of the two
crossings, well inside that window.
