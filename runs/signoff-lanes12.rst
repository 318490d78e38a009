First full pass of the derivative
=================================

The derivative (``LANES`` = 12) was taken from synthesis to GDS by the flow
with the release's settings, apart from its outline and the four-state
check's bad input (flow/config_lanes12.mk), and signed off whole with
``make signoff LANES=12`` in the working build at commit a8a82c4. The
flow's stages up to the tree are in runs/placement-lanes12.rst. Routing
used 16.95% of the global router's resources with no overflow, and detailed
routing ended with no marker. The repair stage on the extracted block swapped
23 cells to SLVT and left -0.5 ps. The routed picture:

.. image:: routed_lanes12.png

Sign-off
--------

The first ``signoff run signoff/resampler_lanes12.toml`` (the make target's
own run) gave::

    FAIL  slack        35 of 36 items passed, 238 s
            fail setup/func/SS: -0.00051 ns (at least 0), u_weights/scaled_carry[0][9]_reg/QN to u_weights/weight_x[41]_reg/D; 1 of 16851 endpoints miss, by 0.00051 ns in all
    ...
    SIGNOFF FAIL resampler_lanes12 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed because runs/signoff.csv has no row for the
derivative yet. Both misses now stand in signoff/pending. A second whole run
on the same build, after the rows testbench was merged (run record *Coverage
and mutants*, section Derivative at LANES = 12), gave::

    SIGNOFF OPEN resampler_lanes12 (not signed off): 27 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

with the same setup miss, and with the mutant draw at 29 of 30 over all
modules and 20 of 20 in control logic

Every other check passed in both runs: lock, design, bench (15 runs),
coverage (100% of lines and branches), mutants, size, placement, structure,
grid, macros, equivalence, crossings, parasitics, electrical, corners, LVS,
gatesim (22 runs), power, DRC, exceptions, clocks, constrained, SDC,
routing, IR, rtl and goals (3.0 cycles a sample, 28 cycles of latency). The
DRC deck ran on 50 of the die's 247 windows in each run.

============================  ==================================  ==================================
Figure                        Derivative, first pass              Release run (LANES = 6)
============================  ==================================  ==================================
die                           187.92 x 125.28 um, 23,542.6 um2    178.2 x 118.8 um, 21,170.2 um2
synthesised cells             60,516                              50,234
placed cells                  67,538                              56,630
cell area                     9,807.2 um2, 56.8% after placement  8,341.1 um2
setup, func, SS               -0.51 ps (1 of 16,851 endpoints)    +12.96 ps
hold, func and shift, FF      +7.69 ps                            +6.71 ps
wire                          306,574 um                          252,455 um
``clk`` insertion, skew       299.3 ps, 55.8 ps                   311.0 ps, 71.7 ps
``hclk`` insertion, skew      98.3 ps, 6.2 ps                     93.7 ps, 5.0 ps
port registers from the mean  16.9 ps (limit 47.2)                11.8 ps
SLVT share                    4.3% (2,924 of 67,497)              4.7%
power at the workload, TT     75.1 mW, 39.9 mW of it the SRAMs    60.9 mW, 39.9 mW the SRAMs
static drop VDD, VSS          5.32 mV (0.76%), 5.51 mV (0.79%)    5.16 mV (0.74%), 5.45 mV (0.78%)
============================  ==================================  ==================================

Clock insertion and skew are from flow/clock_report.tcl on the finished
block, over all registers and SRAM clock pins. The power and the drop are
estimates, since they rest on the 2 mW assumed for each SRAM. The plan
expected about 106 mW at the workload, which scaled the release's power
with the sample rate, SRAMs included; the SRAMs' part is fixed by the
assumption, and the logic's part grew from 21.0 to 35.2 mW. The worst drop
of either rail lies at the clock buffer of SRAM pair 2, at (74.57, 120.69)
um for VDD and (74.57, 120.96) um for VSS, under the SRAM row.

Own checks
----------

The project's own checks, run by the same make target and logged under
build/signoff/own_lanes12/, all passed in the end:

- scan shift through all eight chains of 1,013 to 1,014 flops on the
  finished block (SCAN SHIFT PASS), and the copy with chain 3 broken failed,
- four-state simulation after reset on the synthesised and the finished
  netlists (XCHECK PASS on both),
- floorplan, pins and chains, 60 of 60 (52.6% at the floorplan),
- clock insertion and skew, both clocks within their limits,
- SLVT share, 4.3% of 67,497 cells.

The four-state check's bad input failed to build at first: at twelve lanes
the gate at the MAC array's first valid flag takes the reset through an
inverter, which the script does not follow (``gate _19900_ at the D pin of
stage_valid[0]_reg takes no reset``). A copy of the script that tied the
inverted input high built it, but the check then still passed, because at
twelve lanes the flag loads only terms that the reset clears already. The
derivative's bad input therefore drops the reset of the result FIFO's count,
whose gate takes the reset directly, and the check then failed with 3,826
errors, as it must. The script is the release's, and the release's bad input
still fails (3,819 errors).

Worst paths
-----------

``make paths LANES=12`` on the finished block gives the tables of
runs/worst-paths-lanes12.rst. The one miss and the nine next setup
endpoints lie in the weight generator, all from the normalisation
multiply's carry register ``scaled_carry[0][9]`` to the horizontal weight
and vertical result registers, or in a tap's square. Every cell on the
failing path is SLVT already. Its launch clock arrives at 270.5 ps and its
capture clock at 236.7 ps, so 33.8 ps of skew (12.7 ps after the
reconvergence credit) works against it. The worst path of each other unit:
MAC array +21.5 ps, register file +124.5 ps (its twelve read ports are not
near the limit), result FIFO +46.8 ps. Hold is worst at +7.7 ps at a scan
input of the result FIFO in both modes.

Repair of the setup miss
------------------------

The failing path runs through 27 cells, all SLVT after the repair stage's
swaps. ``repair_timing`` with size-up moves alone, on the repair stage's
database and its extracted parasitics, found no cell to enlarge (``0 up``,
and 12 threshold swaps that left -0.59 ps), and was stopped before its
detailed route. Sizing the launching register up read between -13.2 and -0.2 ps in
OpenSTA (SDFHx2, x3 and x4 in LVT, SDFHx2 and x4 in SLVT), none of them
meeting setup.

A delay cell on the capturing register's clock pin was tried instead,
since that register's launched paths have 628 ps of setup and its captured
paths 42 ps of hold at FF. A repair script, flow/eco_skew.tcl of commit
df5b06a, puts a BUFx2 SLVT there where the paths around a register keep the
cell's delay (taken as 14 ps) plus the setup margin and the hold margin of
15 ps, and routes the changed wires again. It was taken out of the flow
again after the run below, since no configuration could use it. On the
first pass it chose ``u_weights/weight_x[41]_reg``, left
``y_result[41]_reg`` as it was (15.7 ps of hold at its scan input), and
read in OpenSTA, before routing::

    eco_skew: u_weights/weight_x[41]_reg delayed, slack -0.5 ps, launched paths 628.3 ps, hold 41.9 ps
    eco_skew: u_weights/y_result[41]_reg kept, launched paths 796.7 ps, hold 15.7 ps
    eco_skew: 1 registers delayed, 2 nets routed again

with setup at +6.16 ps (the next endpoint, ``y_result[41]``) and hold
unchanged at +7.69 ps. The detailed route of the database then reported
1,585 and 1,584 violations after its first two iterations (537 metal
spacing on M1, 1,046 on M2), 21 minutes in, while only the two nets of the
delayed clock pin had been given new wires. The violations lie in wiring
that the change did not touch, and their cause was not found. The run was
stopped as not converging, so the finished block of the first pass
stands.

Left open
---------

The items below stood after this pass. The setup miss and the record were closed by the clock delay cells of
commit 7d9b1b3 and the run recorded in closure-lanes12.rst, and the views were written at release 1.1
(views.rst); the markers met by the delay cell's route are explained in eco-route.rst.

- The setup miss of 0.51 ps, listed in signoff/pending with its endpoint.
  The clock delay cell above would clear it once its detailed route on the
  routed database is made to converge, or the same cell can go in at the
  clock tree stage ahead of routing.
- The record row, until a run passes.
- The derivative's hand-off views were not written (``make views`` was not
  run for it), so D4 of the design review stands open.
