Closing setup on the derivative
===============================

The derivative's first full pass (signoff-lanes12.rst) missed setup by 0.51 ps at
``u_weights/weight_x[41]_reg/D``, the top bit of the centre tap's residual, from the normalisation
multiply's carry register ``scaled_carry[0][9]``, with every cell of the path SLVT. The release, on the same
weight generator RTL, keeps +13.0 ps there. This record finds what the derivative loses against the release and
gives the fix that went into the next run.

Where the time goes
-------------------

``make path-budget`` (scripts/path_budget.tcl) splits one path into the launch and capture clocks, the
clock-to-output delay, the cells, the wires and the placed distance. Both configurations were built again from
commit 33b37b5's flow, which is the first pass's, and the same path was read on each database after the tree's
repair (placement estimates, SS). Cell delay below counts the combinational cells after the launching register.

=================================  ===============  ===============
``scaled_carry[0][9]`` to          Release          Derivative
``weight_x[41]_reg/D``
=================================  ===============  ===============
slack (ps)                         +21.5            -11.1
launch clock (ps)                  303.3            298.4
capture clock (ps)                 249.3            262.0
skew against the path (ps)         54.0             36.4
reconvergence credit (ps)          22.5             23.6
library setup time (ps)            18.7             23.9
combinational cells                24               28
cell delay (ps)                    767.2            812.2
wire delay (ps)                    6.5              6.3
placed distance (um)               70.7             70.1
=================================  ===============  ===============

The worst path of the derivative's tree stage, from ``scaled_sum[1][10]`` to the same register, read -18.1 ps
(27 cells, 803.7 ps of cell delay, 47.6 ps of skew) against +11.5 ps in the release (25 cells, 772.1 ps, 54.8 ps).
The derivative loses its 30 to 33 ps in the cells: 4 more levels and 45 ps more cell delay, and 5 ps more setup
time at the register from the slower edge at its input. Wire is the same and short, and the clock works less
against the derivative than against the release, by 7 to 18 ps.

The extra levels come from synthesis. ``make synth-paths`` (scripts/synth_paths.tcl: OpenSTA on the synthesised
netlist at SS, ideal clocks and no wires) reads the worst path into ``weight_x[41]_reg/D``::

    release     from u_weights/scaled_sum[0][11]_reg/QN, 25 cells, arrival 982.9 ps, slack -75.9 ps
    derivative  from u_weights/scaled_carry[0][10]_reg/QN, 28 cells, arrival 1051.9 ps, slack -153.0 ps

ABC maps the same weight generator module differently in the two syntheses (30,889 cells against 30,981), and
the derivative's mapping of the residual's top bit is 69 ps slower before placement. Placement and the repair
stages win back part of it, but not the whole. The RTL is frozen and every cell on the path is SLVT by the end,
so neither the logic nor the cells can give the time back.

The capture register is early for its own data
----------------------------------------------

The residual goes to two registers: ``weight_x`` takes it for a horizontal pass and ``y_result`` for a vertical
one. Their clocks come through different copies of their clock gates, and after the tree the horizontal
registers' clock arrives about 12 ps before the vertical ones' (placement estimates, SS)::

    u_weights/weight_x[41]_reg   clock 302.0 ps, setup at D -18.1 ps, launched paths 625.6 ps, hold 39.5 ps (FF)
    u_weights/y_result[41]_reg   clock 315.6 ps, setup at D  -4.8 ps, launched paths 795.3 ps, hold 16.0 ps (FF)
    u_weights/weight_x[40]_reg   clock 303.4 ps, setup at D  -4.6 ps, launched paths 633.6 ps, hold 40.0 ps (FF)
    u_weights/weight_x[39]_reg   clock 303.5 ps, setup at D  -3.0 ps, launched paths 602.6 ps, hold 40.3 ps (FF)
    u_weights/weight_x[38]_reg   clock 303.4 ps, setup at D  -3.4 ps, launched paths 631.9 ps, hold 40.3 ps (FF)

The paths these registers launch, into the MAC array's Booth encoders and into ``weight_y``, have 580 ps and
more to spare, so the capture clock can come later without cost elsewhere.

The fix
-------

Each register named in ``CLOCK_DELAY_REGISTERS`` (flow/config_lanes12.mk) gets a ``BUFx2`` LVT delay cell at
its clock pin in the tree stage's repair (flow/cts_repair.tcl), after the tree is built and before setup and
hold repair, so that the repairs see it and the router routes it with the rest of the tree. The stage fails if a
name matches no register or if the delayed register's launched paths lose their setup. The derivative delays the
residual's top four horizontal bits and its top vertical bit. Trials with a cell at ``weight_x[41]`` and
``y_result[41]`` only, on the first pass's database after the tree stage's repair:

=================================  ====================  =================  ===========
Delay cell                         weight_x[41] clock    setup at D (ps)    WNS (ps)
                                   (ps)
=================================  ====================  =================  ===========
none                               302.0                 -18.1              -18.1
BUFx2 SLVT                         319.8                 -4.8               -5.0
BUFx2 LVT                          323.3                 -1.6               -5.0
HB1xp67 LVT                        325.5                 +1.0               -5.0
=================================  ====================  =================  ===========

WNS is then held by ``sum[15]``, which the delays do not touch. The LVT buffer was taken: it gives 21 ps, and a hold cell in the clock path was not wanted. With the horizontal four
alone, ``y_result[41]`` became the worst endpoint after repair (-5.8 ps), so it was added. The tree stage then
ended at -5.0 ps (``sum[15]``, which the delays do not touch) against -18.1 ps, with the release at -4.2 ps, and
the clock report read 336.5 ps of insertion and 70.5 ps of skew (limits 350 and 80) against 321.7 and 55.7 ps.
The release sets no register, and its tree stage wrote the same database as before, byte for byte.

Other candidates, and why they were not used
--------------------------------------------

- A setup margin for the derivative's repair stages. The tree stage's repair stopped at -18.1 ps with no margin,
  on a path it could not shorten, and the global-route estimates were pessimistic against extraction on the
  first pass (-30.6 against -0.5 ps after the swaps), so a margin would have spent area on other paths without
  moving this one.
- Placement of the normalisation multiply. The path's wires cost 6 ps over 70 um in both configurations.
- The leaf of the launch register. An earlier launch clock is not available without moving the rest of that
  leaf; the delay at the capture register gives the same time with nothing else moved.
- A synthesis setting for the derivative alone (a tighter delay target for ABC). It would change every unit's
  mapping, and so the outline's basis, to recover one path.

Result
------

The run with the delays (commit 7d9b1b3, working build, stages from the tree on) routed with no overflow
(16.95% of the global router's resources) and no marker, in 62.5 minutes of detailed routing at eight threads
(23.3 GB at the peak). The worst endpoints moved as the repairs went, and the residual's top bit came back as the
worst one only at the end:

====================  ===========  =======================================================
Stage                 WNS (ps)     Worst endpoint
====================  ===========  =======================================================
tree, after repair    -5.0         ``u_weights/sum[15]_reg/D``
global route, repair  -26.4        ``u_weights/sum[14]_reg/D``
extracted, before     +1.1         (flow's own extraction of the routed block)
extracted, after      +15.4        after the repair stage swapped 20 cells to SLVT
sign-off, SS          +15.4        ``u_weights/weight_x[41]_reg/D`` from ``scaled_carry[0][9]``
====================  ===========  =======================================================

At global route the worst path into ``sum[14]`` ran through a hold buffer (``HB4xp67``, 95.6 ps) that the tree
stage's hold repair had put on a shared branch, and mostly through LVT cells; the repair stage's threshold swaps
on the extracted block cleared it. ``make signoff LANES=12`` then gave SIGNOFF FAIL with only the pending row of
the old miss failing ("nothing fails under the pending row"), and every own check passed. With signoff/pending
emptied, ``signoff run signoff/resampler_lanes12.toml --record`` on the same build gave SIGNOFF PASS (28 checks)
and wrote the derivative's 15 figures to runs/signoff.csv: setup +15.4 ps and hold +7.4 ps, 67,527 placed cells,
306,496 um of wire, 75.1 mW at TT (an estimate), ``clk`` 309.1 ps of insertion and 66.4 ps of skew in the flow's
clock report (limits 350 and 80).
