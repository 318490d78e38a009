Clock gates split beside their registers
========================================

The clock tree stage of the frozen RTL missed both limits on the main clock (flow/clock_report.tcl, 478.6 ps of
insertion against 350 ps, 100.3 ps of skew against 80 ps). These runs looked for the cause in the tree itself and
tried the fixes that the cause suggested, each judged at the clock tree stage from the same placed database,
with the stage's own timing report and the clock report. They are estimates on M5 wire, with no routed parasitics.
The runs were made with copies of flow/cts.tcl under build/. The split went into the committed stage afterwards
(section In the flow).

Cause
-----

Synthesis gives each enable one ICGx1 gate, and placement leaves the gate beside its enable logic, 30 to 65 um from
registers that can spread over half the die. One gate clocks 262 SRAM read data registers in all four channels, and
the register file's gates stand 35 to 65 um from their rows. A gate with 256 to 336 registers then needs a sub-tree
of three levels with long wires, 160 to 206 ps from the gate to the registers, against 75 to 90 ps under a small
gate. The tree builder pads every other branch to the slowest: the first tree had 54 delay buffers, up to seven in
series, ahead of the small gates and the 187 ungated registers, and it overshot by about 30 ps. The remaining
insertion is the wire from the corner to the register centre (62 ps over about 139 um), about 50 ps a level of the
gate tree, 25 to 35 ps in the gate, and the SRAM pair buffer, which takes 50 to 85 ps rather than the 30 ps that
the stage assumes when it chooses the net to hang it from.

Fix
---

Before the tree is built, the registers of each gate are split into groups no wider than 40 um (half perimeter),
and each group gets its own copy of the gate, placed at the group's centre (87 gates become 278). Gates are sized
to ICGx3, the tree uses BUFx12 alone, and the SRAM buffer is chosen with 60 ps for itself and 0.7 ps for each um
of wire to its channel.

===========================================  =========  =======  ========  ========  ========  =====  =============
Run (clock tree stage)                       Insertion  Skew     Setup     Setup     TNS       Hold   Hold buffers
                                             (ps)       (ps)     clk (ps)  all (ps)  (ps)      (ps)
===========================================  =========  =======  ========  ========  ========  =====  =============
as committed at 5d9d11c                      478.6      100.3    -47.9     -112.7    -395.9    5.3    3,895
gates moved, SRAM choice, 20-flop clusters   430.1      95.5     -1.0      -77.3     -80.1     8.3    3,543
gates moved, SRAM choice, own clusters       427.4      80.2     -1.8      -83.3     -87.1     7.2    3,545
split at 40 um, ICGx3, SRAM choice           377.6      54.2     -1.4      -53.5     -55.4     7.0    2,846
as above, BUFx12 alone                       363.8      47.6     -15.8     -39.9     -73.2     7.0    2,814
===========================================  =========  =======  ========  ========  ========  =====  =============

Tree-only tries before repair showed what did not help: -balance_levels and -delay_buffer_derate changed nothing,
a BUFx24 root or larger buffers in the list made the tree far worse (595.6 and 654.0 ps), and splitting the gates
by register count instead of by span made it worse too (499.1 ps at 64 registers). Split spans of 25 to 60 um gave
408.3, 415.9, 387.9, 401.6 and 404.9 ps, so neighbouring settings differ by about 15 ps, and 40 um was kept.

The best run meets the skew limit and misses the insertion limit by 14 ps. The worst setup path in every run is
the scan input path of runs/timing-paths.rst, which the tree does not touch. Not checked: the port register
arrival that ``signoff`` holds to 47 ps of the mean, the figures after routing, and sign-off's function and scan
checks on the copied gates, which share each original gate's enable and ``scan_en``.

In the flow
-----------

The split went into flow/cts.tcl with the settings of the best run, and two runs of the committed stage were
made from one placed database (RTL 9459acf, synthesis script before be2dde0), one with LVT clock
cells and one with their SLVT twins (``BUFx12``, ``BUFx24`` at the root, ``ICGx3`` and the SRAM buffers). The
clock figures are those of flow/clock_report.tcl at the clock tree stage.

======================================  =========  =======  ========  ========  =====  =============
Run (clock tree stage)                  Insertion  Skew     Setup     TNS       Hold   Hold buffers
                                        (ps)       (ps)     (ps)      (ns)      (ps)
======================================  =========  =======  ========  ========  =====  =============
split at 40 um, LVT clock cells         382.8      76.9     -81.8     -0.75     12.3   4,255
split at 40 um, SLVT clock cells        320.1      53.3     -40.7     -0.11     13.1   3,963
======================================  =========  =======  ========  ========  =====  =============

The SLVT cells took 63 ps off the insertion delay for 292 gates and about 300 buffers, and the committed stage
uses them. The split gave 87 gates 205 copies. The SLVT share of all cells rose from 2.0% to 4.7%
(scripts/check_vt.py on the clock tree database).

Of the hold buffers, 3,463 end at a scan input. The chains run from flop to flop with no logic, and flops in
one chain sit under different gate copies, so the 15 ps hold margin is met there with one or two delay cells a
link. This cost about 8% of the cells; scan-reorder.rst gives the chains ordered on the clock tree, which took
the stage's hold buffers to 1,195.
