Hand-off views
==============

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

Standalone constraints and models against the layout
----------------------------------------------------

``make views`` was run from commit 23d2a9a plus the changes recorded here on the finished block of the working
build (the chains-on-tree run), with the final database, its SPEF and the cell libraries taken from that build
and the views written to a folder of their own. No flow stage was run again. The whole target took about 7
minutes at ``-j3`` on a shared machine, of which the six hand-off sessions and the fourteen ``sta`` sessions below
took about 4, and scripts/check_views.py passed 103 of 103 items.

The views stage now writes hand-off constraints for each mode and corner (``resampler_func_SS.sdc`` and so on), in
which every port delay is a number. OpenSTA seeds an input delay that has a ``-reference_pin`` from the clock
arrival at that pin in the same analysis as the data, so the late arrival for ``-max`` and the early arrival for
``-min``, and does the same for an output delay. Neither gets clock pessimism removal. Each number is therefore the
budget plus (input) or minus (output) the reference register's late or early arrival, which the views session
measures after reading constraints/ with the helper. The notes at the head of each file give the register and
both arrivals, for example at SS in the functional mode:

::

    # clk: u_weights/lanes[2].unit.reciprocal.base[14]_reg/CLK, early 229.33 and late 265.95 ps, mean of the registers 247.64 ps
    # hclk: u_ahb.read_data[2]_reg/CLK, early 77.98 and late 91.71 ps, mean of the registers 84.85 ps
    set_input_delay -clock clk -max 642.95 $request_inputs
    set_input_delay -clock clk -min 229.33 $request_inputs

Each pair of sessions below is ``sta`` on ``resampler.v`` and ``resampler.spef`` at one corner, first with
constraints/ and the helper and then with the hand-off file alone. Every endpoint of a path from or to a port was
compared, as were the worst slacks and the failing endpoints (none in any session).

=====  ======  ====================  ====================  ==============  ==================
Mode   Corner  Setup (ps), helper    Hold (ps), helper     Port endpoints  Largest difference
               and alone             and alone
=====  ======  ====================  ====================  ==============  ==================
func   SS      12.961, 12.961        16.059, 16.094        682             0.036 ps
func   FF      209.136, 209.124      6.698, 6.711          682             0.013 ps
shift  SS      897.380, 897.380      21.159, 21.269        235             0.926 ps
shift  FF      918.870, 918.870      4.832, 5.351          235             0.519 ps
=====  ======  ====================  ====================  ==============  ==================

The differences come from the helper, not from the numbers. Read in ``sta`` without a database, the helper cannot
tell the SRAMs from registers and counts their clock pins into the mean, so it picks another reference register
than the OpenROAD session that ``signoff`` runs. In shift mode at SS it picked
``u_front_end.window_valid[15]_reg`` (mean 242.45 ps, late arrival 258.37 ps) against
``u_counters.samples[25]_reg`` (mean 242.98 ps, late arrival 259.30 ps), which accounts for the 0.926 ps. The
check therefore allows 0.1 ps plus the difference of the two registers' arrivals. The hand-off files follow
``signoff``: their functional SS figures, 12.961 and 16.094 ps, are the sign-off run's 12.961 and 16.095 ps.

The models were compared with the netlist and SPEF under scripts/model_ports.sdc (the functional clocks, zero port
delays, 5 fF on each output, no driver, no uncertainty, no derates), the netlist as it is and each model in a
wrapper of the same ports, one corner a session. The first comparison found two faults in the models:

- ``write_timing_model`` kept the constraints' 5 fF output load in the clock-to-output delay and added the load of
  the model's tables on top, so every clock-to-output arc was 13 to 16 ps too slow at SS (``res_valid`` 438.2 ps
  against 423.8 ps). The models are now written without ``set_load`` as well as without the driver.
- The models carry no derates. ``write_timing_model`` sets the derates aside while it times the block, so the
  insertion delays equal those of the netlist timed without derates (``clk`` 207.66 to 280.99 ps at SS) and the 5% and 10%
  derates of the sign-off constraints are missing from every arc.

With the load left out, every setup and hold arc of every input is within 0.001 ps of the netlist, every late
clock-to-output within 2.6 ps (at most the delay of the wire from the output buffer to the pin) and every
insertion delay within 0.001 ps, at all three corners.

======  ==========  ==========================  ========================  ==========================
Corner  Inputs      Late clock-to-output        Early clock-to-output     Port slack that the
                                                under the model's         sign-off derates take
======  ==========  ==========================  ========================  ==========================
SS      0.001 ps    1.975 ps (``hresp``)        6.8 to 219.9 ps           6.4 to 30.3 ps
TT      0.001 ps    2.000 ps (``hreadyout``)    3.5 to 155.7 ps           5.2 to 22.3 ps
FF      0.001 ps    2.573 ps (``hresp``)        1.7 to 120.5 ps           4.0 to 17.8 ps
======  ==========  ==========================  ========================  ==========================

The first two columns give the largest difference from the netlist. The last two columns are recorded, not judged. A model has one clock-to-output delay for each arc, the late one,
so hold at the texture unit's registers that capture the block's outputs sees up to 219.9 ps (``hrdata``, through
the read multiplexer) more than the block gives at SS, and 9 to 23 ps more on the ``clk`` outputs. The derates
that the models leave out cost 4 to 30 ps of port slack, depending on the corner and port.

Each check was seen to fail on a bad input. A copy of ``resampler_func_SS.sdc`` with the request inputs' ``-min``
changed from 229.33 to 209.33 ps, timed in the same way, gave

::

    MISS  func at SS: setup 12.961 and hold 16.059 ps with the helper, 12.961 and 16.094 ps alone, 682 port
          endpoints and 0 failing endpoints, largest difference 19.965 ps: in u_front_end.request_u[13]_reg/D min
          differs by 19.965 ps
    check_views: 102 passed, 1 failed

and a model written from the functional constraints with ``set_driving_cell`` kept gave

::

    MISS  resampler_SS.lib request inputs: 65 pins, setup and hold within 0.1 ps of the netlist, largest
          11.539 ps (req_data[31] min); ...: req_data[0] max off by 7.601 ps, req_data[0] min off by -10.151 ps
    MISS  resampler_SS.lib result outputs: 33 pins, late clock-to-output within the pin wire's delay and 0.1 ps
          of the netlist, largest 14.936 ps (res_data[5] max); ...: res_data[0] max off by -14.694 ps
    MISS  resampler_SS.lib clk insertion: ...: min rise [220.09439] against 207.661, ..., max fall [319.7233]
          against 306.306
    check_views: 90 passed, 13 failed

Not checked: the hand-off constraints at TT (written, not timed), the models against the netlist with the sign-off
derates as a pass or fail, and the views in a texture-unit top.

Release views
-------------

``make views`` in the clone of the release run (commit 3618d5c, runs/signoff-runs.rst, section Release run) wrote
the views from that run's finished block in 12 minutes, one make job at a time, and scripts/check_views.py passed
105 of 105 items: the 103 above and two for the scan chain report (present, and its 7,372 flops and one lockup
latch equal to the netlist's scan flops and latches). Every figure of the comparisons equals those of the working
build above, since the block is the same: the hand-off constraints within 0.036 ps of constraints/ in ``func``
(0.926 ps in ``shift``, the helper's other reference register), every input's setup and hold arc within
0.001 ps, every late clock-to-output within 2.6 ps and every insertion delay within 0.1 ps of the netlist. The
slowest late clock-to-output is 718.6 ps at SS, 517.4 ps at TT and 405.4 ps at FF, against 732.8, 526.8 and
412.2 ps in the models written with the output load in.

Derivative at LANES = 12
------------------------

``make views LANES=12 -j2`` in the working build of the run that signed the derivative off (flow of commit
7d9b1b3, runs/closure-lanes12.rst) wrote the views under build/flow/lanes12/views/ from its finished block in
about 8 minutes, and scripts/check_views.py passed 105 of 105 items. The ports are the release's, so the files
and checks are the same. The chain report lists 8 chains of 1,013 to 1,014 flops, all 8,111 scan flops of the
netlist, and its one lockup latch.

======================  ========  ====================================================================
View                    Size      Contents
======================  ========  ====================================================================
resampler.lef           52 KB     SIZE 187.92 BY 125.28, 338 signal pins, VDD and VSS
resampler_SS.lib        191 KB    338 pins
resampler.v             13.0 MB   338 ports, no fillers or taps
resampler_pg.v          14.9 MB   as above, with VDD and VSS
resampler.spef          101.2 MB  the finish stage's extraction
resampler.gds           106.6 MB  top structure ``resampler``
======================  ========  ====================================================================

==========  ===================  ===================
Corner      clk insertion (ps)   hclk insertion (ps)
==========  ===================  ===================
SS          227.0 to 304.2       77.7 to 86.0
TT          178.3 to 231.9       58.5 to 65.5
FF          152.1 to 193.7       48.8 to 55.3
==========  ===================  ===================

Every input's setup and hold arc lies within 0.001 ps of the netlist's timing and every late clock-to-output
within 4.1 ps (``res_data[16]``, the pin wire's delay), at each corner. The hand-off constraints gave the same
worst slacks as the sign-off constraints in ``func`` (setup 15.385 ps at SS, hold 7.405 ps at FF) and in
``shift``, with the largest endpoint difference 0.121 ps in ``func`` and 0.593 ps in ``shift``. The same is not
checked as for the release: the hand-off constraints at TT and the views in a texture-unit top.
