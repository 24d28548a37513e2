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

A word sampled from ``ring_in_*`` at one ``ring_clk`` edge normally leaves on
``ring_out_*`` at the next edge, two cycles from port to port. The node
inserts its response (two words) only at that normal delay and only into a
gap of at least two idle cycles, so one idle cycle separates the response
from the packets on either side. Words that arrive during and just after the
response are held back by two more cycles. The extra delay drops by one
whenever two idle words pass, which a gap of two idle cycles between packets
always gives, so after at most two packet gaps the delay is back to two
cycles. The delay from port to port is therefore two to four cycles, and it
never changes inside a packet.

The next node receives a response with one idle cycle on each side. Packets
that arrive one idle cycle apart are forwarded whole and in order, and the
node's own response waits for a gap of two idle cycles.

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
values written to ``MEM_CMD`` start nothing. A ``MEM_SELECT`` of 10 to 15 names
no SRAM, and an access to it completes at once (a read gives 0).

Resets against transfers
------------------------

The node sees the core's reset state (the output of the core reset
synchronizer) through its own two-flop synchronizer. A core in reset never
acknowledges. If the node sees the core's reset while its request is high, it
drops the request and answers with opcode 0x9. The minimum length of
``core_rst_n`` (see Resets) makes sure that the node sees every core reset
while its request is high.

After its reset, the core serves no request for 40 ``core_clk`` cycles
(35.6 ns at 1.125 GHz), counted from the release of the core reset
synchronizer. The node's copy of the reset state can still show the reset
for up to about two ``ring_clk`` cycles (20 ns) after the release. The wait
is longer than that plus the core's own request synchronizer, so after a
reset the core never serves a request that the node answers with 0x9. A
request that is high after the wait is a live one and is served. The node
raises a request only while it sees the acknowledge low.

The core's read data register is not cleared by a reset, so an acknowledge
raised before a core reset still carries the data that was read. The outcome
of a transfer against a core reset is as follows.

.. list-table::
   :header-rows: 1

   * - core reset
     - response
   * - ends before the node takes the request (for a write, its data word)
     - 0x8, the access is done after the reset (a read returns reset values)
   * - is in progress when the node takes the request, or begins after that and before the core raises its acknowledge
     - 0x9, and the access is not done (for a ``MEM_CMD`` write, see below)
   * - begins after the core raised its acknowledge
     - 0x8 with the data read, or 0x9

The node takes a request at the edge that loads it into the slot (for a
write, the edge that loads its data word), and it decides by the core's reset
state sampled at that edge. A reset that ends within a flop's setup and hold
window of that edge may therefore give either of the first two rows.

An error response means that the access was not done, unless the reset
began after the acknowledge. A register write done then is cleared by the
reset, and an SRAM write stays. Note that a ``MEM_CMD`` write reaches its
SRAM two core cycles before the core raises the acknowledge, so a reset that
begins in the last three core cycles (2.7 ns) before the acknowledge is due
gives 0x9 with the SRAM word written.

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
