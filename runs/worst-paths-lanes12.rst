Worst paths of the derivative
=============================

The tables below were written by ``make paths LANES=12`` (scripts/worst_paths.tcl) on the finished block of
the run that signed the derivative off (flow of commit 7d9b1b3, runs/closure-lanes12.rst) and are copied here
unchanged. Slacks are in ps; "SRAM estimate" marks a path that touches an SRAM, whose view is typical only. The
first pass's tables, with the miss at ``weight_x[41]``, are in the history of this file at commit b33f1ce.

Setup at SS, mode func
~~~~~~~~~~~~~~~~~~~~~~

============  ================  ================================  ========
Path group    Worst slack (ps)  Endpoint                          Basis
============  ================  ================================  ========
clk           15.4              ``u_weights/weight_x[41]_reg/D``  measured
hclk          718.0             ``u_ahb.read_data[0]_reg/D``      measured
asynchronous  none
path delay    82.5              ``u_ahb.read_ctrl_reg/SI``        measured
gated clock   none
============  ================  ================================  ========

==============================================  ============================================  ==========  =====  =======  ================  ========
Startpoint                                      Endpoint                                      Slack (ps)  Depth  Buffers  Unit              Basis
==============================================  ============================================  ==========  =====  =======  ================  ========
``u_weights/scaled_carry[0][9]_reg``            ``u_weights/weight_x[41]_reg/D``              15.4        27     0        weight generator  measured
``u_weights/scaled_carry[0][9]_reg``            ``u_weights/y_result[40]_reg/D``              17.0        27     0        weight generator  measured
``u_weights/lanes[2].unit.distance[1]_reg``     ``u_weights/lanes[2].unit.square[20]_reg/D``  19.4        25     3        weight generator  measured
``u_weights/scaled_carry[0][9]_reg``            ``u_weights/y_result[39]_reg/D``              19.7        26     0        weight generator  measured
``u_weights/lanes[3].unit.distance[3]_reg``     ``u_weights/lanes[3].unit.square[21]_reg/D``  19.7        25     2        weight generator  measured
``u_weights/lanes[3].unit.product_sum[2]_reg``  ``u_weights/lanes[3].unit.weight[4]_reg/D``   21.4        28     1        weight generator  measured
``u_weights/lanes[2].unit.distance[9]_reg``     ``u_weights/lanes[2].unit.square[27]_reg/D``  21.9        26     2        weight generator  measured
``u_weights/scaled_carry[0][9]_reg``            ``u_weights/weight_x[37]_reg/D``              22.0        26     0        weight generator  measured
``u_weights/lanes[3].unit.product_sum[2]_reg``  ``u_weights/lanes[3].unit.weight[10]_reg/D``  22.0        28     1        weight generator  measured
``u_weights/lanes[2].unit.distance[9]_reg``     ``u_weights/lanes[2].unit.square[26]_reg/D``  22.4        26     2        weight generator  measured
==============================================  ============================================  ==========  =====  =======  ================  ========

===================  ================  ==========================================================  ==============================================================  =====  =============
Endpoint unit        Worst slack (ps)  Startpoint                                                  Endpoint                                                        Depth  Basis
===================  ================  ==========================================================  ==============================================================  =====  =============
weight generator     15.4              ``u_weights/scaled_carry[0][9]_reg``                        ``u_weights/weight_x[41]_reg/D``                                27     measured
MAC array            23.0              ``u_datapath.u_mac_array/g_lane[0].u_lane.product[8]_reg``  ``u_datapath.u_mac_array/g_row_sum[0].row_held[19]_reg/D``      20     measured
port arbiter         40.2              ``fill_valid``                                              ``req_ready_reg/D``                                             10     measured
fill writer          47.0              ``fill_valid``                                              ``beat_count[8]_reg/D``                                         10     measured
result FIFO          51.7              ``res_ready``                                               ``u_result_fifo.result_word[5]_reg/D``                          9      measured
AHB slave            82.5              ``scan_in[0]``                                              ``u_ahb.read_ctrl_reg/SI``                                      1      measured
register file        123.4             ``u_datapath.rotation[1]_reg``                              ``u_datapath.u_window_regfile/entry[0][78]_reg/D``              8      measured
counters             130.9             ``u_counters.stalls[0]_reg``                                ``u_counters.stalls[31]_reg/D``                                 10     measured
request front end    228.1             ``scan_in[2]``                                              ``u_front_end.window[8][3]_reg/SI``                             2      measured
tile buffer SRAM     401.2             ``fill_write_reg``                                          ``u_datapath.u_tile_buffer.g_bank[4].u_sram.u_ram/addr_in[4]``  4      SRAM estimate
enable synchroniser  439.9             ``ctrl_enable_reg``                                         ``u_enable_sync.stage_meta_reg/D``                              5      measured
gather sequencer     486.4             ``u_front_end.window_valid[11]_reg``                        ``u_datapath.u_gather_sequencer.even_row_half[1]_reg/D``        4      measured
tile buffer          632.9             ``u_datapath.u_tile_buffer.g_bank[7].u_sram.u_ram``         ``u_datapath.bank_data[241]_reg/D``                             0      SRAM estimate
reset synchroniser   748.9             ``u_reset_sync.stage_second_reg``                           ``main_running_reg/D``                                          1      measured
scan chain           1125.7            ``u_ahb.read_data[29]_reg``                                 ``scan_lockup_0_45/D``                                          0      measured
===================  ================  ==========================================================  ==============================================================  =====  =============

Setup at SS, mode shift
~~~~~~~~~~~~~~~~~~~~~~~

============  ================  ==================================  ========
Path group    Worst slack (ps)  Endpoint                            Basis
============  ================  ==================================  ========
clk           2006.4            ``_7895_/ENA``                      measured
hclk          1968.0            ``u_ahb.read_data[0]_reg/D``        measured
asynchronous  none
path delay    894.1             ``u_reset_sync.stage_first_reg/D``  measured
gated clock   none
============  ================  ==================================  ========

============  ==================================  ==========  =====  =======  ==========================  ========
Startpoint    Endpoint                            Slack (ps)  Depth  Buffers  Unit                        Basis
============  ==================================  ==========  =====  =======  ==========================  ========
``rst_n``     ``u_reset_sync.stage_first_reg/D``  894.1       1      1        port to reset synchroniser  measured
``haddr[2]``  ``u_ahb.read_data[0]_reg/D``        1968.0      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[20]_reg/D``       1969.1      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[3]_reg/D``        1969.9      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[24]_reg/D``       1970.4      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[18]_reg/D``       1970.9      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[19]_reg/D``       1971.1      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[22]_reg/D``       1971.2      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[21]_reg/D``       1971.2      11     3        port to AHB slave           measured
``haddr[2]``  ``u_ahb.read_data[17]_reg/D``       1971.5      11     3        port to AHB slave           measured
============  ==================================  ==========  =====  =======  ==========================  ========

===================  ================  ===================================================  ==================================================================  =====  =============
Endpoint unit        Worst slack (ps)  Startpoint                                           Endpoint                                                            Depth  Basis
===================  ================  ===================================================  ==================================================================  =====  =============
reset synchroniser   894.1             ``rst_n``                                            ``u_reset_sync.stage_first_reg/D``                                  1      measured
AHB slave            1968.0            ``haddr[2]``                                         ``u_ahb.read_data[0]_reg/D``                                        11     measured
port arbiter         2027.6            ``res_ready``                                        ``req_ready_reg/D``                                                 9      measured
result FIFO          2032.7            ``res_ready``                                        ``u_result_fifo.result_word[5]_reg/D``                              9      measured
fill writer          2076.0            ``fill_valid``                                       ``beat_count[8]_reg/D``                                             10     measured
request front end    2179.2            ``req_data[15]``                                     ``u_front_end.request_u[15]_reg/D``                                 3      measured
counters             2207.9            ``res_ready``                                        ``u_counters.sample_event_reg/D``                                   4      measured
register file        2219.2            ``scan_in[4]``                                       ``u_datapath.u_window_regfile/entry[0][95]_reg/SI``                 3      measured
MAC array            2243.0            ``scan_in[5]``                                       ``u_datapath.u_mac_array/g_lane[3].u_lane.partial_sum[29]_reg/SI``  2      measured
weight generator     2259.4            ``scan_in[7]``                                       ``u_weights/scaled_carry[3][9]_reg/SI``                             2      measured
scan chain           2375.7            ``u_ahb.read_data[29]_reg``                          ``scan_lockup_0_45/D``                                              0      measured
tile buffer SRAM     4458.2            ``fill_write_reg``                                   ``u_datapath.u_tile_buffer.g_bank[4].u_sram.u_ram/addr_in[4]``      4      SRAM estimate
gather sequencer     4543.4            ``u_front_end.window_valid[11]_reg``                 ``u_datapath.u_gather_sequencer.even_row_half[1]_reg/D``            4      measured
enable synchroniser  4603.1            ``ctrl_enable_reg``                                  ``u_enable_sync.stage_meta_reg/D``                                  5      measured
tile buffer          4689.9            ``u_datapath.u_tile_buffer.g_bank[7].u_sram.u_ram``  ``u_datapath.bank_data[241]_reg/D``                                 0      SRAM estimate
===================  ================  ===================================================  ==================================================================  =====  =============

Hold at FF, mode func
~~~~~~~~~~~~~~~~~~~~~

============  ================  =======================================  ========
Path group    Worst slack (ps)  Endpoint                                 Basis
============  ================  =======================================  ========
clk           7.4               ``u_result_fifo.entries[1][11]_reg/SI``  measured
hclk          14.6              ``u_ahb.read_data[30]_reg/SI``           measured
asynchronous  none
path delay    none
gated clock   none
============  ================  =======================================  ========

=============================================  =============================================================  ==========  =====  =======  ===============================  =============
Startpoint                                     Endpoint                                                       Slack (ps)  Depth  Buffers  Unit                             Basis
=============================================  =============================================================  ==========  =====  =======  ===============================  =============
``u_weights/sum_reciprocal.base_held[2]_reg``  ``u_result_fifo.entries[1][11]_reg/SI``                        7.4         0      0        weight generator to result FIFO  measured
``u_front_end.window[14][22]_reg``             ``u_front_end.window[15][24]_reg/SI``                          8.9         0      0        request front end                measured
``fill_texels[49]_reg``                        ``u_datapath.u_tile_buffer.g_bank[5].u_sram.u_ram/wd_in[17]``  8.9         2      1        fill writer to tile buffer       SRAM estimate
``fill_texels[49]_reg``                        ``u_datapath.u_tile_buffer.g_bank[1].u_sram.u_ram/wd_in[17]``  9.4         2      1        fill writer to tile buffer       SRAM estimate
``u_ahb.read_data[27]_reg``                    ``u_ahb.read_data[30]_reg/SI``                                 14.6        0      0        AHB slave                        measured
``u_ahb.read_data[11]_reg``                    ``u_ahb.read_data[13]_reg/SI``                                 14.8        0      0        AHB slave                        measured
``u_ahb.read_data[31]_reg``                    ``u_ahb.read_data[29]_reg/SI``                                 14.8        0      0        AHB slave                        measured
``u_ahb.u_ack_sync.stage_meta_reg``            ``u_ahb.ack_seen_reg/SI``                                      15.0        0      0        AHB slave                        measured
``u_ahb.read_data[26]_reg``                    ``u_ahb.read_data[28]_reg/SI``                                 15.1        0      0        AHB slave                        measured
``u_ahb.read_data[14]_reg``                    ``u_ahb.read_data[9]_reg/SI``                                  15.1        0      0        AHB slave                        measured
=============================================  =============================================================  ==========  =====  =======  ===============================  =============

===================  ================  ==============================================================  =============================================================  =====  =============
Endpoint unit        Worst slack (ps)  Startpoint                                                      Endpoint                                                       Depth  Basis
===================  ================  ==============================================================  =============================================================  =====  =============
result FIFO          7.4               ``u_weights/sum_reciprocal.base_held[2]_reg``                   ``u_result_fifo.entries[1][11]_reg/SI``                        0      measured
request front end    8.9               ``u_front_end.window[14][22]_reg``                              ``u_front_end.window[15][24]_reg/SI``                          0      measured
tile buffer SRAM     8.9               ``fill_texels[49]_reg``                                         ``u_datapath.u_tile_buffer.g_bank[5].u_sram.u_ram/wd_in[17]``  2      SRAM estimate
weight generator     10.1              ``u_weights/lanes[2].unit.reciprocal.base[12]_reg``             ``u_weights/lanes[2].unit.reciprocal.base_held[12]_reg/D``     1      measured
fill writer          10.4              ``u_weights/lanes[2].unit.reciprocal.base[12]_reg``             ``fill_texels[58]_reg/SI``                                     0      measured
register file        11.2              ``u_datapath.u_window_regfile/entry[6][94]_reg``                ``u_datapath.u_window_regfile/entry[0][110]_reg/SI``           0      measured
MAC array            13.1              ``u_datapath.u_mac_array/u_vertical_pass.partial_sum[65]_reg``  ``u_datapath.u_mac_array/stage_last[0]_reg/SI``                0      measured
gather sequencer     13.6              ``u_datapath.u_gather_sequencer.fetch_rotation[0]_reg``         ``u_datapath.u_gather_sequencer.capture_rotation[0]_reg/D``    1      measured
counters             13.9              ``u_weights/pairs[0].phase_product.product[18]_reg``            ``snapshot_samples[6]_reg/SI``                                 0      measured
AHB slave            14.6              ``u_ahb.read_data[27]_reg``                                     ``u_ahb.read_data[30]_reg/SI``                                 0      measured
tile buffer          14.8              ``u_datapath.bank_data[236]_reg``                               ``u_datapath.bank_data[240]_reg/SI``                           0      measured
reset synchroniser   15.3              ``u_reset_sync.stage_first_reg``                                ``u_reset_sync.stage_second_reg/SI``                           0      measured
port arbiter         15.8              ``u_weights/series[0][5]_reg``                                  ``u_arbiter.claimed[3]_reg/SI``                                0      measured
enable synchroniser  23.8              ``u_enable_sync.stage_meta_reg``                                ``enable_reg/D``                                               1      measured
scan chain           35.8              ``u_ahb.read_data[29]_reg``                                     ``scan_lockup_0_45/D``                                         0      measured
===================  ================  ==============================================================  =============================================================  =====  =============

Hold at FF, mode shift
~~~~~~~~~~~~~~~~~~~~~~

============  ================  =======================================  ========
Path group    Worst slack (ps)  Endpoint                                 Basis
============  ================  =======================================  ========
clk           7.4               ``u_result_fifo.entries[1][11]_reg/SI``  measured
hclk          14.6              ``u_ahb.read_data[30]_reg/SI``           measured
asynchronous  none
path delay    none
gated clock   none
============  ================  =======================================  ========

=============================================  =============================================================  ==========  =====  =======  ===============================  =============
Startpoint                                     Endpoint                                                       Slack (ps)  Depth  Buffers  Unit                             Basis
=============================================  =============================================================  ==========  =====  =======  ===============================  =============
``u_weights/sum_reciprocal.base_held[2]_reg``  ``u_result_fifo.entries[1][11]_reg/SI``                        7.4         0      0        weight generator to result FIFO  measured
``u_front_end.window[14][22]_reg``             ``u_front_end.window[15][24]_reg/SI``                          8.9         0      0        request front end                measured
``fill_texels[49]_reg``                        ``u_datapath.u_tile_buffer.g_bank[5].u_sram.u_ram/wd_in[17]``  8.9         2      1        fill writer to tile buffer       SRAM estimate
``fill_texels[49]_reg``                        ``u_datapath.u_tile_buffer.g_bank[1].u_sram.u_ram/wd_in[17]``  9.4         2      1        fill writer to tile buffer       SRAM estimate
``u_ahb.read_data[27]_reg``                    ``u_ahb.read_data[30]_reg/SI``                                 14.6        0      0        AHB slave                        measured
``u_ahb.read_data[11]_reg``                    ``u_ahb.read_data[13]_reg/SI``                                 14.8        0      0        AHB slave                        measured
``u_ahb.read_data[31]_reg``                    ``u_ahb.read_data[29]_reg/SI``                                 14.8        0      0        AHB slave                        measured
``u_ahb.u_ack_sync.stage_meta_reg``            ``u_ahb.ack_seen_reg/SI``                                      15.0        0      0        AHB slave                        measured
``u_ahb.read_data[26]_reg``                    ``u_ahb.read_data[28]_reg/SI``                                 15.1        0      0        AHB slave                        measured
``u_ahb.read_data[14]_reg``                    ``u_ahb.read_data[9]_reg/SI``                                  15.1        0      0        AHB slave                        measured
=============================================  =============================================================  ==========  =====  =======  ===============================  =============

===================  ================  ==============================================================  =============================================================  =====  =============
Endpoint unit        Worst slack (ps)  Startpoint                                                      Endpoint                                                       Depth  Basis
===================  ================  ==============================================================  =============================================================  =====  =============
result FIFO          7.4               ``u_weights/sum_reciprocal.base_held[2]_reg``                   ``u_result_fifo.entries[1][11]_reg/SI``                        0      measured
request front end    8.9               ``u_front_end.window[14][22]_reg``                              ``u_front_end.window[15][24]_reg/SI``                          0      measured
tile buffer SRAM     8.9               ``fill_texels[49]_reg``                                         ``u_datapath.u_tile_buffer.g_bank[5].u_sram.u_ram/wd_in[17]``  2      SRAM estimate
weight generator     10.1              ``u_weights/lanes[2].unit.reciprocal.base[12]_reg``             ``u_weights/lanes[2].unit.reciprocal.base_held[12]_reg/D``     1      measured
fill writer          10.4              ``u_weights/lanes[2].unit.reciprocal.base[12]_reg``             ``fill_texels[58]_reg/SI``                                     0      measured
register file        11.2              ``u_datapath.u_window_regfile/entry[6][94]_reg``                ``u_datapath.u_window_regfile/entry[0][110]_reg/SI``           0      measured
MAC array            13.1              ``u_datapath.u_mac_array/u_vertical_pass.partial_sum[65]_reg``  ``u_datapath.u_mac_array/stage_last[0]_reg/SI``                0      measured
gather sequencer     13.6              ``u_datapath.u_gather_sequencer.fetch_rotation[0]_reg``         ``u_datapath.u_gather_sequencer.capture_rotation[0]_reg/D``    1      measured
counters             13.9              ``u_weights/pairs[0].phase_product.product[18]_reg``            ``snapshot_samples[6]_reg/SI``                                 0      measured
AHB slave            14.6              ``u_ahb.read_data[27]_reg``                                     ``u_ahb.read_data[30]_reg/SI``                                 0      measured
tile buffer          14.8              ``u_datapath.bank_data[236]_reg``                               ``u_datapath.bank_data[240]_reg/SI``                           0      measured
reset synchroniser   15.3              ``u_reset_sync.stage_first_reg``                                ``u_reset_sync.stage_second_reg/SI``                           0      measured
port arbiter         15.8              ``u_weights/series[0][5]_reg``                                  ``u_arbiter.claimed[3]_reg/SI``                                0      measured
enable synchroniser  23.8              ``u_enable_sync.stage_meta_reg``                                ``enable_reg/D``                                               1      measured
scan chain           35.8              ``u_ahb.read_data[29]_reg``                                     ``scan_lockup_0_45/D``                                         0      measured
===================  ================  ==============================================================  =============================================================  =====  =============

