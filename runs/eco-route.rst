Routing a change on the routed block
====================================

On the derivative's first pass, a clock delay cell put into the routed block by the script of commit df5b06a
(flow/eco_skew.tcl, since taken out) was routed by ``detailed_route`` on the whole database, which reported
1,585 and then 1,584 markers (M1 and M2 spacing) after its first two iterations, in wiring that the change had not
touched. The run was stopped and the cause was not found then. The repair stage (flow/eco.tcl) has been limited
to threshold swaps since.

The runs below are ``make eco-route-check LANES=12`` (scripts/eco_route_check.tcl) on the routed database of the
run that signed the derivative off (build/flow/lanes12/route/resampler.odb, flow of commit 7d9b1b3), which the
route stage wrote with no marker. A run puts one ``BUFx2`` LVT at the clock pin of
``u_weights/weight_x[37]_reg`` (or makes no change), routes it, and writes the DEF before and after it for
scripts/wire_compare.py.

==========================================  ============  ==========================  ====================
Run                                         Changed nets  Track assignment (wires)    Markers, iteration 0
==========================================  ============  ==========================  ====================
earlier script's steps, one delay cell      2             277,061 and 192,792         1,578
flow/eco_route.tcl, one delay cell          2             23 and 17                   1,578
no change, database given back as it is     0             277,057 and 192,787         1,573
flow/eco_route.tcl with rules released      2             23 and 17                   5, then 0
==========================================  ============  ==========================  ====================

Track assignment gives its vertical and horizontal wires. The second and fourth runs took the guides off every
net but the two they routed again, and the fourth also took the non-default rules off the nets that keep their
wires (see below).

The earlier script's legalisation moved no cell but the new one (0.4 um of displacement in all), and the markers
do not follow the change, the guides, the locking or the global route: the database given back to the router with
nothing changed reports 1,573 markers after the first iteration, at eight threads in 20 minutes (21.5 GB at its
peak). Every one is Metal Spacing on M1 or M2, and all of them lie at the clock gates::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_weights\/_28613__split2
        bbox = (9.7780, 64.8090) - (9.8150, 64.8360) on Layer M2
    violation type: Metal Spacing
        srcs: net:u_weights/_28613__split2 inst:u_weights/_56633__split2
        bbox = (8.8380, 64.8560) - (8.8560, 64.8630) on Layer M1

The 1,573 markers name 131 instances, all clock gates (``ICGx3`` and their split copies), and 703 nets besides
the supplies: the gates' outputs and the tree nets just below them. Of the 449 of those nets that a short
OpenDB query found by name, 373 carry one of the non-default rules that the tree builder gives its nets
(``CTS_NDR_*``, double spacing); the other 254 names were not matched because of their escaped hierarchy
separators. The route stage's own detailed route ended with no marker on the same wires, so the detailed router
of the installed OpenROAD judges the clock nets at the gates' pins differently when it reads its own wiring back
from the database than when it has just routed them. The smallest case found is the one above: the route stage's
database, read back, and ``detailed_route -droute_end_iter 0`` with no change (``make eco-route-check LANES=12
ECO_METHOD=plain ECO_CHANGE=none ECO_END_ITER=0``). A case smaller than the block was not built.

The no-change run also wrote its DEF after the first iteration, and scripts/wire_compare.py found 619 nets with
changed wiring, exactly the 619 nets of the block that carry a non-default rule, and no instance moved. Every
one differs in the same way: the route stage wrote the pin stubs of these nets as ``TAPER`` segments (drawn at
the default rule beside the pins), and the router wrote them back as plain segments of the net's rule::

    before  + ROUTED M2 TAPER ( 62181 64989 ) ( 62316 * ) NEW M2 ( 62316 64989 ) ( 62433 * ) ... NEW M1 TAPER ( 62181 64989 ) VIA12 ...
    after   + ROUTED M2 ( 62181 64989 ) ( 62316 * ) NEW M2 ( 62316 64989 ) ( 62433 * ) ... NEW M1 ( 62181 64989 ) VIA12 ...

With the ``TAPER`` marks left out of the comparison (``--ignore-taper``), all 67,471 nets keep their shapes. So
the installed router reads a tapered pin stub of a non-default-rule net back under the full rule (double spacing
on ASAP7), and the stubs beside the clock gates' pins and the rails then break it: these are the markers. The
flow's part is only that the tree builder gives its nets those rules. The router treats a net that has wires as
routed and leaves it alone in its first three iterations; from the fourth on it rips up the nets that carry
markers, so a longer run would have rerouted these clock nets and their neighbours, which is why the earlier run
looked as if it routed everything again and did not converge in its first two iterations.

The mend
--------

flow/eco_route.tcl gives a repair stage three steps around its change: ``eco_route::begin`` before it, which
starts the incremental global route and notes every instance's master, place and orientation; the change itself;
and ``eco_route::route``, which locks every earlier cell while the detailed placer legalises the new ones, takes
the wires off the nets of new, moved or resized instances, ends the incremental global route with congestion
allowed, takes the guides off every other net, takes the non-default rules off the nets that keep their wires,
and runs the detailed router.

With one delay cell at ``weight_x[37]_reg``, the router ended its first iteration with 5 markers and its second
with none, in 811 s for the whole check at eight threads (22.0 GB at its peak), and the comparison of the DEF
before and after gave::

    wire_compare: instances added: 1, 0 of them outside the ECO
      u_weights/eco_check_delay8669
    wire_compare: instances moved or resized: 0, 0 of them outside the ECO
    wire_compare: nets added: 1, 0 of them outside the ECO
      u_weights/eco_check_delay_net8651
    wire_compare: nets with changed wiring: 1, 0 of them outside the ECO
      clknet_3_7__leaf_u_weights/_28602_
    wire_compare: 67470 of 67471 nets keep their wiring
    wire_compare: pass

The inserted cell is routed with no marker and every other net keeps its shapes. The comparison leaves out the
``TAPER`` marks: compared with them, the 619 non-default-rule nets differ as in the no-change run, since they are
written back without their rule. Their shapes are unchanged, so extraction and the layout are not affected, but
the database no longer records which clock nets were built to the wider rule.

What stands
-----------

No stage uses flow/eco_route.tcl yet; the repair stage stays with threshold swaps, since the derivative and the
release close without it. The procedure was run on this one change and block. A DRC of the changed block by
``signoff`` was not run, and the markers of the earlier runs were not compared with the sign-off deck window by
window. The first three runs were stopped after their first iteration to leave memory to the release runs, each
detailed-router session holding about 21.5 GB on this block since the router reads the whole block even to route
two nets.
