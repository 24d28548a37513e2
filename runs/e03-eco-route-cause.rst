e03: why the ECO's detailed route met violations in untouched wiring
=====================================================================

``r16``'s ECO stage routed 4 nets on the flow's own routed database of
release 1.1 and ended its first pass with 504 violations, which its second
pass left as they were. The third pass then stopped on ``DRT-1231`` at two
scan-enable pins of nets it had not been given. The flow's own detailed route
of the same database had ended with 0 violations.

::

    [INFO DRT-0199]   Number of violations = 504.
    Viol/Layer          M1     M2
    Metal Spacing      168    336
    [ERROR DRT-1231] Pin g_recip\[1\].u_freq_recip.multiples_1\[59\]/SE does not have access point

What the router sees differs from the flow's own pass in three ways. The
fill is placed (the flow routes before fill), the held nets have wiring but
no guides, and their pin-access vias come from the database rather than
from the router's own access points.

Fill first. The stage's input (``6_0_patched.odb`` of ``r16``'s ECO stage)
was routed again with its 112,946 fill cells deleted, otherwise as the
stage does it (guides of held nets cleared, 14 threads, one pass and a
report, ``-output_drc``). The first pass ended with the same 504
violations, at the same points of the pass (198 at 30%, 291 at 60%, 448 at
80%), in 14.9 minutes and 32.6 GB. Fill is not the cause.

The report of that run names the nets. All 504 are Metal Spacing, 168 on M1
and 336 on M2, and 428 of them are between a signal shape and the VDD or VSS
rail. Each of the 504 involves one of the 153 nets that carry a non-default
rule of the clock tree (``CTS_NDR_62`` and the like, double spacing), and
143 of those nets appear. Most are the gated clocks of the lane entries and
their root buffers, for example::

    violation type: Metal Spacing
      srcs: net:VDD net:clknet_0_u_lane_align.g_lane_rx\[2\].u_lane_rx.g_entry\[5\].u_entry_gate.gated_clk
      bbox = (8.0100, 49.9590) - (8.0460, 49.9770) on Layer M1

The marker is 18 nm tall, from the rail's edge at 49.959 um to the shape at
49.977 um. That is the default spacing of M1 and half the rule's. The
router's own pass places a pin-access via in such a pin without applying
the rule to it, but it checks a via that it reads from the database against
the rule like any other wire. It then cannot repair the marker, because the
net has no guides, and rips up the neighbours, whose pins have no access
points in this pass (``DRT-1231``).

The fix taken into the next run (``e03`` below) is to take the rule off the
held nets while the router runs and to put it back before the database is
written. A held net keeps its wiring, which was made under the rule, so
nothing it governs is lost. A held net that the router changes all the same
is listed in the stage's ``.rerouted`` file. The routing stage also takes
the pins of any ``DRT-1231`` stop as an input and routes their nets again,
in up to three rounds (``eco/eco.mk``), which is the router's documented
remedy in the closing guide's section on ASAP7 at 20,000 cells and more.

Not checked here: ``drt::check_drc`` on a quarter of the die gave 357
markers on both ``5_2_route.odb`` and ``6_final.odb`` of ``r16`` (mostly
end-of-line keep-outs on M2), the same count with and without fill. Its
rules differ from the router's, so those figures were not used. A check of
the whole die ran out of memory at two copies and was stopped.
