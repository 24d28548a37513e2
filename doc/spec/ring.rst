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

Other opcodes are forwarded unchanged and otherwise ignored.

Forwarding
----------

A request (opcode below 0x8) with a hop count of 0 is taken by this node.
A request with a non-zero hop count is forwarded with the count less one,
and responses are forwarded unchanged. A forwarded word leaves on
``ring_out_*`` one cycle after it arrived, or up to three cycles later while
the node is inserting a response of its own. The node inserts its response
(two words) only when no packet is passing through. The ring controller must
leave at least two idle cycles after each packet, so that the delay always
returns to one cycle, and must keep at most one request outstanding per node.
A request that reaches a node while that node still has a transfer in
progress is dropped without a response.

Transfers to the core
---------------------

A request taken by the node becomes one four-phase handshake into the core
domain: the node holds address, data and direction stable, raises its
request, the core performs the access and raises its acknowledge with the
read data held, the node drops the request, and the core drops the
acknowledge. Both request and acknowledge cross through two-flop
synchronizers. The response is sent once the acknowledge has been seen.

A write of ``MEM_CMD`` is acknowledged only after the SRAM access is done,
so its response means that ``MEM_DATA`` holds the word (read) or the word is
written (write). The access waits for a cycle in which the datapath does not
use that SRAM; a template access therefore waits while a compare sweep runs.

Resets against transfers
------------------------

After its own reset, each side starts nothing until it has seen the other
side's handshake signal low, so a stale request or acknowledge is never taken
for a new one. The node also sees the core's reset state through a
synchronizer. If the core was in reset at any time between the node's request
and the acknowledge it receives, or is in reset when the request is taken, the
node answers with opcode 0x9 instead of data, so a core reset in the middle of
a read never returns cleared data as valid, and a write is never reported
done when it may have been lost. A ring reset drops any transfer in progress
and the response with it; the core completes its side of the handshake and
then waits for the request to fall.
