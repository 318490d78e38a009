First whole sign-off run
========================

``signoff run`` ran every check once on the first finished layout of the frozen RTL (commit 9459acf): the
routed database of the "scan enable buffered" run (finish stage, 17:40) and its GDS, copied aside so that later
flow runs could not change them during the check, with the configuration of signoff/resampler.toml. Both modes,
``func`` and ``shift``, were timed at SS, TT and FF on extracted parasitics. The run took 8.5 minutes.

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 374 pins over; worst u_weights/_53103_/B2 0.3488 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.038246 ns (at least 0), scan_in[0] to u_ahb.read_ctrl_reg/SI
            fail hold/func/FF: -0.001547 ns (at least 0), fill_texels[94]_reg/QN to ...g_bank[2].u_sram.u_ram/wd_in[30]
            fail hold/shift/SS: -0.24664 ns (at least 0), snapshot_request_reg/QN to u_counters.u_request_sync.stage_meta_reg/D
    FAIL  rtl          5 of 6 items passed
            fail registers: 755 of 7619 registers' next states differ from the RTL: u_datapath.u_window_regfile.entry[1][0] ...
    OPEN  goals        1 of 2 items passed
    ERROR record       runs/signoff.csv has no row for resampler
    figures: bench_cycles_per_sample=6 bench_latency_cycles=31 synth_cells=49995 die_area_um2=21170 core_area_um2=19906
             cell_area_um2=8341.4 wire_length_um=2.3699e+05 power_mw=57.575 period_ns=0.943 setup_slack_ns=-0.038246
             hold_slack_ns=-0.24664
    SIGNOFF FAIL resampler (not signed off): 24 passed; failed: rtl, slack, electrical, record; open: goals

Lock, design, bench, coverage, mutants, gatesim, size, equivalence, structure, crossings, placement, macros,
grid, routing, power, static IR drop, DRC (44 of 216 windows), LVS, corners, parasitics, clocks, sdc, constrained
and exceptions passed. Every path on the main clock met setup at SS, so the one setup miss is the scan input path
of runs/timing-paths.rst.

The rtl check matched 736 register file flops to the wrong RTL words: synthesis widened the register array's
words before mapping them to flops, so their names no longer follow the RTL's numbering, while equivalence with
the synthesised netlist passed. The synthesis script now maps the arrays to flops first. The shift-mode hold miss
is the snapshot request entering its synchroniser, which the functional constraints bound by set_max_delay with
no hold check, so no hold repair saw it; the flow now repairs hold under the shift constraints as well. Slew
repair with a margin after global route and a buffer on every port that the scan stitch connects were added for
the other two electrical misses. These changes went into the flow after this run, and each miss stood in
signoff/pending with its figure until a new layout was judged. The second routed block was the first with them (run
record *Sign-off of the routed block*). The power and the static IR drop of this run rest on the SRAMs' assumed
power and are estimates, and so is the hold miss at the SRAM write data, which rests on the SRAM's one typical
view.
