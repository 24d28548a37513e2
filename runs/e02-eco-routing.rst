e02: routing the ECO's nets alone on the routed database
========================================================

The holdoff ECO of release 1.1 must route its new and changed nets and leave
every other wire of release 1.0 as it is, patches included. In ``r11`` the
ECO stage's routed pass read 1,041,702 violations at 30% of its first pass
while routing seven nets. The router there was given guides for every net
(the incremental global route keeps its routes of all nets and hands them
over), so its first pass routed the whole design again on top of the wires
that were still in the database.

These runs cut the wires of 60 nets of the ``r14`` routed database
(``5_route.odb``, every 1,500th routed net) and routed them again with
``eco/route_nets.tcl`` as it stood, on 4 or 8 threads. They decided the form
of the stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - what happened
   * - 1
     - every other net with wiring made special, its shapes copied into
       special wires; ``global_route`` and ``detailed_route``
     - ``[ERROR DRT-0218] Guide is not connected to design`` on the routed
       nets, after ``DRT-0215 Pin ... not covered by guide`` on most of their
       pins: the global router had no pin access for them
   * - 2
     - as 1, with ``pin_access`` after the nets were made special
     - crash: ``odb::dbITerm::setAccessPoint`` under
       ``drt::io::Writer::updateDbAccessPoints``
   * - 3
     - as 1, with ``pin_access`` while every net is still regular
     - guides cover the pins and routing starts (60 nets, 90,714 held nets,
       1,749,089 shapes); the first pass reached 10% after 5.4 minutes at
       19 GB on 4 threads, slower than the flow's whole route, and was
       stopped
   * - 4
     - every net regular; the global router skips nets that have wiring
       (``Routed nets: 60``), and the guides that the held nets keep in the
       database are cleared before ``detailed_route``
     - the first pass took 13.4 minutes on 8 threads (32 GB) and ended with
       680 violations; stopped in the second pass, so whether the held nets
       kept their wiring was not seen

Two facts about the tool came out of this. The shapes of a wire are read
with ``dbWire::getShape`` at the decoder's junction ids, but a patch (RECT)
has none, and ``dbWireDecoder::getRect`` has no binding that returns its
values. The stage reads the four operands that follow the RECT opcode in the
wire's data instead. ``dbWire::getBBox`` returns a type that Tcl can't use,
so the check that a held wire stands compares every opcode and operand.

The stage keeps attempt 3's form, with the held nets far from every routed
net (more than one grid pitch of ``ECO_ROUTE_HALO`` um, 10 by default) made
special without shapes, so that the detailed router's passes find nothing to
do there. On the holdoff patch (594 nets), 71,553 of the 90,581 held nets
were near a routed net, as 1,420,811 shapes. That run, in a
development checkout, ended its first pass after 13.7 minutes on 8 threads
with 3,770 violations (586 shorts on M2, 504 end-of-line keep-outs on M2),
and was stopped in its second pass so that the release run could use the
machine. Its violation count is the reason the stage's routing time is the
largest unknown of the ECO.
