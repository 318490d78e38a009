Worst paths of the finished block
=================================

The figures below are from the finished block of the release run, ``make signoff`` from a fresh clone of
commit 3618d5c (RTL 6ea5d41), which gave SIGNOFF PASS (runs/signoff-runs.rst, section Release run). ``make
paths`` was run at commit 2677d19 with ``PATHS_DB`` and ``PATHS_SPEF`` naming that build's database and the
flow's own extraction. It reads the Liberty of each corner with the SRAM's one typical view and the committed
constraints of each mode, runs scripts/worst_paths.tcl once for each mode and corner, setup at SS (0.63 V,
100 C) and hold at FF, and writes the tables below to build/flow/paths/worst_paths.rst. The four sessions took
2 minutes 29 seconds on four threads. Every slack includes the 5% derates, the SRAM's 10%, and the clock
uncertainty (28 ps for setup, 8 ps for hold). The script was first written and run on the working build of the
chains-on-tree run, whose block is the same, and gave the same rows.

Depth counts the cells on the data path after the launching register, buffers and delay cells included, and
Buffers counts those of them that only buffer or delay (``BUF*``, ``HB*``). A figure marked "SRAM estimate"
starts or ends at an SRAM, whose one typical view (0.7 V, 25 C) is read at both corners with twice the derate,
so its setup and hold there are estimates. Every other figure is measured on the extracted layout.

Units
-----

The unit of a register is found from its name. Synthesis keeps the weight generator, the register file and the
MAC array as modules and flattens the rest, so a name starts with its path of RTL instances, with ``/`` or
``.`` between them (``u_weights/lanes[3].unit.square[27]_reg``, ``u_datapath.u_mac_array/...``). The first
instance gives the unit, and under ``u_datapath`` the second. A register that drives an output port of its
module takes the name of the net one level up (``fill_texels[13]_reg``, ``res_valid_reg``), and the script
finds the instance that drives that net from the port connections in rtl/resampler.sv and
rtl/sample_datapath.sv. Scan lockup latches and scan output buffers belong to the scan chain. The names are
those of the plan's table of units, and ``u_counters`` (the sample and stall counters) is called counters.

Agreement with sign-off
-----------------------

The sign-off run on the working build's block wrote its own reports (timing, modes func and shift, corners SS and FF).
Each worst slack below is read from the first path of its report.

============================  ==========  ==========  ==========
Figure                        make paths  signoff     Difference
============================  ==========  ==========  ==========
Setup, func, SS, clk          13.0 ps     13.0 ps     0.0 ps
Setup, func, SS, hclk         766.2 ps    766.2 ps    0.0 ps
Setup, func, SS, path delay   73.3 ps     73.3 ps     0.0 ps
Hold, func, FF, clk           6.7 ps      6.7 ps      0.0 ps
Hold, func, FF, hclk          13.5 ps     13.5 ps     0.0 ps
Setup, shift, SS, path delay  897.4 ps    897.4 ps    0.0 ps
Setup, shift, SS, clk         1,987.7 ps  1,987.7 ps  0.0 ps
Hold, shift, FF, clk          6.7 ps      6.7 ps      0.0 ps
============================  ==========  ==========  ==========

The first path of each report has the same startpoint and endpoint as here, and the unrounded setup slack at
SS in func is 12.961 ps in both. The sign-off command extracts the layout again for each corner. Its SPEF
for SS is identical to the flow's final SPEF apart from the date, the hierarchy divider (``|`` for ``/``) and
the escaping of ``/`` in names, and its SS, TT and FF files are identical to each other, since the kit has
one set of extraction rules.

The first run of the script gave 5.3 ps of hold and 1,994.3 ps of setup in shift, against 6.7 ps and
1,987.7 ps. In shift ``scan_en`` holds every clock gate's SE pin at 1, and OpenSTA passes no rising edge
through an ICG whose SE is held at 1, so every register behind a gate was left without a clock. The mean
clock arrival that the constraints measure then moved, and the port delays counted from another register
(``u_datapath.gather_read_reg`` instead of ``u_weights/pairs[0].phase_product.product_carry[16]_reg`` at
FF). The script now holds the gates' SE pins at 0 in shift before it reads the constraints, so the clock
reaches those registers through the gate's arc, and the figures then equal sign-off's.

Worst slack of each path group
------------------------------

==========  ===================  ====================  =================  ==================
Group       Setup, func, SS      Setup, shift, SS      Hold, func, FF     Hold, shift, FF
==========  ===================  ====================  =================  ==================
clk         13.0                 1,987.7               6.7                6.7
hclk        766.2                2,016.2               13.5               13.5
path delay  73.3                 897.4                 none               none
==========  ===================  ====================  =================  ==================

Slacks are in ps. The asynchronous and gated clock groups hold no path in either mode, and the path delay
group has no hold check, because every bounded path is false for hold.

Setup at SS, mode func
----------------------

==============================================  ============================================  ==========  =====  =======  ================  ========
Startpoint                                      Endpoint                                      Slack (ps)  Depth  Buffers  Unit              Basis
==============================================  ============================================  ==========  =====  =======  ================  ========
``u_weights/scaled_sum[0][11]_reg``             ``u_weights/weight_x[40]_reg/D``              13.0        24     0        weight generator  measured
``u_weights/scaled_sum[0][11]_reg``             ``u_weights/y_result[40]_reg/D``              17.2        24     0        weight generator  measured
``u_weights/lanes[3].unit.distance[7]_reg``     ``u_weights/lanes[3].unit.square[27]_reg/D``  17.7        25     2        weight generator  measured
``u_weights/pass[1]_reg``                       ``u_weights/sum[15]_reg/D``                   18.4        22     2        weight generator  measured
``u_weights/lanes[2].unit.product_sum[2]_reg``  ``u_weights/lanes[2].unit.weight[1]_reg/D``   19.3        24     0        weight generator  measured
``u_weights/lanes[3].unit.distance[7]_reg``     ``u_weights/lanes[3].unit.square[26]_reg/D``  19.8        26     3        weight generator  measured
``u_weights/lanes[2].unit.product_sum[2]_reg``  ``u_weights/lanes[2].unit.weight[14]_reg/D``  20.0        24     0        weight generator  measured
``u_weights/lanes[1].unit.distance[10]_reg``    ``u_weights/lanes[1].unit.square[27]_reg/D``  20.5        22     1        weight generator  measured
``u_weights/pass[1]_reg``                       ``u_weights/sum[14]_reg/D``                   20.6        23     3        weight generator  measured
``u_weights/lanes[2].unit.product_sum[2]_reg``  ``u_weights/lanes[2].unit.weight[15]_reg/D``  20.8        25     1        weight generator  measured
==============================================  ============================================  ==========  =====  =======  ================  ========

The ten worst endpoints are all in the weight generator, within 8 ps of each other, in four kinds of stage:
the centre tap's residual (``weight_x[40]``, ``y_result[40]``), which adds the upper halves and rounding
carries of five taps in one 14-bit sum; the 14 x 14 square of the tap distance; the signed sum of the six taps
of an axis; and the carry-save add and variable shift that form a tap's weight. The worst register input of
every other unit lies further off:

===================  ================  ==============================================================  ==============================================================  =====  =============
Endpoint unit        Worst slack (ps)  Startpoint                                                      Endpoint                                                        Depth  Basis
===================  ================  ==============================================================  ==============================================================  =====  =============
weight generator     13.0              ``u_weights/scaled_sum[0][11]_reg``                             ``u_weights/weight_x[40]_reg/D``                                24     measured
MAC array            25.2              ``u_datapath.u_mac_array/g_lane[4].u_lane.partial_sum[2]_reg``  ``u_datapath.u_mac_array/g_lane[4].u_lane.product[29]_reg/D``   21     measured
result FIFO          39.1              ``res_ready``                                                   ``res_valid_reg/D``                                             11     measured
port arbiter         41.2              ``fill_valid``                                                  ``req_ready_reg/D``                                             10     measured
fill writer          61.9              ``fill_valid``                                                  ``beat_count[8]_reg/D``                                         10     measured
AHB slave            73.3              ``scan_in[0]``                                                  ``u_ahb.u_ack_sync.stage_meta_reg/SI``                          2      measured
register file        79.1              ``u_datapath.rotation[0]_reg``                                  ``u_datapath.u_window_regfile/entry[7][99]_reg/D``              8      measured
counters             126.6             ``u_counters.samples[0]_reg``                                   ``u_counters.samples[31]_reg/D``                                10     measured
request front end    240.6             ``req_valid``                                                   ``u_front_end.request_valid_reg/D``                             4      measured
tile buffer          243.5             ``scan_in[6]``                                                  ``u_datapath.bank_data[229]_reg/SI``                            2      measured
tile buffer SRAM     384.5             ``fill_write_reg``                                              ``u_datapath.u_tile_buffer.g_bank[3].u_sram.u_ram/addr_in[4]``  5      SRAM estimate
enable synchroniser  485.4             ``ctrl_enable_reg``                                             ``u_enable_sync.stage_meta_reg/D``                              5      measured
gather sequencer     546.9             ``main_running_reg``                                            ``u_datapath.gather_read_reg/D``                                5      measured
reset synchroniser   684.9             ``u_weights/pairs[0].distance_sine.base[3]_reg``                ``u_reset_sync.stage_first_reg/SI``                             1      measured
scan chain           1129.2            ``u_ahb.read_data[26]_reg``                                     ``scan_lockup_0_45/D``                                          0      measured
===================  ================  ==============================================================  ==============================================================  =====  =============

The SRAM read does not limit the block. A separate query in the same session (``report_checks -from`` the
SRAMs) gave 633.9 ps of slack from ``g_bank[0]`` to ``u_datapath.bank_data[8]_reg/D``, with 239.8 ps from
clock to ``rd_out`` and no cell between the macro and the register (an SRAM estimate).

If the clock were pushed, the weight generator would go first. The block has one cycle of latency to spare
(31 of 32 in the bench), which would go to the residual, formed one stage after the rounded taps. The square
of the distance would next be kept in carry-save form, as the product already is. The MAC lane's final add
(``partial_sum`` to ``product``) comes 12 ps behind. The two port paths (``res_ready`` to
``res_valid`` and ``fill_valid`` to ``req_ready``) would need the ready decisions taken from registered
inputs, at a cycle of latency on each handshake.

Setup at SS, mode shift
-----------------------

=============  ==================================  ==========  =====  =======  ==========================  ========
Startpoint     Endpoint                            Slack (ps)  Depth  Buffers  Unit                        Basis
=============  ==================================  ==========  =====  =======  ==========================  ========
``rst_n``      ``u_reset_sync.stage_first_reg/D``  897.4       1      1        port to reset synchroniser  measured
``req_valid``  ``req_ready_reg/D``                 1987.7      9      2        port to port arbiter        measured
``req_valid``  ``u_arbiter.claimed[4]_reg/D``      2009.1      9      2        port to port arbiter        measured
``hready``     ``u_ahb.read_data[23]_reg/D``       2016.2      9      3        port to AHB slave           measured
``hready``     ``u_ahb.read_data[20]_reg/D``       2016.7      9      3        port to AHB slave           measured
=============  ==================================  ==========  =====  =======  ==========================  ========

The next five rows are ``hready`` to the other AHB read data registers, up to 2,018.0 ps. The worst path is
the reset input's bound of one functional period (943 ps), which shift keeps. Below it, every path starts at
an input port, whose 2.5 ns budget in shift leaves half of the 5 ns tester period. The scan data has more
room: the worst scan input (``SI``) of a unit has 2,270.7 ps (``scan_in[5]`` into the weight generator) and
the lockup latch 2,379.2 ps. A faster shift clock would first meet the fixed 2.5 ns port budgets.

Hold at FF, mode func
---------------------

=================================  =============================================================  ==========  =====  =======  ==========================  =============
Startpoint                         Endpoint                                                       Slack (ps)  Depth  Buffers  Unit                        Basis
=================================  =============================================================  ==========  =====  =======  ==========================  =============
``res_ready``                      ``u_result_fifo.head[3]_reg/D``                                6.7         3      1        port to result FIFO         measured
``fill_texels[13]_reg``            ``u_datapath.u_tile_buffer.g_bank[0].u_sram.u_ram/wd_in[13]``  9.5         2      1        fill writer to tile buffer  SRAM estimate
``fill_data[95]``                  ``fill_texels[95]_reg/D``                                      9.6         2      2        port to fill writer         measured
``u_front_end.window[7][21]_reg``  ``u_front_end.window[8][21]_reg/D``                            9.6         1      0        request front end           measured
``u_front_end.window[8][22]_reg``  ``u_front_end.window[9][22]_reg/D``                            9.7         1      0        request front end           measured
``fill_texels[13]_reg``            ``u_datapath.u_tile_buffer.g_bank[4].u_sram.u_ram/wd_in[13]``  9.8         2      1        fill writer to tile buffer  SRAM estimate
``fill_data[59]``                  ``fill_texels[59]_reg/D``                                      10.3        2      2        port to fill writer         measured
``u_front_end.window[7][5]_reg``   ``u_front_end.window[8][5]_reg/D``                             10.4        1      0        request front end           measured
``fill_data[1]``                   ``fill_texels[1]_reg/D``                                       10.4        2      2        port to fill writer         measured
``hresetn``                        ``snapshot_request_reg/D``                                     13.5        2      1        port to AHB slave           measured
=================================  =============================================================  ==========  =====  =======  ==========================  =============

Hold is limited at the ports and at the SRAM inputs. The input ports have a minimum delay of 0 from the mean
clock arrival, so a port register clocked after the mean loses the difference: ``u_result_fifo.head[3]_reg``
is clocked at 171.4 ps against the reference register's 154.3 ps. The SRAM write data from ``fill_texels``
reaches ``wd_in`` through one buffer, against a hold time from the typical view. The request front end's
window pipeline is a register-to-register shift with no cell between stages. In the other units the worst
hold lies on scan links (``SI``), from 11.3 ps (weight generator, from ``scan_in[7]``) to 18.0 ps (port
arbiter). Hold does not move with the period, so a faster clock changes these figures only through the tree. The first thing to try would be to
make the SRAM input hold a measured figure, from a view at the fast corner, before any margin is spent on it.

Hold at FF, mode shift
----------------------

The ten worst hold endpoints in shift are exactly those of func, with the same slacks, and so is the worst of
each group. The timer checks hold at a scan flop's ``D`` pin whatever ``scan_en`` selects, the scan links are
checked in both modes, and the clock tree is the same, so the same paths bind.

Not checked
-----------

The typical corner was not read. Output ports are not in the table of each unit's worst register input, although
they appear among the worst endpoints when they bind. The agreement with sign-off above was read from the
reports of the working build's sign-off run on the same block. Of the release run's reports, only the first
slack of setup and hold in each mode was read, and each equals the working build's.
