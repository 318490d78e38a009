Identification register on the bases
=====================================

The identification register (doc/plan.rst, section *Identification register on spare cells*) is added to each
finished base by ``make change`` (flow/change.mk): the new RTL is synthesised and its registers compared with the
base netlist's, flow/spare_map.py maps the changed cones onto spare gates as moved connections, flow/reconnect.tcl
moves them and routes exactly the nets whose pins moved (flow/eco_route.tcl), and the block is extracted and
streamed out with its fill unchanged. This record follows the change's route from its first runs to the runs that
were signed off. Every run here was made in the working build, on the bases of commit 37c2840 rebuilt from
design_base.json and design_lanes12_base.json (their synthesis came out byte for byte the base runs' netlists, so
no base stage ran again).

First runs: untouched nets rerouted
-----------------------------------

With the flow of commit f94b6b4 the router kept the full layer range, every kept net had its guides taken off, and
the changed nets' guides stopped at M4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 6
     - LANES = 12
   * - spare gates used
     - 75
     - 74
   * - connections moved, nets listed
     - 280, 165
     - 273, 168
   * - router markers at the end
     - 12 (3 shorts, 9 spacing)
     - 0
   * - nets whose wiring changed outside the list
     - 155
     - 3
   * - layers that differ
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5

Both failed the change's wiring comparison. Read afterwards: the twelve markers at six lanes all lay between two
*untouched* weight generator nets near (73, 5) um, and the three untouched nets at twelve lanes (``u_weights/net5866``
among them) had a jog moved by 0.29 um near (37, 7) um. So the router reworked kept nets next to the markers of its
first iterations even though they had no guides; and six changed nets at six lanes (one at twelve) took M6, because
the guides bound only the global route.

Holding every other net
-----------------------

flow/eco_route.tcl now hands every kept net to the detailed router as FIXED wiring, which it neither rips up nor
routes: each net's wire is detached and encoded again op by op with FIXED paths, the copy checked entry by entry
against the original (the same ops and values, the wire type bits aside), and after the route the router's copy is
destroyed and the original wire object attached again, so each kept net's wiring is the base's byte for byte. Every
routing layer above ``CHANGE_TOP_LAYER`` (M5, which the trial showed may change) is blocked by an obstruction over
the die for the route and freed after it. Encoded again as ROUTED, all 67,469 wired nets of the twelve-lane base came
out byte for byte their own wires (a scratch run, not committed).

First runs of that route (commit 544443c at six lanes; the same eco_route.tcl at twelve):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 6
     - LANES = 12
   * - router markers by iteration
     - 342, 30, 14, ... 1 (to the 64th)
     - 401, 9, 4, 1, ... 0 (15th)
   * - wire_compare: nets changed outside the list
     - 0 of 56,573
     - 0 of 67,401
   * - layers that differ
     - M2 to M5, V1 to V4
     - M2 to M5, V1 to V4
   * - setup, hold (flow's own timing, extracted)
     - +14.2 ps, +9.5 ps
     - +15.4 ps, +7.6 ps

The six-lane route ended with one M2 short, between the output of spare_n22_nand2x1 and ``u_weights/_00968_``, whose
M2 wire runs along y = 4.635 um right across the NAND2: the router's access to the pin lay on that track, and the
kept wire could not move. The twelve-lane route ended with 0 markers, but ``signoff run`` (``make signoff
LANES=12``) then failed routing and LVS on one short of the same kind, ``eco_id_answer_n`` from spare_n12_nand2x1's
output on ``u_weights/net5867``'s M2 wire: the router does not report a short against the FIXED wiring it was
handed. Two answers followed:

- flow/change_shorts.py reads the changed block again and tests every segment and via of each changed net against
  every other net's on the same layer, and fails on any overlap, naming the spare pin next to it. On the two blocks
  above it found the twelve-lane short that sign-off found, the six-lane short that the router reported, and one
  more at six lanes that the router had not reported (``eco_id_zero_0`` from spare_n13_nor2x1 on ``_0133_``); on the
  two trial blocks it passed. ``make change`` runs it (shorts.rpt) before sign-off.
- flow/spare_avoid.txt names each such gate, with the run that showed it, and flow/spare_map.py leaves it unused
  (``--avoid``).

The same twelve-lane sign-off also failed ``electrical``: 17 pins over the slow corner's 0.32 ns slew limit, at 0.37
ns, all on the one net ``eco_id_identify``, which a spare OAI22 drove to three inverters, the response logic and every
OR and multiplexer input of the read data. flow/spare_map.py now drives it to four inputs only: each of the three
inverted copies by position along the registers gets an inverter back to ``identify`` near its group. Every other
check of that sign-off passed, among them ``equiv``, ``frozen`` (7 of 7), ``gatesim``, ``drc``, ``slack`` and
``corners``.
