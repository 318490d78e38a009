Runs
====

Each row is one run of the flow under make on the RTL committed at the time. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty, hold figures at the fast corner, both from the stage's own
timing report with estimated parasitics. WNS and TNS cover every path group. Area is the cell and macro area that
OpenROAD reports at the end of the stage. A dash marks a figure that the stage does not produce.

==========================  =====  =========  ========  ========  =========  ========  =====  ==========
Run                         LANES  Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
==========================  =====  =========  ========  ========  =========  ========  =====  ==========
first placement             12     place      -242.9    -30.3     0.0        --        --     11,890
first clock tree            12     cts        -184.1    -16.4     10.0       --        --     --
clock tree, delay cells     12     cts        -156.2    -3.3      9.2        --        --     12,623
placement at six lanes      6      place      -253.2    -24.4     -0.6       --        --     10,456
clock tree at six lanes     6      cts        -102.8    -1.0      8.2        --        --     11,153
placement, stitched chains  6      place      -241.9    -11.8     -0.6       --        --     10,570
SRAM clock matched          6      cts        -112.7    -0.4      5.3        --        --     11,305
first route                 6      route      -118.1    -1.0      0.2        0         0      --
scan enable buffered        6      route      -132.2    -0.3      3.3        0         0      11,250
scan enable buffered        6      finish     -39.2     -0.04     -1.5       0         0      11,250
gates upsized, shift hold   6      cts        -69.5     -0.13     12.9       --        --     11,314
gates upsized, shift hold   6      route      -88.2     -0.31     12.8       0         0      11,336
gates upsized, shift hold   6      finish     -17.6     -0.03     4.6        0         0      11,336
gates split, LVT clocks     6      cts        -81.8     -0.75     12.3       --        --     --
gates split, SLVT clocks    6      cts        -40.7     -0.11     13.1       --        --     11,458
gates split, SLVT clocks    6      route      -63.4     -0.37     13.6       0         0      11,541
gates split, SLVT clocks    6      eco        -25.4     -0.05     3.0        0         --     11,541
constant flops kept         6      place      -307.4    -10.3     -0.5       --        --     --
constant flops kept         6      cts        -29.5     -0.10     13.9       --        --     --
constant flops kept         6      route      -47.6     -0.29     11.5       0         0      --
constant flops kept         6      finish     -20.8     -0.06     9.1        0         0      11,530
residual in one sum         6      place      -223.0    -5.35     -3.7       --        --     10,617
residual in one sum         6      cts        -27.8     -0.06     13.0       --        --     11,456
residual in one sum         6      route      -15.1     -0.10     13.9       0         0      11,546
residual in one sum         6      finish     14.3      0.0       7.3        0         0      11,546
chains on the tree, first   6      cts        -4.2      -0.01     13.6       --        --     11,165
chains on the tree, first   6      route      -12.4     -0.07     12.2       0         0      11,250
chains on the tree, first   6      finish     12.0      0.0       9.3        0         0      11,250
chains on the tree          6      cts        -4.2      -0.01     13.6       --        --     11,165
chains on the tree          6      route      -12.4     -0.07     12.2       0         0      11,250
chains on the tree          6      finish     13.0      0.0       9.5        0         0      11,250
release run                 6      cts        -4.2      -0.01     13.6       --        --     11,165
release run                 6      route      -12.4     -0.07     12.2       0         0      11,250
release run                 6      finish     13.0      0.0       9.5        0         0      11,250
leaf entered at nearer end  6      cts        -11.9     -0.03     13.5       --        --     --
leaf entered at nearer end  6      route      -12.9     -0.07     13.7       0         --     --
leaf by nearest flop        6      cts        -18.6     -0.04     13.5       --        --     --
leaf by nearest flop        6      route      -15.0     -0.10     13.4       0         0      11,262
leaf by nearest flop        6      finish     9.2       0.0       7.0        0         0      11,262
derivative, first pass      12     place      -198.6    -7.54     -4.1       --        --     12,036
derivative, first pass      12     cts        -18.1     -0.05     14.2       --        --     12,623
derivative, first pass      12     route      -30.6     -0.23     12.9       0         0      12,724
derivative, first pass      12     eco        -0.5      -0.0005   7.7        0         --     12,724
derivative, clock delays    12     cts        -5.0      -0.02     14.2       --        --     12,623
derivative, clock delays    12     route      -26.4     -0.13     12.9       0         0      12,723
derivative, clock delays    12     eco        15.4      0.0       7.4        0         --     12,723
spare cells                 6      place      -223.0    -5.35     -3.7       --        --     10,684
spare cells                 6      cts        -4.2      -0.01     13.6       --        --     11,232
spare cells                 6      route      -12.4     -0.08     13.8       0         0      11,318
spare cells                 6      eco        14.2      0.0       9.5        0         --     11,318
spare cells                 12     place      -198.6    -7.53     -4.1       --        --     12,116
spare cells                 12     cts        -5.0      -0.02     14.2       --        --     12,704
spare cells                 12     route      -26.5     -0.13     13.3       0         0      12,803
spare cells                 12     eco        15.4      0.0       7.6        0         --     12,803
1.2 candidate, base         6      cts        -4.2      -0.01     13.6       --        --     11,232
1.2 candidate, base         6      route      -12.4     -0.08     13.8       0         0      11,318
1.2 candidate, base         6      eco        14.2      0.0       9.5        0         --     11,318
1.2 candidate, change       6      change     14.2      0.0       9.5        --        0      11,318
1.2 candidate, base         12     cts        -5.0      -0.02     14.2       --        --     12,704
1.2 candidate, base         12     route      -26.5     -0.13     13.3       0         0      12,803
1.2 candidate, base         12     eco        15.4      0.0       7.6        0         --     12,803
1.2 candidate, change       12     change     15.4      0.0       7.6        --        0      12,803
mended RTL                  6      place      -262.1    -7.49     -2.4       --        --     10,691
mended RTL, no delays       6      cts        -39.4     -0.13     13.6       --        --     --
mended RTL                  6      cts        -22.5     -0.05     13.6       --        --     11,248
mended RTL                  6      route      -30.3     -0.17     11.0       0         0      11,332
mended RTL, cell swaps      6      eco        -3.1      -0.003    6.5        0         --     11,332
mended RTL                  6      eco        3.5       0.0       6.5        0         --     11,332
mended RTL                  12     place      -209.1    -10.4     -3.9       --        --     12,134
mended RTL, five delays     12     cts        -19.0     -0.07     13.9       --        --     --
mended RTL                  12     cts        -17.0     -0.05     13.9       --        --     12,726
mended RTL                  12     route      -19.5     -0.15     13.1       0         0      12,823
mended RTL                  12     eco        9.1       0.0       7.9        0         --     12,823
==========================  =====  =========  ========  ========  =========  ========  =====  ==========

Rows from "gates split" on come from runs with the clock gates split beside their registers and, from "gates split,
SLVT clocks", SLVT clock cells. "constant flops kept" is the synthesis of commit be2dde0 on RTL 9459acf, and
"residual in one sum" is RTL 6ea5d41, built from a clean checkout by ``make signoff``. "chains on the tree" orders
the scan chains again on the built clock tree (scan-reorder.rst); its first run moved a functional buffer and
failed equivalence. "release run" is ``make signoff`` from a fresh clone of commit 3618d5c, which signed off
release 1.0 (signoff-runs.rst, section Release run). The two "leaf" runs order the flops within each leaf
differently and were not kept (scan-reorder.rst); the nearer-end run was stopped after global route. "derivative,
first pass" is ``LANES`` = 12 on commit f560b9e's flow (placement-lanes12.rst, signoff-lanes12.rst), and
"derivative, clock delays" the same with the delay cells of commit 7d9b1b3 at five weight generator registers, built
from the tree stage on in the working build (closure-lanes12.rst); its placement is the first pass's. The eco rows
give the flow's own extraction of the routed block, before and after the repair stage. "spare cells" are the bases
of release 1.2, both configurations with the spare cells of commit c3e30f0, built from global placement on in the
working build (spares.rst); the six-lane repair stage changed nothing (14.2 ps before and after). The route row of a run gives
the figures after repair on global route. The "1.2 candidate" rows are ``make signoff`` and ``make signoff LANES=12``
from fresh clones of commit 346a9a7 (signoff-runs.rst, section Release 1.2 runs): each base built again from its
design description, and the change on it (id-change.rst, section Runs from fresh clones), whose row gives the
change's own extraction after its route, with the router's markers at the end; its area is the base's, since no cell
was added, moved or resized.

The "mended RTL" rows are the layouts of commit 87811dd's RTL, built from synthesis in the working build with the
flow of commits a0ade20 to f3c9b83 (handshake-mend.rst): the six-lane tree stage once without and then with the
delay cells of closure.rst, section Capture clocks of the residual, and the repair stage's register swaps of commit
a66614d. "cell swaps" is the six-lane repair stage before that commit, which swapped five combinational cells and
left -3.1 ps; "five delays" is the derivative's tree stage with only its earlier five delay cells, whose run was
stopped at the start of routing, and the row below it has ``y_result[40]`` delayed as well. The release 1.2 runs, ``make signoff`` and ``make signoff LANES=12``
from fresh clones of commit f3c9b83, gave the same finished DEFs byte for byte (signoff-runs.rst, section Layouts
of the mended RTL), so their stage figures are these rows.

Setup and hold on paths that start or end at an SRAM rest on the macro's one typical view (0.7 V, 25 C, read at every
corner with twice the derate) and are estimates. The hold figure of the first finish row (scan enable buffered, -1.5
ps) is such a path, at the write data of two SRAMs.

The first clock tree run stopped after hold repair, before its report, so its figures are those of the repair log.
Its area was not reported. The first routed run stopped in its antenna check after a clean detailed route, so its
figures are those after repair on global route. The finish row uses the flow's own extraction.

runs/signoff.csv holds the main figures of the run with the chains ordered on the tree, written from the working
build at commit 1d4e0b5 by ``signoff run signoff/resampler.toml --record``. The clean-checkout run at commit 130ff13
and the release run at commit 3618d5c gave the same figures. Every later sign-off run holds its figures to them within 2%. The derivative's rows
(``resampler_lanes12``) were written from the working build of the "derivative, clock delays" run (flow of commit 7d9b1b3, rows
committed in 9f2a1ae) by ``signoff run signoff/resampler_lanes12.toml --record``, which gave SIGNOFF PASS. The release 1.1 run,
``make signoff LANES=12``, ``make views LANES=12`` and ``signoff run --release`` from a fresh clone of commit
9f2a1ae beside ``make signoff`` from another, passed all three with the same figures (signoff-runs.rst, section
Release 1.1 runs); its stage figures equal the "derivative, clock delays" rows above. The power figure rests on the
SRAMs' assumed power and is an estimate, and the setup and hold figures are on paths that touch no SRAM, so they are
measured by the run.

Records
-------

- synth-lanes.rst: synthesis at both lane counts and the choice of six lanes.
- placement.rst: the first placement at six lanes, with its picture.
- clock-tree.rst: hold repair, the scan enable during repair, and how the SRAM clock pins join the tree.
- route.rst: the first routed runs, the unbuffered scan enable, congestion and timing through extraction.
- weight-generator-pipeline.rst: two stages added to the weight generator, which then places without a setup miss.
- closure.rst: the routed block from the split tree to a clean setup, the repair stage on the routed block, and
  the RTL change to the centre tap's residual.
- signoff-runs.rst: what each whole sign-off run failed and what changed in answer, and the clean-checkout runs.
- scan-reorder.rst: the scan chains ordered again on the built clock tree, which took the hold buffers from
  4,064 to 1,195 at the clock tree stage, and the first run's functional error and its check.
- views.rst: the hand-off views of the clean run and their check.
- mutants.rst: coverage and the mutant draws, with the tests that now catch the survivors and why the rest change
  no specified output.
- timing-paths.rst: the long paths that remained after global routing on the frozen RTL, with their causes and the
  fixes planned then.
- clock-gate-split.rst: the cause of the main clock's insertion and skew misses, clock gates split beside their
  registers, which brought the tree to 363.8 ps and 47.6 ps at the clock tree stage, and SLVT clock cells in the
  flow (320.1 ps and 53.3 ps).
- signoff-first.rst: the first whole sign-off run on the routed layout, 24 checks passed and four failed.
- synth-lanes12.rst: the derivative's synthesis at ``LANES`` = 12 by module, beside the release and the trial, and
  its outline.
- placement-lanes12.rst: the derivative's placement, congestion map and clock tree, judged before routing.
- closure-lanes12.rst: where the derivative lost its setup time against the release, the clock delay cells that
  closed it, and the run that signed it off.
- handshake-mend.rst: the two RTL defects (stale snapshot copies after a reset, the first tile's late request),
  their mend and tests, the two forms that failed, and the layouts built again from the mended RTL and their
  SIGNOFF PASS runs (not signed off: four-state.rst).
- four-state.rst: the four-state requirement that the snapshot handshake misses, the designs tried to meet it and
  the formal counterexample that dropped each, and the formal proof of the handshake's own copies.
- eco-route.rst: why a change routed on the routed block met markers in wiring it had not touched, and the
  procedure that routes only the change.
- signoff-lanes12.rst: the derivative's first full pass, its whole sign-off runs, own checks, power and drop.
- worst-paths-lanes12.rst: ``make paths LANES=12`` on the derivative's signed-off block.
- spares.rst: the spare cells of both bases, their population, the bases against releases 1.0 and 1.1, and the
  spare flops' exemption from the own checks.
- worst-paths.rst: the worst setup and hold endpoints of the finished block in both modes, with their units,
  written by ``make paths``, and their agreement with the sign-off reports.
- spare-trial.rst: the trial reconnection of four spare gates on each base, which named the layers the change holds.
- id-change.rst: the identification register's change on both bases, from the first routes that reworked untouched
  nets to FIXED wiring, the short check and the avoided gates, and the change's runs and sign-off from fresh clones.
