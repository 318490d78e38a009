Identification register on the bases
=====================================

The identification register (doc/plan.rst, section *Identification register on spare cells*) is added to each
finished base by ``make change`` (flow/change.mk): the new RTL is synthesised and its registers compared with the
base netlist's, flow/spare_map.py maps the changed cones onto spare gates as moved connections, flow/reconnect.tcl
moves them and routes exactly the nets whose pins moved (flow/eco_route.tcl), and the block is extracted and
streamed out with its fill unchanged. This record follows the change's route from its first runs to the runs that
were signed off. Every run before section *Runs from fresh clones* was made in the working build, on the bases of commit 37c2840 rebuilt from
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

Runs from fresh clones
----------------------

The working build of the runs above was lost with its machine before the changed blocks' own sign-off had run to
the end at six lanes, so the change's sign-off figures below come from two fresh clones of commit 346a9a7 (the flow
of ff1885d: FIXED wiring, the short check, the avoid file and the four-input ``identify`` net), each with an empty
build folder and an empty HOME, ``make signoff`` in one and ``make signoff LANES=12`` in the other, side by side at
eight threads a run (the environment held only PATH, the kit and flow variables, TMPDIR and HOME). Each rebuilt
its base from design_base.json or design_lanes12_base.json and then ran the change.

The bases came out as before: the synthesised netlists are release 1.0's and 1.1's (sha256 ece71992...b4ade1a393
at six lanes), the flow's own timing of each finished base reads +14.2 / +9.5 ps and +15.4 / +7.6 ps as the base
runs did, and the stage figures equal the "spare cells" rows of runs/README.rst. The six-lane base was also built
up to the tree stage from a fresh clone of the base commit 37c2840 in the same session: its synthesised netlist,
placed database and tree database are the release clone's byte for byte, and so are the route stage's scripts and
constraints, so the route stage of both starts from the same inputs. The base runs' own finished DEFs were lost with
the working build and could not be compared byte for byte; the finished DEFs of these clones have sha256
e0afc224...bebddcb (six lanes) and 936228b3...cef4c0f (twelve lanes).

The mapping is the one of commit 50581bb in both, written again byte for byte as the spare-cell tables of
doc/integration.rst (scripts/spare_map_table.py on the clones' spare reports and connection lists gave those tables
unchanged):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 6
     - LANES = 12
   * - spare gates used, clusters (all field clusters over the AHB slave)
     - 78 in 21
     - 77 in 24
   * - gates avoided (flow/spare_avoid.txt)
     - spare_n22_nand2x1, spare_n13_nor2x1
     - spare_n12_nand2x1
   * - kinds used
     - AO22 21, NAND2 11, XOR2 11, OAI22 10, NOR2 9, INV 9, AOI22 7
     - AO22 22, NAND2 12, NOR2 12, XOR2 11, INV 9, OAI22 6, AOI22 5
   * - functions mapped
     - 23 inverters, 17 NAND2, 14 NOR2, 12 AND2, 4 OR2, 5 multiplexers, 3 inverting multiplexers
     - 22 inverters, 16 NAND2, 13 NOR2, 13 AND2, 5 OR2, 4 multiplexers, 4 inverting multiplexers
   * - farthest gate from the cone's sinks
     - 24.6 um
     - 24.8 um
   * - connections moved, nets listed
     - 289, 168
     - 279, 171
   * - router markers by iteration
     - 341, 37, 13, 0
     - 405, 10, 5, 0
   * - wire_compare
     - pass: 56,648 of 56,738 nets keep their wiring; 90 changed, all listed; 78 added
     - pass: 67,475 of 67,569 nets keep their wiring; 94 changed, all listed; 77 added
   * - layers that differ (segments and vias)
     - M2 1,569, M3 1,566, M4 496, M5 29; V1 720, V2 1,749, V3 862, V4 58
     - M2 1,728, M3 1,600, M4 428, M5 30; V1 779, V2 1,915, V3 721, V4 59
   * - change_shorts
     - pass, 0 shorts among 11,875 shapes of 168 nets
     - pass, 0 shorts among 11,995 shapes of 171 nets
   * - flow's timing after extraction, setup and hold
     - +14.2 ps, +9.5 ps (base +14.2, +9.5)
     - +15.4 ps, +7.6 ps (base +15.4, +7.6)
   * - ``clk`` insertion and skew (flow/clock_report.tcl)
     - 315.7 ps, 74.1 ps (base 315.0, 74.1)
     - 310.6 ps, 66.6 ps (base 308.6, 66.6)
   * - ``hclk`` insertion and skew
     - 99.2 ps, 5.2 ps (base 93.6, 5.0)
     - 103.3 ps, 6.2 ps (base 98.2, 6.1)

.. image:: change.png
   :width: 700

.. image:: change_lanes12.png
   :width: 700

The pictures are the window of each changed block that the changed nets span (six lanes above: (8.0, 0.0) to
(91.5, 30.1) um; twelve lanes below: (8.0, 0.0) to (104.6, 25.1) um), written by ``make change-picture`` and
``make change-picture LANES=12`` (flow/change_picture.py) from the clones' changed databases: cells grey, spare
cells light magenta and the spares the change used magenta, and the changed nets' wiring by layer (M1 black, M2
blue, M3 green, M4 orange, M5 red). The wiring fans out from the used field clusters to the slave's registers and
down to the south edge. Its length by layer, drawn as flow/change_shorts.py reads it (a scratch run over the same
databases, not committed; the longer side of each rectangle, via enclosures included): M1 14, M2 526, M3 915, M4
1,671 and M5 41 um at six lanes (3,167 um), and M1 15, M2 708, M3 1,045, M4 1,689 and M5 72 um at twelve (3,529
um). scripts/wire_compare.py, which counts each net's segments by layer, finds no M1 segment that differs from the
base; the M1 figures were not split into V1 enclosures and segments.

The cone of the trial synthesis was 75 gates (doc/plan.rst); the mappings use 78 and 77 because each of the three
inverted copies of ``identify`` gets an inverter back to ``identify`` near its group, so that the decoding gate
drives four inputs. ``hclk`` insertion rose by about 6 ps at both lane counts, within its 350 ps limit and with its skew near
5 ps. No clock pin moved, so the rise comes from the clock nets' extracted load; the new nets run beside the fabric
clock's tree near the slave, but the rise was not traced net by net.

The base figures in brackets are the bases' sign-off runs (runs/spares.rst); the clone's own finished bases read the
same in the flow's timing. Both changed blocks then passed ``signoff`` and every own check (runs/signoff-runs.rst,
section Release 1.2 runs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``signoff`` on the changed block
     - LANES = 6
     - LANES = 12
   * - verdict
     - SIGNOFF PASS, 29 checks (``lock`` not applicable in that folder; passed on its own and in the ``--release`` run)
     - SIGNOFF PASS, 30 checks
   * - ``frozen``
     - 7 of 7; cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted 168
     - 7 of 7; 0, 0, 0, 0; nets rerouted 171
   * - ``equiv`` (changed block against the new RTL's synthesis)
     - 6 of 6: 7,372 registers, 69 outputs, 344 macro inputs proved
     - 6 of 6: 8,111 registers, 69 outputs, 344 macro inputs proved
   * - ``rtl`` (against the new RTL)
     - 7 of 7; 83 of 22,887 points on 20,000 random cycles
     - 7 of 7; 80 of 25,137 points on 20,000 random cycles
   * - ``gatesim`` (the bench on the new synthesis and the changed block)
     - 22 of 22
     - 22 of 22
   * - setup at SS, hold at FF
     - +14.24 ps, +6.86 ps (base +14.24, +6.48)
     - +15.41 ps, +7.62 ps (base +15.41, +7.62)
   * - routing, LVS, DRC, electrical
     - 5 of 5, 7 of 7, 3 of 3, 13 of 13
     - 5 of 5, 7 of 7, 3 of 3, 13 of 13

The changed paths are those of the AHB slave, in the ``hclk`` domain at 2.5 ns. The worst setup endpoints of both
changed blocks are the weight generator's, as in the bases, and the worst hold endpoints lie outside the slave
(``res_ready`` to the result FIFO's ``head[3]`` at six lanes; a weight generator register to a result FIFO scan input
at twelve), so no changed path is the worst of either block. The six-lane hold figure rose by 0.38 ps against the base;
that was not traced. The slack of the changed paths themselves was not listed in these runs.
