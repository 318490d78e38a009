Scan chains ordered on the clock tree
=====================================

Why
---

The clock tree stage of the clean run (runs/signoff-runs.rst) found 4,268 hold misses and inserted 4,064 hold
buffers, about 7% of the finished cells. A count on its database (OpenDB, each ``HB4xp67`` buffer's load)
gave 3,480 of the 4,077 delay cells driving a scan input. The chains were stitched at placement flop by flop
along a curve, and only 2,655 of the 7,364 links joined two flops on the same leaf net of the tree: neighbours
on the curve mostly hang from different copies of their clock gates, whose subtrees end up to tens of ps apart,
and the 15 ps hold margin at FF then needs one or two delay cells a link.

What changed
------------

The clock tree stage is now three steps. flow/cts.tcl builds the trees and joins the SRAM clock pins as before.
``flow/scan_stitch.py --reorder`` then orders the chains again: the flops of one leaf net follow one another
along the curve, and the leaves follow the curve by their centres. The chains keep their ports, their lengths
(921 and 922), the hclk flops first with the one lockup latch, and the synchronisers' stages in order.
flow/cts_repair.tcl repairs setup and hold on the result, as the single stage did. The chain report that the
scan shift simulation reads is now build/flow/cts/scan_chains.txt.

On the clean run's tree the new order put 6,456 of 7,364 links on one leaf net. The links' length, from the
flops' centres, went from 11.1 mm to 24.3 mm.

First run: a functional path moved
-----------------------------------

The first build with the new order (from the clean run's placement, RTL 6ea5d41) ended with SIGNOFF FAIL.
``equiv`` and ``rtl`` found 10 registers of ``u_weights.sum_reciprocal`` whose next states differed from the
synthesised netlist and the RTL, and ``gatesim`` failed 11 runs on the final netlist with samples one LSB off;
``power`` and ``ir`` could not run their workload on it. The scan shift simulation, the four-state check and
the other own checks passed.

The cause was in the new step. It found the start of each chain's path to its ``scan_out`` port by following
the last flop's output forward, and took the first buffer that led to the port. In chain 6 that buffer
(``load_slew5924``, added by repair at placement) also drove four gates of ``sum_reciprocal``, which were moved
with it to the new last flop of the chain. The step now follows the path back from the port only through
buffers and inverters that drive nothing else. It also traces every functional input pin and output port back
through buffers and inverters to its driver, before and after the new order, and fails if any of them changed.
``flow/scan_stitch.py --compare`` makes the same comparison between two databases: between the tree database
and the database of the first run it failed with the four gates' inputs, and with the corrected step it found
115,218 inputs traced and none changed. The stitch at placement makes the same check (114,818 inputs, none
changed) and writes the same database as before.

Figures of the first run (stage reports, flow's own extraction; setup at SS, hold at FF):

=========================  ============  ==========  =========  =============  ========  =========
Stage                      Setup (ps)    TNS (ns)    Hold (ps)  Hold buffers   Overflow  Area (um2)
=========================  ============  ==========  =========  =============  ========  =========
clock tree, clean run      -27.8         -0.06       13.0       4,064 + 13     --        11,456
clock tree, new order      -4.2          -0.01       13.6       1,195 + 11     --        11,165
route, clean run           -15.1         -0.10       13.9       --             0         11,546
route, new order           -12.4         -0.07       12.2       --             0         11,250
=========================  ============  ==========  =========  =============  ========  =========

The hold buffers are those of the functional repair and of the repair under the shift constraints. Of the
delay cells on the new order's tree database, 492 drive a scan input, against 3,480. Global routing used 15.7%
of the resources against 15.1%, with 337.7 mm of estimated wire against 328.0 mm. Detailed routing took 55
minutes at eight threads and ended with no marker. The extracted block had +12.0 ps of setup slack, and
``signoff`` measured +12.0 ps of setup and +7.4 ps of hold, 8,341.1 um2 of cell area against 8,636.7, and
252,400 um of wire against 243,060.

Second run: the corrected step
------------------------------

``make signoff`` at commit 6c62962 in the working build, which kept the first run's stages up to placement (their
inputs had not changed), rebuilt the layout from the clock tree stage on and judged it. The new order gave the
same chains and the same clock tree stage figures as the first run, and the whole run took 84 minutes.

=========================  ============  ==========  =========  ========  ==========
Stage                      Setup (ps)    TNS (ns)    Hold (ps)  Overflow  Area (um2)
=========================  ============  ==========  =========  ========  ==========
clock tree                 -4.2          -0.01       13.6       --        11,165
route, after repair        -12.4         -0.07       12.2       0         11,250
extracted, before repair   +13.0         0.0         9.5        0         11,250
=========================  ============  ==========  =========  ========  ==========

Detailed routing took 53 minutes at eight threads (20.3 GB at its peak) and ended with no marker, and the repair
stage on the routed block had nothing to swap. ``signoff`` gave setup +13.0 ps and hold +6.7 ps, with
equivalence, the rtl check and all 22 gate-level runs passing, and 27 checks passed in all. Neither worst path
touches an SRAM, so both slacks are measured by the run. The throughput goal, then locked at 3.0, was open as
before, and ``record`` failed on cell area (8,341.1 um2, recorded 8,636.7) and wire length (252,460 um, recorded
243,060), the two figures that the new order moves on purpose. The figures were then
recorded again (``signoff run --record``), and runs/signoff-runs.rst gives the run from a clean clone that
followed. Every own check passed: scan shift through all eight chains of the finished block, the four-state
check on the synthesised and the finished netlist, floorplan and chains (60 of 60), and the SLVT share.

Against the clean run, on the finished block (scripts/check_vt.py, flow/clock_report.tcl):

=========================== ================  ================
Figure                      clean run         new order
=========================== ================  ================
cells, taps and fill aside  59,527            56,630
delay cells (HB4xp67)       4,159             1,250
of them at a scan input     about 3,500       509
SLVT share                  4.5%              4.7%
clk insertion, skew         311.1, 71.1 ps    311.0, 71.7 ps
hclk insertion, skew        92.2, 3.2 ps      93.7, 5.0 ps
power at the workload       60.9 mW           60.9 mW
=========================== ================  ================

The power rests on the SRAMs' assumed power and is an estimate.

Not done: the leaves are taken in curve order by their centres, and the chain enters each leaf at the start of
its own curve order, so the links between leaves are longer than they need be (the shift links' wire went from
11.1 to 24.3 mm by the flops' centres). Ordering each leaf from the end nearest the previous leaf was not tried.
The remaining 509 delay cells at scan inputs sit on links between leaves, mostly between leaves under different
clock gates.

Entering each leaf nearer the previous flop
-------------------------------------------

Two orders within a leaf were then tried on the same tree database (RTL 6ea5d41, flow at commit 23d2a9a). The
first enters each leaf from whichever end of its curve order lies nearer the flop before it. The second starts
each leaf at its flop nearest the flop before it and then always takes the nearest flop left. Neither change is
in the flow. The leaves and their order stay the same in both, so the 908 links between leaves and the 6,456
links within a leaf are the same links as before. Only their length changes (flop centres on the tree database):

====================  ===============  ===============  =========
Order within a leaf   Within leaves    Between leaves   All links
====================  ===============  ===============  =========
curve (the flow)      17.38 mm         6.96 mm          24.34 mm
nearer end            17.38 mm         5.17 mm          22.55 mm
nearest flop          14.56 mm         4.01 mm          18.57 mm
====================  ===============  ===============  =========

Both were built from the clock tree stage to global route in folders of their own, and the nearest-flop order,
the larger change, was taken on to detailed routing, the repair stage, fill and ``make signoff``. Figures from
the stage reports and, for the finished block, from ``signoff`` and the own checks:

=================================  ==============  ==============  ==============
Figure                             curve (flow)    nearer end      nearest flop
=================================  ==============  ==============  ==============
hold buffers, clock tree stage     1,195 + 11      1,257 + 11      1,288 + 13
of the delay cells, at scan input  493             560             575
setup at the clock tree stage      -4.2 ps         -11.9 ps        -18.6 ps
global route wire                  337.7 mm        335.5 mm        332.2 mm
global route resources used        15.71%          15.58%          15.40%
setup after repair, global route   -12.4 ps        -12.9 ps        -15.0 ps
routed wire                        252,455 um      --              247,397 um
delay cells, finished block        1,250           --              1,358
of them at a scan input            510             --              595
cell area                          8,341.1 um2     --              8,352.8 um2
setup at SS, ``signoff``           +13.0 ps        --              +9.2 ps
hold at FF, ``signoff``            +6.7 ps         --              +7.0 ps
clk insertion, skew                311.0, 71.7 ps  --              311.1, 72.5 ps
power at the workload (estimate)   60.86 mW        --              60.84 mW
=================================  ==============  ==============  ==============

The nearest-flop block routed with no marker and passed every check of ``signoff`` except ``record``, which
failed on the wire length it was built to move (247,397 um against the recorded 252,460, 2% below it), and every
own check passed. Its shift links are a quarter shorter and its routed wire 2.0% shorter, but it needs 108 more
delay cells, 85 of them at scan inputs. A shorter link carries less wire delay, and on the links that join two
leaves that delay covered part of the skew between them, so hold repair pads more of those links. The order was
not kept, because the hold buffers rose and setup lost 3.8 ps. The nearer-end order, which shortens only the
links between leaves, rose by 62 delay cells at the clock tree stage already and was stopped after global route.
