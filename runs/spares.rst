Spare cells in both layouts
===========================

Both configurations were built again with spare cells (flow/spares.tcl, doc/plan.rst, section *Identification
register on spare cells*) and signed off as the bases of release 1.2. The runs were ``make signoff`` and ``make
signoff LANES=12`` in the working build with the flow of commit c3e30f0 and the RTL and testbench of releases 1.0
and 1.1, side by side at eight threads each. Synthesis, floorplan, grid, scan swap and global placement were taken
from the working build, whose stamps matched, and every stage from the spare cells on was run.

.. image:: base_placement.png
   :width: 600

.. image:: base_placement_lanes12.png
   :width: 600

The pictures are the placed bases at six and twelve lanes, with each spare cluster framed in magenta (weight
generator orange, MAC array blue, register file green). The field of clusters along the south edge lies over the
AHB slave's registers, which sit on the south edge by the ``hrdata`` pins; the grid clusters keep out of the SRAM
row, and none stands in the register file.

Population
----------

From the spare stage's log (build/flow/place/spares.log and its twin at twelve lanes):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - LANES = 6
     - LANES = 12
   * - cells of a cluster
     - NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1, XOR2x1, AO22x1, 2 SDFHx1, TIEHIx1, TIELOx1 (LVT)
     - same
   * - grid points (30 um), in the SRAM row, in the field, kept
     - 24, 8, 3, 13
     - 24, 8, 3, 13
   * - field points (8 um), kept
     - 30, 28
     - 36, 36
   * - clusters, spare cells, spare flops
     - 41, 451, 82
     - 49, 539, 98
   * - share of the standard cells after global placement
     - 0.85% of 53,000
     - 0.85% of 63,602
   * - clusters and logic gates within 20 um of the slave
     - 25, 175
     - 33, 231
   * - register file tiles kept clear (densest quarter)
     - 16 of 64, 61% and over
     - 20 of 80, 59% and over
   * - tiles of the weight generator's 50 worst paths kept clear
     - 51
     - 37
   * - utilisation after detailed placement
     - 54% (53% without spares)
     - 55% (54% without spares)

Two field points at six lanes found no tile within 4 um that was free of another cluster and of the kept-clear
tiles, and were left out.

Against the releases
--------------------

Placement and tree-stage figures were compared with the same stages built without spare cells from the same
global placement (commit 22a7b70's flow in a scratch build): worst setup -4.2 and -5.0 ps after the tree's repair
in both, TNS -6.6 against -5.8 ps and -17.3 against -17.3 ps, ``clk`` insertion and skew 331.1/65.0 and 336.5/70.5 ps
in both, 1,198 against 1,195 and 1,301 against 1,302 hold buffers. The sign-off figures below are the bases'
``make signoff`` runs and the releases' as recorded (README, sections Targets and Derivative at LANES = 12).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Base, 6 lanes
     - Release 1.1
     - Base, 12 lanes
   * - setup at SS
     - +12.96 ps
     - +14.24 ps
     - +15.39 ps
     - +15.41 ps
   * - hold at FF
     - +6.71 ps
     - +6.48 ps
     - +7.41 ps
     - +7.62 ps
   * - ``clk`` insertion, skew
     - 311.0, 71.7 ps
     - 315.0, 74.1 ps
     - 309.1, 66.4 ps
     - 308.6, 66.6 ps
   * - ``hclk`` insertion, skew
     - 93.7, 5.0 ps
     - 93.6, 5.0 ps
     - 98.2, 6.2 ps
     - 98.2, 6.1 ps
   * - SLVT share
     - 4.7%
     - 4.7% (2,706 of 57,007)
     - 4.3%
     - 4.3% (2,933 of 67,927)
   * - cells, finished (taps and fillers aside)
     - 56,630
     - 57,007
     - 67,527 placed
     - 67,927
   * - cell area
     - 8,341.1 um2
     - 8,409.4 um2
     - 9,806.1 um2
     - 9,886.4 um2
   * - wire length
     - 252,455 um
     - 252,853 um
     - 306,496 um
     - 306,964 um
   * - power at TT (estimate)
     - 60.86 mW
     - 60.86 mW
     - 75.10 mW
     - 75.10 mW
   * - static drop, VDD and VSS (estimate)
     - 0.74%, 0.78%
     - 0.74%, 0.80%
     - 0.76%, 0.79%
     - 0.76%, 0.79%

Neither base lost margin. Setup is the weight generator's as before (``scaled_sum[0][11]`` to ``weight_x[40]`` at
six lanes, ``scaled_carry[0][9]`` to ``weight_x[41]`` at twelve). The six-lane ``clk`` skew rose by 2.4 ps to
74.1 ps, 5.9 ps inside its limit, and its insertion by 4.0 ps; the tree-stage figures were equal, so the change
came with routing and was not traced further. At six lanes the finished count grew by 377 cells for the 451 spare cells, and the cell area by 68 um2
(the release's count of 56,630 and the derivative's placed count of 67,527 were taken at different stages, so the
derivative's growth is not stated).

Sign-off
--------

Both runs gave SIGNOFF PASS with 29 checks passed, ``record`` among them against release 1.0's and 1.1's rows,
and every own check passed (scan, xcheck, floorplan, clock, vt)::

    SIGNOFF PASS resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS resampler_lanes12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Routing ended with no marker in both (0 of 56,738 and 0 of 67,569 signal nets open), and LVS and DRC passed.
``make spare-checks`` and ``make spare-checks LANES=12`` on the placed bases passed each check on the base and
failed it on the bad copy. At six lanes the stitcher reported "flop beat_count[0]_reg is on no chain", the floorplan
check "7371 of 7372 scan flops are on a chain", the views' scan report check 7,372 scan flops in the netlist against
7,371 listed, and the placement check 85 unclocked register pins with the ordinary flop's among them; at twelve
lanes the same with 8,111 against 8,110 and 99 unclocked pins.

Not checked: the spare cells themselves were not simulated (their outputs are open and their flops unclocked,
so no check reaches them), and the scratch build without spares was taken only to the tree stage.
