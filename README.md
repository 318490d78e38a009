# Lanczos-3 texture resampler

This repository holds `resampler`, one of the eight Lanczos-3 resamplers in the texture unit of a client GPU, as
a hard macro in ASAP7. It keeps a 64 x 64 tile of 10-bit texels in eight 256 x 32 SRAMs, and for each request
filters the 6 x 6 footprint around a point with separable Lanczos-3 weights and returns one 10-bit sample with
the request's tag. The main clock runs at 943 ps (1.06 GHz), and an AHB-Lite slave on a 2.5 ns fabric clock
holds the enable, the status and two counters. The block has about 50,000 placed cells at `LANES` = 6.

![Routed block at LANES = 6: weight generator orange, MAC array blue, register file green, SRAMs dark](runs/routed.png)

The current layouts mend two defects of the RTL that releases 1.0 and 1.1 and the unreleased candidate of commit 346a9a7 carry
(runs/handshake-mend.rst): a counter read after a fabric reset, or around a main reset, could return the copy made
for an earlier read, and the request waiting at the end of the first tile after a main reset was taken one cycle
late. Both configurations were laid out again from the mended RTL (commit 87811dd), at every layer, with the spare
cells and the identification register `ID`. In the working build, `make signoff` and `make signoff LANES=12`
gave SIGNOFF PASS (29 checks each) and passed the own checks then in the tree, whose four-state run started the
six handshake flops known (the six-lane one after a fix of its name matching, below), and `make views` passed.

Release 1.2 is not signed off: the four-state simulation from an unknown start (own-xcheck-unknown) fails at both
lane counts (Targets; the cause under Open or not checked).

These layouts are **release 1.2**, commit f3c9b83 (RTL 87811dd). Its release runs were made from two fresh clones
of that commit with an empty build folder and an empty HOME, side by side at eight threads each
(runs/signoff-runs.rst, section Layouts of the mended RTL): in each, `make signoff` (`make signoff LANES=12`) gave
SIGNOFF PASS with 29 checks and passed the own checks of that commit, whose four-state run starts the six
handshake flops known, with a finished DEF equal byte for byte to the working build's; `make views` (`make views LANES=12`) passed 105 of 105 view checks; and `signoff run ... --release` on
that build gave SIGNOFF PASS (at twelve lanes on its second run: the first stopped in the mutants check on
"Text file busy" from one of its own bench scripts, with no mutant judged). signoff/pending holds one row, under the project's key `xcheck-unknown`: its own four-state check from an unknown start, which fails (Targets), and tb/pending does not exist. `.ci/run` passed in a fresh
clone of commit a288929 with an empty HOME (23 minutes, with `make formal` in it).

Releases 1.0 (commit 3618d5c) and 1.1 (commit 9f2a1ae) stay signed off as they were, with both defects; the sections
below give their figures and how to build them.

The RTL was frozen at commit 9459acf. One change has been made since, in commit 6ea5d41, for a setup miss of the
routed block: the weight generator adds the parts of the centre tap's residual in one sum (runs/closure.rst).
From there an RTL change needs a reason from a report, a review or a failing test, given in its commit message;
commit 87811dd mends the two defects above, each shown by a test that fails on the RTL before it. A formal proof
(tests/formal, `make formal`) shows on that RTL that a read returns only the copy made for its own request, at any
ratio of the clocks and any timing of either reset, from a start with every flop at zero.

## Targets

Release 1.2, from `make signoff` and `make signoff LANES=12` in the working build with the flow of commit
f3c9b83 (RTL 87811dd), except where the last column names another; the release runs from fresh clones gave the same
finished DEFs and the same `signoff` figures. Setup is at SS (0.63 V, 100 C) with 5% OCV and
28 ps of uncertainty, hold at FF, both in the `func` and the `shift` mode. A figure marked *estimate* rests on the
SRAM's one typical view (0.7 V, 25 C, read at every corner with twice the derate) or on the 2 mW assumed for each
SRAM; every other figure is measured on the routed layout with its extracted parasitics.

`resampler` (`LANES` = 6):

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, routed | 943 ps, slack >= 0 | +3.5 ps, `u_weights/scaled_carry[1][4]_reg` to `y_result[41]_reg`, after the repair stage swapped five registers of the residual's top bit to SLVT (runs/closure.rst) | met | `signoff` slack |
| Hold at FF and in shift, routed | slack >= 0 | +6.5 ps, `u_front_end.window[8][36]_reg` to `window[9][36]_reg` | met | `signoff` slack |
| Throughput | one sample every 36/`LANES` cycles, goal at most 6.0 | 6.0 | met | bench test=workload |
| Latency | at most 32 cycles | 31 cycles | met | bench test=workload |
| Size | about 50,000 placed cells | 50,195 synthesised, 57,349 placed; 57,216 finished (taps and fillers aside), of them 506 spare cells | met | `signoff` size, scripts/check_vt.py |
| Outline | 3:2 at 52% starting utilisation, die at most 21,170.2 um2 | die 178.2 x 118.8 um (21,170.16 um2), core 173.88 x 114.48 um | met | `signoff` goals |
| Pins, macros, keep-outs, layers, chains | as the plan gives | 61 of 61 | met | scripts/check_floorplan.py |
| Clock insertion and skew, `clk` | 350 ps, 80 ps | 310.1 ps, 63.8 ps | met | flow/clock_report.tcl |
| Clock insertion and skew, `hclk` | 350 ps, 80 ps | 95.6 ps, 3.9 ps | met | same |
| SLVT share | at most 35% of cells | 4.6% (2,636 of 57,216) | met | scripts/check_vt.py |
| Scan | at most eight balanced chains | 8 chains of 921 to 922 flops, one lockup latch; the 92 spare flops on no chain; shift simulation passes | met | tests/scan |
| Four-state simulation after reset | no control output unknown after reset, every flop unknown at the start (Icarus) | `hreadyout` unknown from the first counter read (99.5 ns) and `hresp` from 102 ns to the end of the run, 9,160 errors; with the six flops of the snapshot handshake started at random known values once both resets are low, no control output unknown | **not met** | own-xcheck-unknown on the synthesised netlist at commit 5375da5; own-xcheck |
| A read returns the copy made for its own request | after either reset, at any ratio of the clocks | proof (abc pdr, 57 s) from a start with every flop at zero, both clocks and resets free; two known defects put back each fail it | met | `make formal` at commit 756f96b |
| Routing | no overflow, no router markers | 0 overflow (15.8% of resources); 13,976 markers after the first pass, 0 at the end | met | route stage, `signoff` routing |
| DRC, LVS, equivalence, rtl, crossings, gatesim | clean | DRC 3 of 3 (44 of 216 windows), LVS 7 of 7, equiv 6 of 6, rtl 7 of 7 (83 of 7,605 registers' next states on 64 random runs of 20,000 cycles rather than a proof), crossings 7 of 7, gatesim 24 of 24 | met | `signoff` |
| Slew, capacitance and port buffers | Liberty limits | 13 of 13; worst slew 0.288 ns of 0.32 | met | `signoff` electrical |
| Power at the workload | recorded | 60.7 mW at TT, 39.9 mW of it the SRAMs (*estimate*) | recorded | `signoff` power |
| Static IR drop | at most 3% per rail | 5.49 mV (0.78%) on the worse rail (*estimate*) | met | `signoff` ir |
| Testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 16 runs pass; 100% of lines and branches; 29 of 30 and 20 of 20 | met | `signoff` bench, coverage, mutants |
| Sign-off record | within 2% of runs/signoff.csv | 17 of 17 | met | `signoff` record |
| Hand-off views | abstract, models, netlists, SPEF, GDS, SDC | 105 of 105 view checks | met | `make views` |

`resampler_lanes12` (`LANES` = 12):

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, routed | 943 ps, slack >= 0 | +9.1 ps, `u_weights/scaled_carry[0][4]_reg` to `weight_x[40]_reg` | met | `signoff` slack |
| Hold at FF and in shift, routed | slack >= 0 | +4.1 ps, `scan_in[1]` to `u_weights/y_gathered[1][3]_reg/SI` | met | `signoff` slack |
| Throughput | goal at most 3.0 cycles a sample | 3.0 | met | bench test=workload |
| Latency | at most 32 cycles | 28 cycles | met | bench test=workload |
| Size | under the 100,000-cell ceiling | 60,586 synthesised, 68,340 placed; 68,203 finished (taps and fillers aside), of them 528 spare cells | met | `signoff` size, scripts/check_vt.py |
| Outline | goal: die at most 23,542.7 um2 | die 187.92 x 125.28 um (23,542.6 um2), core 183.6 x 120.96 um | met | `signoff` goals |
| Pins, macros, keep-outs, layers, chains | as the plan gives | 61 of 61 | met | scripts/check_floorplan.py |
| Clock insertion and skew, `clk` | 350 ps, 80 ps | 310.5 ps, 69.4 ps | met | flow/clock_report.tcl |
| Clock insertion and skew, `hclk` | 350 ps, 80 ps | 95.8 ps, 4.0 ps | met | same |
| SLVT share | at most 35% of cells | 4.5% (3,083 of 68,203) | met | scripts/check_vt.py |
| Scan | eight balanced chains | 8 chains of 1,014 flops, one lockup latch; the 96 spare flops on no chain; shift simulation passes | met | tests/scan |
| Four-state simulation after reset | as at six lanes | as at six lanes: `hreadyout` unknown from 99.5 ns, 9,160 errors; passes with the six handshake flops started known | **not met** | own-xcheck-unknown at commit 5375da5; own-xcheck |
| Routing | no overflow, no router markers | 0 overflow (17.1% of resources); 16,673 markers after the first pass, 0 at the end | met | route stage, `signoff` routing |
| DRC, LVS, equivalence, rtl, crossings, gatesim | clean | DRC 3 of 3 (50 of 247 windows), LVS 7 of 7, equiv 6 of 6, rtl 7 of 7 (81 of 8,377 registers' next states on random cycles), crossings 7 of 7, gatesim 24 of 24 | met | `signoff` |
| Slew, capacitance and port buffers | Liberty limits | 13 of 13; worst slew 0.287 ns of 0.32 | met | `signoff` electrical |
| Power at the workload | recorded | 75.2 mW at TT, 39.9 mW of it the SRAMs (*estimate*) | recorded | `signoff` power |
| Static IR drop | at most 3% per rail | 4.94 mV (0.71%) on the worse rail (*estimate*) | met | `signoff` ir |
| Testbench, coverage, mutants | as at six lanes | 16 runs pass; 100% of lines and branches; 29 of 30 and 20 of 20 | met | `signoff` bench, coverage, mutants |
| Sign-off record | within 2% of runs/signoff.csv | 17 of 17 | met | `signoff` record |
| Hand-off views | as at six lanes | 105 of 105 view checks | met | `make views LANES=12` |

What the layouts carry against releases 1.0 and 1.1: the mended AHB slave and port arbiter, `ID` at 0x10
(0x0001_0606 at six lanes, 0x0001_030C at twelve, metal revision 1), and spare cells (46 clusters and 506 cells at
six lanes, 48 and 528 at twelve, all free; doc/integration.rst, section Identification register and spare cells).
The flow adds delay cells at the clock pins of the residual's top bits at six lanes as it did at twelve, and
`y_result[40]` at twelve, and its repair stage on the routed block may swap registers to SLVT (runs/closure.rst,
section Capture clocks of the residual).

Open or not checked, with the reason:

- Setup at six lanes is +3.5 ps, the smallest margin the block has had at sign-off (release 1.0 had +13.0 ps).
  The residual's top bit is bound by its capture clock, which the clock insertion limit stops from coming later.
- The four-state requirement is not met at either lane count (Targets). The snapshot request, the acknowledge and
  their two-flop synchronisers form a loop with no reset: in silicon every flop starts at 0 or 1 and the loop drains
  within one round trip, but a four-state simulation from an unknown start keeps it unknown, and with it
  `hreadyout` and `hresp` from the first counter read (the run checks control outputs only, not `hrdata`). A reset
  on any flop of the loop lets a reset lower a request or an acknowledge in mid-handshake, which is the stale copy
  that 87811dd mended; the designs with a reset notice that were tried each fail the formal check
  (runs/four-state.rst). own-xcheck-unknown, the requirement's run, fails; own-xcheck
  starts the six flops at random known values and so shows only that nothing else stays unknown (seed 1 passes on
  the synthesised and the finished netlists of both lane counts, seeds 2 to 5 on the six-lane synthesised netlist
  and on both finished netlists). `make signoff` therefore ends with an own check failing.
- The formal proof starts from every flop at zero, not from every start; a read in the first cycles after a
  power-up whose resets were too short to let the handshake drain is not covered by it, and the wait states of
  such a read were not measured.
- In the working build's `make signoff` the six-lane four-state check failed on the finished netlist, because
  xcheck.py did not find instance names written on one line with their pins; after the fix (commit f3c9b83)
  `make own-xcheck` passed on the same build, and the twelve-lane `make signoff` and both release runs ran with the
  fix and passed it.
- doc/integration.rst's figures (timing of each interface, power, views) are those of the release 1.0 and 1.1
  runs named there, not of these layouts; the pins, outline, ports, budgets and constraints are unchanged.
- The caveats of releases 1.0 and 1.1 stand: the SRAM's one typical view, the DRC deck's sample of windows, the
  timing models' one clock-to-output an arc, capture mode untimed, no test patterns.

## Release 1.0

Release 1.0 is signed off. One `make signoff` from a fresh clone of commit 3618d5c (RTL
6ea5d41), with an empty build folder and an empty HOME, rebuilt it from synthesis to GDS and gave SIGNOFF PASS,
and every one of the project's own checks passed. `make views` then wrote the hand-off views in the same clone
and passed its 105 checks, and `signoff run signoff/resampler.toml --release` on that build gave SIGNOFF PASS
(runs/signoff-runs.rst, section Release run). That run is "the release run" below.

Every figure is from the release run at commit 3618d5c (RTL 6ea5d41), except where the last column names
another. Setup is at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty, hold at FF, both in the `func` and
the `shift` mode. A figure marked *estimate* rests on the SRAM's one typical view (0.7 V, 25 C, read at every
corner with twice the derate) or on the 2 mW assumed for each SRAM; every other figure is measured by the run on
the routed layout with its extracted parasitics.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, routed | 943 ps, slack >= 0 | +13.0 ps, no endpoint misses; worst path inside the weight generator, touching no SRAM | met | `signoff` slack |
| Hold at FF and in shift, routed | slack >= 0 | +6.7 ps on `res_ready`; SRAM write data +9.5 ps (*estimate*) | met | `signoff` slack, `make paths` (runs/worst-paths.rst) |
| Throughput | one sample every 36/`LANES` cycles, goal at most 6.0 | 6.0 cycles a sample at `LANES` = 6 | met | bench test=workload |
| Latency | at most 32 cycles | 31 cycles | met | bench test=workload |
| Size | about 50,000 placed cells | 50,234 synthesised, 52,855 placed (taps aside), 56,630 finished with the clock trees and 1,250 hold buffers | met | `signoff` size, scripts/check_vt.py |
| Outline | 3:2 at 52% starting utilisation, die at most 21,170.2 um2 | die 178.2 x 118.8 um (21,170 um2), core 173.88 x 114.48 um, 51.5% at floorplan | met | scripts/check_floorplan.py, `signoff` goals |
| Pins, macro orientation, keep-outs, layers, chains | as the plan gives | 60 of 60 checks pass on the finished block | met | scripts/check_floorplan.py |
| Clock insertion, `clk` | at most 350 ps | 311.0 ps | met | flow/clock_report.tcl on the finished block |
| Clock skew, `clk` | at most 80 ps | 71.7 ps | met | same |
| Clock insertion and skew, `hclk` | 350 ps, 80 ps | 93.7 ps, 5.0 ps | met | same |
| SLVT share | at most 35% of cells | 4.7% (2,660 of 56,630 cells, taps and fillers aside) | met | scripts/check_vt.py |
| Scan | at most eight balanced chains | 8 chains of 921 to 922 flops, one lockup latch, ordered leaf by leaf on the clock tree; shift simulation passes | met | flow/scan_stitch.py, tests/scan |
| Routing | no overflow, no router markers | 0 overflow (15.7% of resources), 0 markers | met | route stage |
| Power at the workload | recorded | 60.9 mW at TT, of which 39.9 mW the SRAMs (*estimate*); 100% of 197,926 pins annotated from the workload's simulation | recorded | `signoff` power |
| Static IR drop | at most 3% per rail | VDD 5.16 mV (0.74%) in the channel of SRAM banks 2 and 6; VSS 5.45 mV (0.78%) beside the register file (*estimate*) | met | `signoff` ir |
| DRC, LVS, routing, equivalence, crossings, gatesim | clean | pass: DRC 3 of 3 (44 of 216 windows a draw), LVS 7 of 7, routing 5 of 5, equiv 6 of 6, crossings 7 of 7, gatesim 22 of 22 | met | `signoff` |
| Slew and port buffers | Liberty limits | pass | met | `signoff` electrical |
| Testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass | met | `signoff` bench, coverage, mutants, and `make ci` |
| Hand-off views | abstract, models, netlists, SPEF, GDS, SDC | 105 of 105 view checks; hand-off constraints within 0.04 ps of the sign-off constraints in `func` | met | `make views` (runs/views.rst) |

signoff/pending and tb/pending were empty at that commit.

`make views` writes the views that the texture unit takes, under build/flow/views/:

| View | Contents |
|---|---|
| resampler.gds | routed layout with fill; the SRAMs are references to the kit's `fakeram7_256x32` |
| resampler.lef | abstract: outline, 338 signal pins, `VDD` and `VSS` on M7, one obstruction a layer |
| resampler_SS.lib, _TT.lib, _FF.lib | timing models of the `func` mode, one session a corner |
| resampler.v, resampler_pg.v | final netlist, without and with supply pins |
| resampler.spef | the finish stage's extraction |
| resampler_func.sdc, resampler_shift.sdc | the constraints as `signoff` reads them |
| resampler_{func,shift}_{SS,TT,FF}.sdc | hand-off constraints with every port delay a number, reading no other file |
| resampler_scan_chains.txt | every chain in shift order, with its lockup latch |

doc/integration.rst describes the block for the texture unit: pins, clocks, port budgets, resets, supply, scan,
throughput, the margins left to the top and the caveats.

Open or not checked, with the reason:

- Mutant survivors that no input reaches (the leading-one search below bit 9, and Booth digit 4 of tap 4); the
  draws stand at 29 of 30 and 20 of 20, and 27 of 30 and 18 of 20 under another seed (runs/mutants.rst).
- The DRC deck of `signoff` runs on 44 of the die's 216 windows in each draw. Four draws have passed on this
  layout; how far they overlap was not counted.
- The SRAM has one typical view, read at every corner with twice the derate, so every figure on a path that
  starts or ends at an SRAM, the power and the static drop are estimates.
- The views have not been read into a texture-unit top. The timing models carry no derates and one (late)
  clock-to-output per arc, so hold on the block's outputs must be timed flat or with that margin at the top
  (doc/integration.rst, section Timing models against the layout).
- The `rtl` check of `signoff` rests 81 of 22,887 compare points on 20,000 random cycles rather than a proof.
- Capture mode is not timed and no test patterns exist.
- Its RTL carries the two defects that the current layouts mend (runs/handshake-mend.rst), and so does release 1.1.

## Release 1.1

Release 1.1 is commit 9f2a1ae: the derivative `resampler_lanes12` signed off, with release 1.0 unchanged beside
it. Its runs were made from fresh clones of that commit with an empty build folder and an empty HOME
(runs/signoff-runs.rst, section Release 1.1 runs):

- `make signoff LANES=12` gave SIGNOFF PASS (29 checks, `record` among them) and every own check passed, with a
  finished DEF equal byte for byte to the working build's that recorded the derivative;
- `make views LANES=12` in the same clone passed 105 of 105 view checks, and `signoff run
  signoff/resampler_lanes12.toml --release` on that build gave SIGNOFF PASS (29 checks);
- `make signoff` in a second clone gave SIGNOFF PASS (29 checks) and every own check passed, with release 1.0's
  synthesised netlist and figures.

signoff/pending and tb/pending are empty at that commit. The derivative's views are written by `make views
LANES=12` under build/flow/lanes12/views/, and its integration notes are doc/integration.rst, section Derivative
at LANES = 12. Commits after 9f2a1ae add records, documents and the project's own scripts, and change no flow stage; one makes
the own clock check log the report it reads.

## Candidate of commit 346a9a7 (not released)

Commit 346a9a7 was the first candidate for release 1.2: both layouts with spare cells (bases of commit 37c2840), and the
identification register `ID` added to them as a metal-only change on spare gates, routed on M2 to M5 and V1 to V4.
Its runs from fresh clones gave SIGNOFF PASS at both lane counts, with `[frozen]` holding the base layers, pins,
outline, M6, M7, V5 and V6 (runs/signoff-runs.rst, section Release 1.2 runs; runs/id-change.rst). It was not
declared: one item of its release runs was left (each rebuilt base's finished DEF against the base commit's own
run), and its RTL carries both defects that the layouts below mend. Its layouts are not carried forward.

The change's own stages stay in the tree outside the build and CI: flow/change.mk (no longer included by the
Makefile) with flow/change_finish.tcl, flow/change_shorts.py and flow/change_picture.py, and the base's design
descriptions design_base.json and design_lanes12_base.json with rtl/base; flow/spare_map.py, flow/reconnect.tcl
and flow/eco_route.tcl, which the change also used, still serve `make spare-trial`. The stages run at commit
346a9a7 (`git checkout 346a9a7`, then `make signoff` or `make signoff LANES=12`, which build
the base and then the change), and the bases alone at commit 37c2840.

## Derivative at LANES = 12

This section describes the derivative as release 1.1 built it; the current layout's figures are under Targets.

`resampler_lanes12` is the frozen RTL at `LANES` = 12, which takes one request every 3 cycles, so that eight
units give 2.83 G samples a second and cover 4K120 4:2:0. It shares the release's clocks, modes, ports,
constraints and port budgets, and has its own outline and layout (doc/plan.rst, section Derivative at LANES = 12).
Its flow adds one setting to the release's: a delay cell at the clock pins of five weight generator registers,
put in at the tree stage, which closed the first pass's setup miss (runs/closure-lanes12.rst). `make signoff
LANES=12` in the working build with the flow of commit 7d9b1b3, followed by `signoff run
signoff/resampler_lanes12.toml --record`, gave SIGNOFF PASS (28 checks) and every own check passed; the figures
below are from that run, the release 1.1 run from a fresh clone of 9f2a1ae gave the same, and power and drop are
*estimates*, as in the release.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, routed | 943 ps, slack >= 0 | +15.4 ps, at `u_weights/weight_x[41]_reg` | met | `signoff` slack |
| Hold at FF and in shift, routed | slack >= 0 | +7.4 ps | met | `signoff` slack |
| Throughput | goal at most 3.0 cycles a sample | 3.0 | met | bench test=workload |
| Latency | at most 32 cycles | 28 cycles | met | bench test=workload |
| Size | under the 100,000-cell ceiling | 60,516 synthesised, 67,527 placed | met | `signoff` size |
| Outline | goal: die at most 23,542.7 um2 | die 187.92 x 125.28 um (23,542.6 um2), core 183.6 x 120.96 um, 52.6% at the floorplan | met | `signoff` goals, scripts/check_floorplan.py |
| Pins, macros, keep-outs, layers, chains | as the plan gives | 60 of 60 | met | scripts/check_floorplan.py |
| Clock insertion and skew, `clk` | 350 ps, 80 ps | 309.1 ps, 66.4 ps | met | flow/clock_report.tcl |
| Clock insertion and skew, `hclk` | 350 ps, 80 ps | 98.2 ps, 6.2 ps | met | same |
| SLVT share | at most 35% of cells | 4.3% (2,929 of 67,486 cells) | met | scripts/check_vt.py |
| Scan | eight balanced chains | 8 chains of 1,013 to 1,014 flops, one lockup latch; shift simulation passes | met | tests/scan |
| Routing | no overflow, no router markers | 0 overflow (16.95% of resources), 0 markers | met | route stage |
| DRC, LVS, routing, equivalence, crossings, gatesim | clean | pass (DRC on 50 of 247 windows) | met | `signoff` |
| Power at the workload | recorded | 75.1 mW at TT, 39.9 mW of it the SRAMs (*estimate*) | recorded | `signoff` power |
| Static IR drop | at most 3% per rail | VDD 5.32 mV (0.76%), VSS 5.51 mV (0.79%) (*estimate*) | met | `signoff` ir |
| Testbench, coverage, mutants | as the release | pass, 100% lines and branches, mutants 29 of 30 and 20 of 20 with the rows testbench (tests/rows) | met | `signoff` |
| Sign-off record | within 2% of runs/signoff.csv | 15 figures recorded from this run | met | `signoff` record |
| Hand-off views | as the release | 105 of 105 view checks | met | `make views LANES=12` (runs/views.rst) |

`make views LANES=12` writes the same files as the release's under build/flow/lanes12/views/, and
doc/integration.rst, section Derivative at LANES = 12, gives its pins, clocks, budgets, supply, power and scan.

Open or not checked, with the reason:

- The DRC deck of `signoff` ran on 50 of the die's 247 windows.
- The SRAM has one typical view, so figures on SRAM paths, the power and the static drop are estimates, as in the
  release.
- The timing models carry no derates and one (late) clock-to-output per arc, as in the release; the views have
  not been read into a texture-unit top.
- The clock skew rose from 55.8 to 66.4 ps with the delay cells, 13.6 ps inside its limit.
- Routing a change on the routed block: the installed detailed router reads the tapered pin stubs of the clock
  tree's non-default-rule nets back under the full rule (1,573 markers with no change at all). flow/eco_route.tcl
  releases those rules on the nets that keep their wires and routed one inserted cell with no marker and every
  other net's shapes unchanged, but no stage uses it yet, and the changed block was not signed off
  (runs/eco-route.rst).
- A hand-off check at TT was not run.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's sign-off; the design is signed off when `signoff` gives
  SIGNOFF PASS and every own check passes
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout
- SymbiYosys (`sby`) with the Yices solver (`yices-smt2`) and ABC, for the formal check of the snapshot handshake
- OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME` (Liberty, LEF, GDS and the KLayout layer map are
  read from there at run time)
- Python 3

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the release's testbench, coverage and mutants under `signoff` and the formal check of the snapshot
handshake (`make formal`, about a minute), takes the release through synthesis,
floorplan, power grid, scan insertion and placement, checks constraints, macros and supplies on the placed
database, runs `signoff run --early` on it and holds it to the floorplan and scan targets. It then runs the
derivative's lock, design and bench checks and takes the derivative through the same stages and checks. It took
18 minutes on a clean clone at commit 5767cab, 24 at df5b06a with a routing run sharing the machine, 14 at
7d9b1b3 beside a detailed route, 20 at ed56595 beside the release runs, 16
at 010afd5, 46 at 346a9a7 beside that candidate's runs, on a slower machine, 65 at a0ade20 beside
two detailed routes, on a 15-core machine with a load near 19, 22 at f48d1d5, with the formal check, 20 at 3b59cfb and 23 at a288929. Routing, extraction and the whole `signoff` run take about two
hours a configuration, so they run under `make signoff` and `make signoff LANES=12` and not in CI, and the
derivative's coverage and mutants, which need only the sources, run in its whole `signoff` run.

Two configurations build from the same RTL. Without `LANES`, every target builds the release configuration (`LANES` = 6,
design.json, signoff/resampler.toml, flow/config.mk) under build/flow/. With `LANES=12`, it builds the derivative
`resampler_lanes12` (design_lanes12.json, which defines `RESAMPLER_LANES` = 12, signoff/resampler_lanes12.toml,
and flow/config_lanes12.mk read on top of flow/config.mk) under build/flow/lanes12/, for example
`make signoff LANES=12`, with its own checks logged under build/signoff/own_lanes12/.

The stages run one by one with `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
`make cts`, `make route`, `make eco` and `make finish`, each writing its database under build/flow/. The
repair stage on the routed block swaps cells to SLVT and leaves placement and wiring as they are. `make views` writes the hand-off
views (abstract, timing models, netlists, SPEF, GDS, SDC, hand-off SDC, chain report) under build/flow/views/ and checks them against each other, against the database, and in OpenSTA against
the netlist and SPEF. `make paths` writes the worst setup and hold endpoints of the finished block by mode and
unit, and `make picture` the placement and routed pictures under runs/. `make place-paths` and
`make place-congestion` read a placed database before the tree is built, the setup by unit and the register
file's read paths, and the routing demand by tile after a global route (runs/congestion*.png).
`make path-budget` splits one setup path of a stage's database into its clocks, cell delay, wire delay and placed
distance (FROM, TO, BUDGET_DB), and `make synth-paths` times named pins on the synthesised netlist. `make
eco-route-check` routes one change (a delay cell at a register's clock pin) on the routed block with
flow/eco_route.tcl and compares every other net's wiring before and after it (scripts/wire_compare.py).
`make signoff` rebuilds the layout, runs `signoff run signoff/resampler.toml`, and then the project's own checks
of what `signoff` does not measure, each logged under build/signoff/own/: the scan shift simulation of the
finished block (tests/scan), the four-state simulation after reset (tests/xcheck: own-xcheck on the synthesised
and on the finished netlist, with the six flops of the snapshot handshake, which have no reset, started at random
known values once both resets are low, and own-xcheck-unknown, the requirement's run from an unknown start on the
synthesised netlist, which fails, a listed miss), the floorplan, pin and chain targets (scripts/check_floorplan.py), clock insertion and skew
(flow/clock_report.tcl) and the SLVT share (scripts/check_vt.py). It fails if `signoff` fails or any own check
does, so with the listed miss above it fails. `make formal` runs the proof that a counter read returns the copy made
for its own request (tests/formal), its cover statements, and two mutants that put known defects back and must fail
it. `make -C tests/weight_generator` runs the weight generator against the model on every phase.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, `resampler` at the top, `LANES` in rtl/resampler_pkg.sv (6, or `RESAMPLER_LANES` where a design description defines it) |
| tb/ | self-checking testbench, twelve runs |
| model/ | bit-exact Python model and the generators of tests/cases and the ROM modules |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for floorplan, scan and pictures |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| scripts/, tests/ | the project's own checks |
