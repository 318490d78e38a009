# Lanczos-3 texture resampler

This repository holds `resampler`, one of the eight Lanczos-3 resamplers in the texture unit of a client GPU, as
a hard macro in ASAP7. It keeps a 64 x 64 tile of 10-bit texels in eight 256 x 32 SRAMs, and for each request
filters the 6 x 6 footprint around a point with separable Lanczos-3 weights and returns one 10-bit sample with
the request's tag. The main clock runs at 943 ps (1.06 GHz), and an AHB-Lite slave on a 2.5 ns fabric clock
holds the enable, the status and two counters. The block has about 50,000 placed cells at `LANES` = 6.

![Routed block at LANES = 6: weight generator orange, MAC array blue, register file green, SRAMs dark](runs/routed.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit 130ff13 (RTL 6ea5d41) rebuilt
the block to GDS and judged it; after the same figures, from the working build, were recorded in
runs/signoff.csv, `make signoff` in the same
clone at commit 1d4e0b5 rebuilt nothing and gave SIGNOFF OPEN with 28 checks passed, and all of the project's
own checks passed (runs/signoff-runs.rst). The one open item is the throughput goal: its locked limit of 3.0 cycles
a sample is the 12-lane figure, while the block has six lanes, which the requirements allow at 6.0
(signoff/pending).

The RTL was frozen at commit 9459acf. One change has been made since, in commit 6ea5d41, for a setup miss of the
routed block: the weight generator adds the parts of the centre tap's residual in one sum (runs/closure.rst).
From there an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

## Targets

Each figure names the run that gave it and the commit of its RTL. Setup is at SS (0.63 V, 100 C) with 5% OCV and
28 ps of uncertainty, hold at FF. "Clean run" is that `make signoff` from a clean checkout of commit 130ff13
(RTL 6ea5d41), with the scan chains ordered on the clock tree, whose stages are the "chains on the tree" rows of
runs/README.rst.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, routed | 943 ps, slack >= 0 | +13.0 ps, no endpoint misses | met | clean run, `signoff` slack |
| Hold at FF and in shift, routed | slack >= 0 | +6.7 ps | met | clean run, `signoff` slack |
| Throughput | one sample every 36/`LANES` cycles | 6.0 cycles a sample at `LANES` = 6 (the locked goal states 3.0, the 12-lane figure) | met, goal listed | clean run, bench test=workload |
| Latency | at most 32 cycles | 31 cycles | met | clean run, bench test=workload |
| Size | about 50,000 placed cells | 50,234 synthesised, 52,855 placed (taps aside), 56,630 finished with the clock trees and 1,250 hold buffers | met | clean run, `signoff` size and the placed and finished databases |
| Outline | 3:2 at 52% starting utilisation | die 178.2 x 118.8 um, core 173.88 x 114.48 um, 51.5% at floorplan | met | scripts/check_floorplan.py in the clean run |
| Pins, macro orientation, keep-outs, layers, chains | as the plan gives | 60 of 60 checks pass on the finished block | met | scripts/check_floorplan.py in the clean run |
| Clock insertion, `clk` | at most 350 ps | 311.0 ps | met | flow/clock_report.tcl on the finished block, clean run |
| Clock skew, `clk` | at most 80 ps | 71.7 ps | met | same |
| Clock insertion and skew, `hclk` | 350 ps, 80 ps | 93.7 ps, 5.0 ps | met | same |
| SLVT share | at most 35% of cells | 4.7% (2,660 of 56,630 cells, taps and fillers aside) | met | scripts/check_vt.py on the finished block, clean run |
| Scan | at most eight balanced chains | 8 chains of 921 to 922 flops, one lockup latch, ordered leaf by leaf on the clock tree; shift simulation passes | met | flow/scan_stitch.py, tests/scan in the clean run |
| Routing | no overflow, no router markers | 0 overflow (15.7% of resources), 0 markers | met | clean run, route stage |
| Static IR drop | at most 3% per rail | passes `signoff` ir | met | clean run |
| DRC, LVS, routing, equivalence, crossings, gatesim | clean | pass: DRC 3 of 3 (and in three more window draws), LVS 7 of 7, routing 5 of 5, equiv 6 of 6, crossings 7 of 7, gatesim 22 of 22 | met | clean run |
| Slew and port buffers | Liberty limits | pass | met | clean run, `signoff` electrical |
| Testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass | met | clean run and `make ci` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's sign-off; only its verdict SIGNOFF PASS counts as signed off
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout
- OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME` (Liberty, LEF, GDS and the KLayout layer map are
  read from there at run time)
- Python 3

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the testbench, coverage and mutants under `signoff`, takes the design through synthesis, floorplan,
power grid, scan insertion and placement, checks constraints, macros and supplies on the placed database,
runs `signoff run --early` on it and holds it to the floorplan and scan targets.

The stages run one by one with `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`,
`make cts`, `make route`, `make eco` and `make finish`, each writing its database under build/flow/, and
`make views` writes the hand-off views (abstract, timing models, netlists, SPEF, GDS, SDC) under build/flow/views/.
`make signoff` rebuilds the layout, runs `signoff run signoff/resampler.toml`, and then the project's own checks
of what `signoff` does not measure, each logged under build/signoff/own/: the scan shift simulation of the
finished block (tests/scan), the four-state simulation after reset (tests/xcheck, on the synthesised and on the
finished netlist),
the floorplan, pin and chain targets (scripts/check_floorplan.py), clock insertion and skew
(flow/clock_report.tcl) and the SLVT share (scripts/check_vt.py). It fails if `signoff` fails or any own check
does. `make -C tests/weight_generator` runs the weight generator against the model on every phase.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, `resampler` at the top, `LANES` in rtl/resampler_pkg.sv |
| tb/ | self-checking testbench, eleven runs |
| model/ | bit-exact Python model and the generators of tests/cases and the ROM modules |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for floorplan, scan and pictures |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| scripts/, tests/ | the project's own checks |
