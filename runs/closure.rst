Closing setup on the routed block
=================================

With the clock gates split and the clock cells in SLVT (clock-gate-split.rst), three more layouts were built in
this order. Each was judged with the flow's own extraction (OpenROAD with the kit's rules file) and, where it
reached the end, by the whole sign-off run. Figures are at SS for setup and FF for hold, with 5% OCV and 28 ps of
uncertainty.

=================================  ==========  ================  ===========  ===========  ===========
Run                                RTL         Synthesis         Setup (ps)   TNS (ns)     Hold (ps)
=================================  ==========  ================  ===========  ===========  ===========
gates split, SLVT clocks           9459acf     before be2dde0    -32.7        -0.07        3.0
constant flops kept                9459acf     be2dde0           -20.8        -0.06        9.1
residual in one sum                6ea5d41     be2dde0           +14.3        0.0          7.3
=================================  ==========  ================  ===========  ===========  ===========

All three routed with no overflow (15% of the resources used) and no router markers, in 50 to 53 minutes of
detailed routing at eight threads. The area after routing was 11,541 to 11,546 um2 of cells and macros.

The path that binds
-------------------

In the first two runs the worst endpoint was ``u_weights/weight_x[41]_reg``, the top bit of the centre tap's
residual, reached from the normalisation registers in 27 levels with every cell already SLVT::

    u_weights/scaled_sum[3][13]_reg/QN (SDFHx1_ASAP7_75t_L)          342.0
    u_weights/_33074_/Y (OR4x1_ASAP7_75t_SL)                          410.9
    ...                                                               (ripple of OA211 and MAJ cells)
    u_weights/_38665_/Y (XNOR2x2_ASAP7_75t_SL)                       1153.3
    data required time                                               1128.0
    slack (VIOLATED)                                                  -25.4

The residual was formed by rounding five taps in full, each a 33-bit carry-propagate addition of the carry-save
product, and then adding the five rounded values. The capture register's clock also arrived about 48 ps before
the launch register's, as the two lie under different copies of their clock gates.

The RTL now adds the parts of the five taps in one sum (commit 6ea5d41). Each rounded tap is the 13-bit sum of
the upper halves of its sum and carry words and the rounding carry of the lower halves, so the residual is one
multi-operand sum of those parts, with bit 13 corrected by the parity of the taps' 13-bit wraps. The weight
generator's own test passes on all 4,096 phases of both axes, and the bench and coverage pass under ``signoff``.
The placed slack went from -307.4 to -223.0 ps, and the extracted block from -20.8 to +14.3 ps.

Repair on the routed block
--------------------------

A repair stage (flow/eco.tcl) now runs between routing and fill. Three forms were tried on the first routed
block:

- ``repair_timing`` with buffering stopped on RSZ-0074: the global router gives a routed database incomplete
  routes, and the resizer could not estimate a net that it split.
- ``repair_timing`` limited to resizing reached -4.3 ps with 73 resized cells and 75 pin swaps, but the detailed
  router, given the changed database, routed every net again and reported 534,815 markers at 30% of its first
  pass with 22 GB in use. The run was stopped.
- Swapping LVT cells on failing paths for their SLVT twins, which have the same outline and pins, changed no
  wire. It took the first block from -32.7 to -25.4 ps with 15 swaps, after which every cell on the path was
  SLVT. This is the committed stage.

Delaying the capture clock by swapping the SLVT leaf buffer of ``weight_x[41]`` for its LVT twin gained 0.1 ps
and then stopped OpenSTA on an assertion in its edge table, so it was not kept.

The stage extracted the block in its own session at first and wrote the database from there. Extraction drops
the router's patches, and the whole sign-off run of the second block then found 15,700 M2 minimum-area markers,
14,781 V1 enclosure markers and six database wires missing from the GDS. Extraction now runs in a session of its
own (flow/extract.tcl), and the repair stage reads its SPEF.

Clock tree after routing
------------------------

flow/clock_report.tcl on the finished databases, over all registers and SRAM clock pins:

=================================  =============  ========  ==============  =========
Run                                clk insertion  clk skew  hclk insertion  hclk skew
=================================  =============  ========  ==============  =========
constant flops kept                296.6          57.1      99.0            4.4
residual in one sum                311.1          71.1      92.2            3.2
=================================  =============  ========  ==============  =========

Both are within the 350 ps and 80 ps limits. The skew of the last run is 9 ps from its limit.

Not done
--------

The hold buffers that the chains need (about 3,500 of 4,064 end at a scan input) were not reduced in these
runs; the chains ordered on the clock tree later took them to 1,195 (scan-reorder.rst). The repair stage does not
repair hold, and none was needed in these runs.

Capture clocks of the residual
------------------------------

The layout built again from the mended RTL of runs/handshake-mend.rst (commit 87811dd) placed the weight
generator differently, and the residual's top bits came back as the worst endpoints after the tree's repair:
-39.4 ps at ``y_result[41]`` and -37.0 ps at ``weight_x[41]``, then -20.0 and -17.8 ps at bit 40 and -9.7 and
-7.4 ps at bit 39, with the next endpoint at -0.1 ps (TNS -131.4 ps). The base of the spare cells had -4.2 ps at
that stage. ``make path-budget`` on the tree's database reads the worst path, from ``scaled_carry[0][11]`` to
``y_result[41]``, as 27 cells, every one SLVT, 830.0 ps of cell delay and 10.3 ps of wire over 80.4 um, with the
launch clock at 316.0 ps and the capture clock at 271.4 ps: 44.6 ps of skew against the path, of which
common-path pessimism removal gives back 25.1 ps. The logic is as short as its cells allow and the wires are
short, so the capture clock is where the time is.

The release therefore takes the derivative's fix (closure-lanes12.rst): flow/config.mk names the six registers,
and each gets a ``BUFx2`` LVT delay at its clock pin in the tree stage's repair. The repair log gives each clock
about 21 ps later (``y_result[41]`` 313.2 to 334.6 ps, ``weight_x[41]`` 316.2 to 337.3 ps, the latest at 337.5
ps against the limit of 350), and the paths they launch keep 587 ps of setup or more. The tree stage then ended at
-22.5 ps (``y_result[41]``), -20.5 ps (``weight_x[41]``), -4.5 and -1.6 ps at bit 40 and -0.1 ps beyond, with TNS
-49.1 ps; after repair on global route the worst was -30.3 ps. A second delay cell in series was not tried: it
would take those clocks past the 350 ps insertion limit.

The derivative's new placement had ``y_result[40]`` as its worst endpoint after the tree's repair (-19.0 ps,
capture clock 273.2 ps against 303.9 ps at launch), so flow/config_lanes12.mk adds it to its five; the tree stage
then ended at -17.0 ps on a scan input (``u_ahb.write_ctrl_reg/SI``, a path the crossing constraints bound to one
main clock period), with -9.0 ps at ``req_ready_reg/D`` from ``fill_valid`` and -7.5 ps or better in the weight
generator.
