Clock tree and hold repair
==========================

The clock tree stage (``make cts``, flow/cts.tcl) builds both trees from a BUFx24 root buffer beside the clock
pins at the south-west corner, with BUFx12, BUFx8 and BUFx4 buffers and clock wires estimated on M5. The SRAM
clock pins are taken off the net before the tree is built and joined to it afterwards. Setup is then repaired,
and hold with a 10 ps margin at the fast corner. These runs set how the scan enable is held during repair, which
cells repair hold, and where the SRAMs join the tree. They describe the tree before the clock gates were split, when
it missed its limits. The run records *Clock gates split beside their registers* and *Closing setup on the routed
block* give the tree that followed.

Scan enable during repair
-------------------------

In the first run scan_en was left free for the whole stage, so that the stitched shift paths would get hold
repair. Its input delay of 472 ps then made the scan enable fan-out to every flop a setup path, and repair started
from the scan enable pins::

    0* | ... | -400.344 | -131263.9 | -103128.1 | 2402 | u_ahb.read_data\[24\]_reg/SE

In the functional mode that sign-off times, scan_en is held at 0, so the flow now repairs setup with the
constraints as written and releases scan_en (unset_case_analysis) for the hold repair alone. The worst setup
endpoint moved to the weight generator at -276 ps before repair.

Hold cells
----------

With the platform's list of barred cells, which holds back the HB delay cells, hold repair inserted 7,391 buffers
(4.2% of the area) at LANES = 12. The delay cells HB1xp67 to HB4xp67 are now freed for hold repair only, and the
same design took 3,404 (2.8%). The worst hold endpoints are SRAM inputs, whose 50 ps hold check (from the
SRAM's one typical view, so an estimate) needs several cells each, and scan inputs stitched from a neighbouring flop.

SRAM clock pins
---------------

========================================  ===========  ==============  ==========  ==========
SRAM connection                           LANES        SRAM arrival    Insertion   Skew
========================================  ===========  ==============  ==========  ==========
nearest ungated leaf net                  12           not reported    --          --
BUFx4 per pair on the nearest tree net    6            511.7 ps        511.7 ps    107.6 ps
BUFx12 per pair, arrival matched          6            372.9-386.8 ps  478.6 ps    100.3 ps
========================================  ===========  ==============  ==========  ==========

Hanging all eight macros on the nearest leaf of the flops' own tree put them on one net 46 to 94 um from its
driver. A buffer for each facing pair, in its channel beside the clock pins, took the nearest tree net instead,
which turned out to be the end of a latency-balancing delay chain. Driving 51 fF of macro pins, its BUFx4 slewed at
166 ps, and the macros became the latest sinks at 511.7 ps::

    1    0.9   10.3   20.8 1269.5 ^ delaybuf_34_clk/Y (BUFx12_ASAP7_75t_L)
    3    7.8   17.5   23.8 1293.3 ^ delaybuf_35_clk/Y (BUFx12_ASAP7_75t_L)
    2   51.2  165.8   94.0 1387.3 ^ sram_clock_0/Y (BUFx4_ASAP7_75t_L)

The pair buffer is now a BUFx12, and it hangs from the tree net whose arrival, plus 30 ps for the buffer, comes
closest to the mean arrival at the registers, with distance as the tie-break. The macros then arrive within 18 ps
of their 390.5 ps target and are no longer the latest sinks.

Figures
-------

The last run (LANES = 6) ended the stage at -47.9 ps on the main clock group and -112.7 ps overall, with 5.3 ps of
hold slack and 3,895 hold buffers. The overall worst path runs from scan_in[0] to the scan input of an hclk flop,
u_ahb.read_ctrl_reg, under the one-period bound between the clocks; it exists only because the first chain starts
in the fabric domain.

The tree misses both of its targets. The insertion delay on clk is 478.6 ps against 350, and the skew 100.3 ps
against 80, measured by flow/clock_report.tcl as the late rising arrival at the slow corner, derates included. In
the run before the M5 estimates, a typical path spent 170 ps from the pin to the tree's first branch (the wire from
the corner to the centre of the sinks), then passed four buffer levels, a clock gate and two more levels below it. hclk meets both, at 113.6 ps and
2.8 ps. Routed parasitics have not been read yet, so these are estimates.

Clock gates and shift hold
--------------------------

Synthesis infers ICGx1 gates, and a gate of the weight generator drives a subtree of up to 324 flops. Its output
slewed at 81 ps into the subtree's first buffer. The clock tree stage now swaps every gate for ICGx4 (same pins,
0.306 um2 against 0.262) before the tree is built. On the extracted block this took the insertion delay on clk
from 420.5 ps to 388.5 ps and the skew from 103.7 ps to 94.5 ps. Both are still over their limits of 350 and 80 ps.

Sign-off also timed hold in the shift mode, where clk and hclk come from one tester source, and found the
crossing from snapshot_request_reg to the first stage of u_counters.u_request_sync 247 ps short at SS, since the
hclk tree (108 ps) is far shorter than the clk tree. The functional constraints check no hold across the two
clocks, so the flow's repair never saw it. The stage now repairs hold a second time under the shift constraints
(flow/shift_hold.tcl), which inserted 11 delay cells on 5 endpoints. The hold margin went from 10 to 15 ps, after
the first routed block ended 1.5 ps short at two SRAM write data pins.
