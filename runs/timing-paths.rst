Remaining long paths after placement
====================================

The trial netlist was taken through placement, the clock tree and global routing with setup repair at each
stage (``make route`` on the frozen RTL, commit 9459acf, started at 16:48 with the scan enable buffered in
placement). The figures below are from that run's report after global routing and repair
(build/flow/route/repaired.rpt), at SS with 5% OCV, 28 ps of uncertainty, propagated clocks, scan flops and clock
gates in::

    worst slack max -132.2
    tns max -291.4
    worst slack min 3.3

    max_delay/setup group path delay
    u_ahb.read_ctrl_reg/SI (SDFHx1_ASAP7_75t_L)  906.06 1038.30 -132.24 (VIOLATED)

    max_delay/setup group clk
    u_weights/weight_x[41]_reg/D (SDFHx1_ASAP7_75t_L) 1281.18 1310.94  -29.76 (VIOLATED)
    u_weights/y_result[41]_reg/D (SDFHx1_ASAP7_75t_L) 1291.45 1310.92  -19.47 (VIOLATED)
    u_weights/weight_x[40]_reg/D (SDFHx1_ASAP7_75t_L) 1281.17 1300.45  -19.27 (VIOLATED)
    req_ready_reg/D (SDFHx1_ASAP7_75t_L) 1275.66 1288.95  -13.29 (VIOLATED)
    u_weights/y_result[40]_reg/D (SDFHx1_ASAP7_75t_L) 1291.67 1300.46   -8.78 (VIOLATED)
    u_weights/lanes[3].unit.inverse[16]_reg/D (SDFHx1_ASAP7_75t_L) 1292.68 1300.46   -7.77 (VIOLATED)
    u_weights/series_term[31]_reg/D (SDFHx1_ASAP7_75t_L) 1273.25 1280.85   -7.59 (VIOLATED)

Every path on the main clock is within the 47 ps (5% of the period) that the trial aimed at. The one path beyond
it is a scan path, and the run continues into detailed routing.

===================================  ========  ==============================================================
Path                                 Slack     Cause and planned fix
===================================  ========  ==============================================================
scan_in[0] to u_ahb.read_ctrl_reg/SI -132 ps   The first chain starts with the fabric clock's flops at the
                                               south-west corner, while its scan input pin is on the north
                                               edge. In the functional mode the pin has the 472 ps scan input
                                               budget, and because the capturing flop is on ``hclk`` the path
                                               also falls under the 943 ps bound between the clocks, which
                                               leaves 471 ps for about 200 um of wire. The SI pin has no effect
                                               while ``scan_en`` is 0. Planned fix in the scan stitch: start
                                               each chain at the flop nearest its own scan pin, so the pin's
                                               first flop is a main clock flop beside it.
weight_x[41:40], y_result[41:40]     -30 ps    The last weight generator stage adds the carry-save halves of
                                               each normalised weight (33 bits), rounds it and forms the
                                               centre tap's residual from the five rounded weights in one
                                               cycle. Planned RTL fix: form the residual one stage later. The
                                               vertical weights already wait two cycles in ``y_result`` before
                                               they reach the MAC array, so their residual fits there without a
                                               cycle; the horizontal residual moves into the MAC array's weight
                                               capture.
req_ready_reg/D                      -13 ps    The ready register's enable term combines the credit count, the
                                               request interval count and the fill state. Planned fix: repair
                                               by sizing at the clock tree stage, or a registered credit-free
                                               flag.
weight generator multiplies          -8 ps     The reciprocal, series and square stages are at their limit
                                               after the two added stages (runs/weight-generator-pipeline.rst).
                                               Planned fix: SLVT on these stages, which the 35% limit allows
                                               (the block uses 2.0%).
===================================  ========  ==============================================================

Hold at FF was +3.3 ps after repair. What this run did not reach: detailed routing, extraction and sign-off
timing, which are the next stages of the same run.

These are the paths of the frozen RTL, and the fixes are those planned at the time. The centre tap's residual was
later changed in the RTL in another form (commit 6ea5d41, run record *Closing setup on the routed block*), and the
chains still start with the fabric clock's flops. In the sign-off of the working build at commit 6c62962 (run
record *Scan chains ordered on the clock tree*), the scan input path had +73.3 ps at SS and the worst path of the
block +13.0 ps, in the weight generator.
