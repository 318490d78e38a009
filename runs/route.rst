Routing and finish
==================

The routing stage (``make route``, flow/route.tcl) routes globally, repairs setup and hold on the routed wire
estimates, repairs antennas and routes in detail. The finish stage (``make finish``, flow/finish.tcl and
flow/gds.py) fills the rows, checks antennas and the grid, extracts parasitics for both corners and streams the
GDS with KLayout and the platform's layer map. These are the first two routed runs, at LANES = 6, on the frozen
RTL and before the clock gates were split, and they describe the block as it was then.

Scan enable net
---------------

The first routed run never wrote its database. Detailed routing ended clean after 55 minutes, and the antenna
check that followed was still running 30 minutes later, inside one thread::

    #0  ant::findNodesWithIntersection(...)
    #1  ant::AntennaChecker::Impl::saveGates(odb::dbNet*, ...)
    #6  ant::AntennaChecker::Impl::checkAntennas(odb::dbNet*, int, bool)

The largest signal net was scan_en, with 7,458 pins on one unbuffered net. The functional constraints hold
scan_en at 0, so repair_design had seen a constant and left it alone, although the shift mode switches it at
200 MHz. The placement stage now releases scan_en for repair_design, with a fanout limit of 40, and it became a
buffered tree of 308 buffers over 58 nets. The database is also written before any check that follows detailed
routing. In the second run the whole finish stage, antenna check included, took 2 minutes, and the check found nothing.

Congestion
----------

Global routing ended with no overflow on any layer, with M2 the most used layer at about a third of its
resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              464387        159044           34.25%             0 /  0 /  0
    M3              630173        143323           22.74%             0 /  0 /  0
    Total          2762832        406278           14.71%             0 /  0 /  0

Detailed routing of the second run took 42 minutes on 8 threads, from 12,797 markers after the first pass to none,
with 236,986 um of wire and 542,265 vias.

Timing
------

=======================================  ========  ========  =========  ===========
Point in the second run                  WNS (ps)  TNS (ns)  Hold (ps)  clk WNS (ps)
=======================================  ========  ========  =========  ===========
after the clock tree                     -107.0    -0.14     5.8        --
after global route                       -87.4     -2.31     -2.5       -30.6
after repair on global route             -132.2    -0.29     3.3        -29.8
after detailed route, extracted          -39.2     -0.04     -1.5       1.2
=======================================  ========  ========  =========  ===========

The figures up to global route use estimated parasitics, and the last row uses the flow's own extraction with
the platform's rules. The worst path overall, from scan_in[0] to the scan input of u_ahb.read_ctrl_reg, is the
functional-mode artefact described in clock-tree.rst. On the main clock group the routed block meets setup by
1.2 ps. Hold misses by 1.5 ps at the fast corner on write data inputs of two SRAMs
(u_datapath.u_tile_buffer.g_bank[2] and g_bank[6], wd_in[30]), where the repair margin of 10 ps did not survive
routing. That figure rests on the SRAM's one typical view and is an estimate.

The clock tree, measured on the extracted block, has an insertion delay of 420.5 ps on clk against 350 and a
skew of 103.7 ps against 80. hclk has 107.8 ps and 3.8 ps.

What was not run
----------------

The area after fill is 11,250 um2 of cells and macros over 19,906 um2 of core (57% as OpenROAD counts it, taps
included). These figures come from the flow's own reports. Sign-off's extraction, DRC and LVS are separate and
are recorded with the sign-off run.

Second full run
---------------

The flow was run again from placement with the scan enable buffered, the ports that the scan stitch connects
given buffers, upsized clock gates, the shift hold repair and a slew repair with a 15% margin after global route.
Global routing again ended without overflow (14.9% of resources used), and detailed routing took 38 minutes to
no markers, with 238,923 um of wire and 543,518 vias. The whole run from placement to GDS took 53 minutes.

=======================================  ========  ========  =========  ===========
Point                                    WNS (ps)  TNS (ns)  Hold (ps)  clk WNS (ps)
=======================================  ========  ========  =========  ===========
after the clock tree                     -69.5     -0.13     12.9       --
after global route                       -61.4     -2.47     5.3        --
after repair on global route             -88.2     -0.31     12.8       -46.8
after detailed route, extracted          -17.6     -0.03     4.6        -17.6
=======================================  ========  ========  =========  ===========

The worst endpoint after extraction is u_weights/y_result[41]_reg in the weight generator. The scan input path
that led the first run now meets by 14.2 ps.
