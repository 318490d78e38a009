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
==========================================  ============  ==========================  ====================

Track assignment gives its vertical and horizontal wires. The second run took the guides off every net but the
two it routed again.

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

The router treats a net that has wires as routed and leaves it alone in its first three iterations. From the
fourth on it rips up the nets that carry markers, so a longer run would have rerouted these clock nets and their
neighbours: that is why the earlier run looked as if it routed everything again, and why it did not converge in
its first two iterations. The ``signoff`` DRC deck passed on the finished block; those markers are the
router's own reading and were not compared with the deck window by window.

What stands
-----------

flow/eco_route.tcl keeps what these runs showed to be sound: the earlier cells are locked while the new ones are
legalised, only the nets of new, moved or resized instances lose their wires, and only those nets keep their
guides, which cuts track assignment from about 470,000 wires to 40. It does not yet give a clean route, because
the router's markers on the read-back clock nets remain, and no stage uses it. Its wire comparison was not
reached in any run: each run was stopped after its first iteration, to leave memory to the release runs beside
it, so the count of untouched nets that later iterations would rewire was not measured. The next step to try is
to take the non-default rules off the clock nets that keep their wires before the detailed route
(``setNonDefaultRule NULL``), and to read which rule the markers break with the router's debug output.
