Hand-off views of the clean run
===============================

``make views`` was run on the finished block of the clean-checkout run at commit 34136e1 (RTL 6ea5d41), after
its ``make signoff``. That block came before the scan chains were ordered on the clock tree, and the last section
gives the views of the present block. It wrote the views under build/flow/views/ in about four minutes, and
scripts/check_views.py passed 54 of 54 items on them.

======================  ========  ====================================================================
View                    Size      Contents
======================  ========  ====================================================================
resampler.lef           52 KB     SIZE 178.2 BY 118.8, 338 signal pins, VDD and VSS on M7
resampler_SS.lib        191 KB    338 pins, 184 setup and 183 hold arcs to clk, 22 and 22 to hclk
resampler_TT.lib        190 KB    as SS
resampler_FF.lib        190 KB    as SS
resampler.v             11.0 MB   338 ports, no fillers or taps
resampler_pg.v          12.7 MB   as above, with VDD and VSS
resampler.spef          84.2 MB   the finish stage's extraction
resampler.gds           91.1 MB   top structure ``resampler``
resampler_func.sdc      5 KB      constraints/func.sdc
resampler_shift.sdc     3 KB      constraints/shift.sdc
======================  ========  ====================================================================

Each timing model was written in a session of its own, from the functional constraints without the port driver.

==========  ===================  ===================  ======================
Corner      clk insertion (ps)   hclk insertion (ps)  Slowest output (ps)
==========  ===================  ===================  ======================
SS          223.1 to 306.4       75.1 to 80.3         713.2
TT          173.3 to 234.0       56.1 to 60.7         504.6
FF          146.4 to 195.4       46.7 to 50.9         395.2
==========  ===================  ===================  ======================

The views were not read into a texture unit, and the SRAM has one typical view, read at every corner, so the SRAM's
share of every model is an estimate.

Views of the block with the chains ordered on the tree
------------------------------------------------------

``make views`` was run again on the finished block of the working build at commit 6c62962 (runs/scan-reorder.rst,
second run), and scripts/check_views.py passed 54 of 54 items. The insertion delays in the models were
222.5 to 306.3 ps on ``clk`` and 74.9 to 81.7 ps on ``hclk`` at SS, 173.0 to 233.9 and 56.1 to 61.7 ps at TT, and
146.1 to 195.4 and 46.7 to 51.7 ps at FF. These are the larger of the rising-edge and falling-edge values of each
arc, which is what scripts/check_views.py reports. For the rising edge, on which every register and SRAM is clocked,
the ``clk`` arcs are 207.7 to 281.0 ps at SS. The slowest output was 732.8 ps at SS, 526.8 ps at TT and 412.2 ps at
FF, about 20 ps more than in the clean run's views above; which output it is was not read.
