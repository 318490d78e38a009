Sign-off of the routed block
============================

Each routed database from ``make finish`` was judged by the whole sign-off (``signoff run
signoff/resampler.toml``). Both runs passed placement, grid, macros, routing, DRC, LVS, IR drop, power, clocks,
crossings, equivalence with the synthesised netlist and the gate-level simulations. This record covers what they
failed and what the flow changed in answer.

=============================  ================================  ================================
Check                          First routed block                Second routed block
=============================  ================================  ================================
setup, func, SS                -38.2 ps, scan_in[0] to           -17.6 ps, three weight generator
                               u_ahb.read_ctrl_reg/SI            endpoints, 32 ps in all
hold, func, FF                 -1.5 ps, SRAM write data          met
hold, shift, SS                -246.6 ps, clk to hclk crossing   met
slew, SS                       374 pins over 320 ps              342 scan enable pins over 320 ps
port buffers                   scan_in[1] meets a flop           met
rtl                            755 registers differ              21 registers unmatched
=============================  ================================  ================================

Causes and changes
------------------

The shift mode times the clk to hclk crossings as synchronous paths, which the functional constraints leave
without a hold check, and the clk tree is about 300 ps longer than the hclk tree. The clock tree stage now
repairs hold a second time under the shift constraints. The SRAM write data miss came from a 10 ps hold margin
that routing used up, and the margin is now 15 ps.

scan_in[1] met its first scan flop directly, because buffer_ports runs before the scan stitch connects the scan
ports. The placement stage now buffers every signal port that still meets logic after the stitch.

The rtl check failed on the window register file because synthesis had widened the register array into six
words of 256 bits and renumbered its flops, so that entry[1] held the RTL's entry[2]. The synthesis script now
maps register arrays to flops before any memory pass.

The 21 registers left unmatched in the second run are bits 13, 15 and 16 of lane magnitudes in the weight
generator (five words of the magnitude array, and words of sum, x_gathered and y_gathered), every one downstream
of series_weight. The subtraction ``SERIES_CONSTANT - series_term[33:23]`` can never borrow into bits 16 to 11 of
series_weight, so those bits only ever load 1, 1, 0, 1, 0, 0. Synthesis folded them to constants and removed the
flops, since a flop with no initial value may be dropped when it only loads a constant. The RTL register starts
unknown, so the check found no partner for the three constant-1 bits and reported every register that they feed.
The synthesis script now gives every flop a zero initial value for the optimiser alone and removes it again ahead
of flop mapping, so that flops that only load 0 are still removed and the three that only load 1 stay, merged
into one (``series_weight[15]_reg``). The check's registers item then passed on a placed database of the new
netlist (``signoff run --only rtl``, 75 compare points on random cycles). The netlist has 50,031 cells against
50,057, and the weight generator was mapped afresh, with its worst path 62 ps longer after detailed placement
(-307.4 ps against -244.8 ps, before any repair).

In the second run every slew violation was on a scan enable pin. The functional constraints hold scan_en at 0,
so the repair after global route treated its tree as constant, and the extracted wires left the leaves at up to
342 ps. The routing stage now releases scan_en for that repair as the placement stage does.

Runs from a clean checkout
--------------------------

``make signoff`` was then run twice in a fresh clone of the repository, with an empty build folder, so that the
whole layout was rebuilt from committed files before ``signoff`` judged it. The first run, at commit dfade02 (RTL
6ea5d41), took 68 minutes from synthesis to the end of the project's own checks. The second, at commit 34136e1,
reran the repair stage, fill and sign-off only, since nothing upstream had changed.

=============================  ================================  ================================
Check                          Clean run at dfade02              Clean run at 34136e1
=============================  ================================  ================================
setup, func, SS                +14.3 ps                          +14.3 ps
hold, func and shift           +6.2 ps                           +6.2 ps
slew, port buffers             pass                              pass
rtl                            pass                              pass
DRC                            15,263 markers in 5 rules         pass
routing                        over 21,000 markers, M2 to M6     pass
LVS                            six database wires not in GDS     pass
pending rows                   six with nothing under them       none stale
verdict                        SIGNOFF FAIL, 21 passed           SIGNOFF OPEN, 27 passed
=============================  ================================  ================================

The DRC, routing and LVS misses of the first clean run came from the repair stage, which extracted the block in
its own session and then wrote that database without the router's patches (closure.rst). The DRC deck ran on 44
of the die's 216 windows, and most routing markers were M2 minimum area (15,600). The second run
extracted in a separate session. Its figures were 50,234 synthesised cells, 8,636.7 um2 of standard cell area
on a 19,906 um2 core, 243,060 um of wire and 60.9 mW at the bench's workload, an estimate that rests on the SRAMs'
assumed power. The project's own checks (scan shift, four-state simulation, floorplan, clock tree and SLVT share)
passed in both runs.

The two items left open in the second run were the throughput goal (6.0 cycles a sample against a locked 3.0,
the 12-lane figure) and the record, since runs/signoff.csv had no row yet.

The figures of the second run were written to runs/signoff.csv by ``signoff run --record`` on the same build, and
``make signoff`` was run once more in the same clone at commit 24ee4f0, with the record row gone from the pending
list. It rebuilt nothing and gave SIGNOFF OPEN with 28 checks passed, the record among them, and the throughput
goal as the one open item. The project's own checks passed again.

Last, ``make signoff`` was run in one go from a fresh clone at commit aaaa374, with an empty build folder. It took
79 minutes from synthesis to the end of the own checks, gave the same stage figures as the clean run before it
(clock tree stage -27.8 ps, extracted block +14.3 ps, clk tree 311.1 ps and 71.1 ps), and ended with SIGNOFF OPEN,
28 checks passed, the throughput goal open, and every own check passed.

Clean runs with the chains ordered on the tree
----------------------------------------------

With the scan chains ordered on the clock tree (scan-reorder.rst), ``make signoff`` was run from a fresh clone at
commit 130ff13 with an empty build folder and an empty HOME. It took 98 minutes, sharing the machine with other
runs, and gave the same stage figures and the same sign-off figures as the working build's run: setup +13.0 ps,
hold +6.7 ps, 8,341.1 um2 of cells, 252,455 um of wire and 60.9 mW. Neither worst path touches an SRAM, so both
slacks are measured by the run, while the power rests on the SRAMs' assumed power and is an estimate. Its verdict
was SIGNOFF FAIL with 27 checks passed, since runs/signoff.csv still held the figures of the earlier clean run and
``record`` failed on cell area and wire length; every own check passed. The figures were then recorded from the
working build (commit 1d4e0b5), the clone was brought to that commit, which changed only files under runs/, and
``make signoff`` was run in it once more. It rebuilt nothing and gave SIGNOFF OPEN with 28 checks passed, the record
among them, and the throughput goal as the one open item; every own check passed again.

The DRC deck samples 44 of the die's 216 windows in each draw. On the working build's finished block, three more
draws (``signoff run signoff/resampler.toml --only drc --seed N`` for N of 1 to 3) passed as well, each with 44
windows and 15,462 to 16,731 markers in the rules that stock blocks also break, which ``signoff`` does not judge.
How far the four draws overlap was not counted.

The throughput goal that these runs left open was locked at 3.0 cycles a sample at the time, the 12-lane figure. It
has since been locked at 6.0, one sample every 36/LANES cycles at LANES = 6, and signoff/pending is empty, so the
6.0 cycles a sample that every one of these runs measured meets it.

Release run
-----------

The release run is ``make signoff`` from a fresh clone of commit 3618d5c (RTL 6ea5d41), with an empty build
folder and an empty HOME, followed in the same clone by ``make views`` and ``signoff run signoff/resampler.toml
--release --out build/signoff-release``. Since the runs above, the limits had been locked again (the throughput
goal at 6.0 cycles a sample and a die area goal of 21,170.2 um2), signoff/pending had been emptied, and the views
stage had gained the hand-off constraints, the model comparison and the chain report; nothing upstream of the
views had changed. ``make signoff`` took 90 minutes on a machine shared with one other routing run, and the
block came out the same as the working build's: the synthesised netlist and the chain report were byte for byte
the same, and every stage figure below equals the "chains on the tree" rows of the runs index.

::

    SIGNOFF PASS resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check scan: pass
    own check xcheck: pass
    own check floorplan: pass
    own check clock: pass
    own check vt: pass

=========================  ============  ==========  =========  ========  ==========
Stage                      Setup (ps)    TNS (ns)    Hold (ps)  Overflow  Area (um2)
=========================  ============  ==========  =========  ========  ==========
clock tree                 -4.2          -0.01       13.6       --        11,165
route, after repair        -12.4         -0.07       12.2       0         11,250
extracted, before repair   +13.0         0.0         9.5        0         11,250
=========================  ============  ==========  =========  ========  ==========

Detailed routing ended with no marker, and global routing used 15.71% of the resources with no overflow.

============================  ==============================================================  ========
Figure                        Release run                                                     Basis
============================  ==============================================================  ========
setup, SS                     +12.961 ps, ``u_weights/weight_x[40]_reg``                      measured
hold, FF                      +6.71 ps, ``res_ready`` to ``u_result_fifo.head[3]_reg``        measured
SRAM write data hold, FF      +9.5 ps, ``fill_texels[13]_reg`` to bank 0 ``wd_in[13]``        estimate
cell area, wire               8,341.1 um2, 252,455 um                                         measured
cells, taps and fill aside    56,630, of which 2,660 SLVT (4.7%)                              measured
clk insertion, skew           311.0 ps, 71.7 ps                                               measured
hclk insertion, skew          93.7 ps, 5.0 ps                                                 measured
power at the workload, TT     60.86 mW                                                        estimate
internal, switching, leakage  36.55, 7.12, 1.19 mW, SRAMs' Liberty included                   estimate
clock, sequential, logic      7.22, 5.34, 8.39 mW                                             measured
SRAMs                         39.91 mW (23.91 from Liberty, 16.00 assumed)                    estimate
pins annotated                100% of 197,926 from the workload's simulation                  measured
static drop, VDD              5.16 mV (0.74%) at (74.57, 114.21) um, ``sram_clock_2_driver``  estimate
static drop, VSS              5.45 mV (0.78%) at (111.78, 82.08) um, ``delaybuf_5_clk``       estimate
============================  ==============================================================  ========

The power of each SRAM is what its Liberty view gives at the workload's activity plus the 2 mW that the sign-off
configuration adds, so the total power and both drops rest on that assumption. The static drop was analysed at TT
with each supply fed at its 16 M7 pin shapes as ideal sources. The worst VDD point is in the channel of the SRAM
pair of banks 2 and 6, beside that pair's clock buffer, on the top row of cells, and the worst VSS point is at
the west end of a row beside the register file. Both are the block's share of the 3% (21 mV) allowed on each rail;
the drop in the texture unit's grid adds to it.

``make views`` wrote the views and passed all 105 checks (runs/views.rst, section Release views), and
``signoff run --release`` on the same build, with signoff/pending and tb/pending empty, gave SIGNOFF PASS with
29 checks passed in 11 minutes, finding nothing that the whole run had not. Its notes are those of the whole run,
among them the DRC deck's sample of 44 of the die's 216 windows (15,951 markers in the 15 rules that stock blocks
also break, not judged), the ``rtl`` check's 81 of 22,887 compare points resting on 20,000 random cycles, and
one mutant survivor (in ``sine_product``, runs/mutants.rst).

::

    SIGNOFF PASS resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run records its figures in no file of the repository: runs/signoff.csv holds those of the working build at
commit 1d4e0b5, and ``record`` passed against them, every figure within 2%.

Release after the derivative's changes
--------------------------------------

The derivative changed files that the release also reads: the package now takes ``LANES`` from a define and
falls back to 6, synthesis passes the design description's defines, the floorplan script gained a choice of row
rounding and a fixed outline (both unset for the release), and the Makefile chooses files by configuration. The
four-state script at ad32a03 also followed an inverted reset when building its bad input; that was taken out again
in 213f448, and the release's bad input fails alike with either (3,819 errors). ``make synth`` on the changed
files wrote a netlist equal byte for byte to the release's (sha256 ece71992...b4ade1a393).

``make signoff`` from a fresh clone of commit ad32a03, with an empty build folder and an empty HOME, then rebuilt
the release from synthesis to GDS in 94 minutes and gave::

    SIGNOFF PASS resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed (scan, xcheck, floorplan, clock, vt). Its synthesised netlist has the same sha256, its
finished DEF equals the working release build's byte for byte (the SPEF and GDS differ only in their date
stamps), and its figures are the release run's: setup +12.961 ps, hold +6.71 ps, 8,341.1 um2 of cells, 252,455
um of wire, ``clk`` 311.0 ps and 71.7 ps, 60.86 mW. ``record`` passed, 17 of 17 items.

Release 1.1 runs
----------------

Release 1.1 is commit 9f2a1ae, on which the derivative was recorded. Its three runs were made from fresh clones of
that commit, each with an empty build folder and an empty HOME, side by side on the machine's 15 cores at eight
threads a run; both detailed routes ran at the same time, with 43 GB of the 47 GB in use at their peak.

Release 1.0's configuration, ``make signoff`` in the first clone, rebuilt the release from synthesis to GDS in 87
minutes and gave::

    SIGNOFF PASS resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check scan: pass
    own check xcheck: pass
    own check floorplan: pass
    own check clock: pass
    own check vt: pass

with the release's figures: the synthesised netlist's sha256 is ece71992...b4ade1a393 again, the stages read
-4.2, -12.4 and +13.0 ps as in the release run, and the sign-off gave setup +12.961 ps, hold +6.71 ps, 8,341.1
um2 of cells, 252,455 um of wire, ``clk`` 311.0 ps of insertion and 71.7 ps of skew and 60.86 mW, with
``record`` passing against runs/signoff.csv. The tree stage's new delay-cell step names no register for the
release, and the release's tree stage wrote the same database as before it, byte for byte, in the working build.

The derivative's configuration, ``make signoff LANES=12`` in the second clone, rebuilt it from synthesis to GDS in
104 minutes beside the first and gave::

    SIGNOFF PASS resampler_lanes12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check scan: pass
    own check xcheck: pass
    own check floorplan: pass
    own check clock: pass
    own check vt: pass

Its synthesised netlist and its finished DEF equal those of the working build that recorded the derivative
(runs/closure-lanes12.rst) byte for byte, and ``record`` passed against the rows written from that build: setup
+15.385 ps, hold +7.405 ps, 67,527 placed cells, 306,496 um of wire, 75.10 mW, 3.0 cycles a sample and 28 cycles
of latency, ``clk`` 309.1 ps of insertion and 66.4 ps of skew.

``make views LANES=12`` in the same clone wrote the derivative's views in 12 minutes and
scripts/check_views.py passed 105 of 105 items; the abstract and the three timing models equal the working
build's (runs/views.rst, section Derivative at LANES = 12), the models apart from their date lines. Then
``signoff run signoff/resampler_lanes12.toml --release --out build/signoff/release_lanes12`` on the same build,
with signoff/pending and tb/pending empty, gave in 16 minutes::

    SIGNOFF PASS resampler_lanes12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are those of the whole run, among them the DRC deck's sample of 50 of the die's 247 windows and the
SRAMs' assumed power under the power and drop figures. The two ``make signoff`` runs took 87 and 104 minutes side
by side.

Release 1.2 runs
----------------

The candidate for release 1.2 is commit 346a9a7. The machine that held the working build of the bases and the
change had been replaced before these runs, so every figure here was made from fresh clones in one session: ``make
signoff`` and ``make signoff LANES=12`` in two clones of 346a9a7, each with an empty build folder and an empty HOME
(the environment held only PATH, the kit and flow variables, TMPDIR and HOME), side by side on the machine's 15
cores at eight threads a run, with 16 GB of swap added as a guard for the two detailed routes (about 44 GB of the 47 GB
in use at the highest reading taken; the swap was not touched). Each run built the base from its own design description and then
made the change on it. The base stages took 2 h 50 min at six lanes and 3 h 18 min at twelve to the finished
base, most of it in the two detailed routes side by side (about 2 h 30 min each, against about 80 min on the
machine of the earlier runs); the change's mapping, route, extraction and checks took 55 and 61 min more, and
``signoff`` with the own checks about 35 min.

Release 1.0's configuration, ``make signoff``, gave::

    SIGNOFF PASS resampler: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own check scan: pass
    own check xcheck: pass
    own check floorplan: pass
    own check clock: pass
    own check vt: pass

``lock`` was not applicable in that run only because the clone's folder had no locked limits beside it; with them
linked beside the clone, ``signoff run signoff/resampler.toml --only lock`` in the same clone passed 2 of 2, and the
``--release`` run below compared them too. The changed block held ``[frozen]`` against the base: 0 cells added,
removed, resized or moved, 168 nets rerouted, and 0 changes to the base layers, the pins, the outline, M6, M7, V5 and
V6 (7 of 7). Setup +14.24 ps and hold +6.86 ps (base +14.24 and +6.48 ps), equivalence with the new RTL's synthesis
6 of 6 and with the RTL 7 of 7, gatesim 22 of 22 on both netlists, routing 5 of 5 (0 of 56,816 signal nets open, 0
shorts), LVS 7 of 7, DRC 3 of 3 on 44 of 216 windows, electrical 13 of 13, and ``record`` 17 of 17 against the
base's rows in runs/signoff.csv.

The derivative's configuration, ``make signoff LANES=12``, gave::

    SIGNOFF PASS resampler_lanes12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own check scan: pass
    own check xcheck: pass
    own check floorplan: pass
    own check clock: pass
    own check vt: pass

with ``lock`` compared (2 of 2). ``[frozen]`` passed 7 of 7: 0 cells added, removed, resized or moved, 171 nets
rerouted, and 0 changes to the base layers, the pins, the outline, M6, M7, V5 and V6. Setup +15.41 ps and hold
+7.62 ps, both the base's, equivalence 6 of 6, rtl 7 of 7, gatesim 22 of 22, routing 5 of 5 (0 of 67,646 signal
nets open, 0 shorts), LVS 7 of 7, DRC 3 of 3 on 50 of 247 windows, electrical 13 of 13 (the slow corner's worst
slew 0.292 ns of 0.32; the first twelve-lane sign-off of the change, runs/id-change.rst, had failed it at 0.37 ns), and ``record`` 17 of 17.

``make views`` in the six-lane clone then wrote the changed block's views and scripts/check_views.py passed 105 of
105 items. Its abstract (resampler.lef, sha256 f0b2cad1...3c77764) equals byte for byte the abstract that
flow/views.tcl writes from the clone's finished base database; the netlists differ by the change's nets. Then
``signoff run signoff/resampler.toml --release --out build/signoff/release`` on the same build, with signoff/pending
empty and no tb/pending, gave in 26 minutes::

    SIGNOFF PASS resampler: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views LANES=12`` in the twelve-lane clone passed 105 of 105 items, and its abstract (sha256
cebb1dae...4ea95f2) equals byte for byte the one flow/views.tcl writes from that clone's finished base database.
Then ``signoff run signoff/resampler_lanes12.toml --release --out build/signoff/release_lanes12`` on the same
build, started while the views were being written (it reads none of them), gave in 22 minutes::

    SIGNOFF PASS resampler_lanes12: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` in a third fresh clone of 346a9a7 with an empty HOME passed: ``make ci`` in 46 minutes, beside the
views and sign-off runs above.

Not done in these runs: the comparison of each rebuilt base's finished DEF with a run of the base commit 37c2840,
whose own build was lost with its machine. Both bases of 37c2840 were built again from fresh clones up to the tree
stage in this session: at both lane counts the synthesised netlist, the placed database and the tree database equal
the candidate clones' byte for byte (sha256 ece71992... and c7a75c9f... for the netlists, ba8cf809... and
8a111529... for the placed, 28707035... and 419c7aa9... for the tree databases), and the route stage's input stamp
is the same file in both. The candidate's finished base DEFs have sha256
e0afc224005ba4f6864261e03b436f87af0f59186765facdcaa67c642bebddcb (six lanes) and
936228b3f7a08cdc5a6681fc088a02cb57f3c1328601426908b7bef91cef4c0f (twelve lanes).


Layouts of the mended RTL
-------------------------

The layouts built again from the RTL of commit 87811dd (handshake-mend.rst). In the working build, with the flow of
commit f3c9b83 (the six-lane four-state check rerun after that commit's fix):

==========================  ===================================  ============  ===========  ==========================
Run                         Verdict                              Setup (ps)    Hold (ps)    Own checks
==========================  ===================================  ============  ===========  ==========================
``make signoff``            SIGNOFF PASS, 29 checks              +3.46         +6.55        all pass (xcheck rerun)
``make signoff LANES=12``   SIGNOFF PASS, 29 checks              +9.05         +4.11        all pass
``make views``              105 of 105                           --            --           --
``make views LANES=12``     105 of 105                           --            --           --
==========================  ===================================  ============  ===========  ==========================

``record`` passed 17 of 17 in both, so runs/signoff.csv was not written again. ``lock`` passed in both. The own
checks in these runs and in the release runs below are those of commit f3c9b83, whose four-state run starts the six
handshake flops known; the run from an unknown start was added later and fails (four-state.rst).

Release runs: ``make signoff`` and ``make signoff LANES=12`` in two fresh clones of commit f3c9b83 with an empty
build folder and an empty HOME, side by side at eight threads each. At both lane counts the synthesised netlist,
the placed database and the tree database equal the working build's byte for byte (sha256 6a9d04cb..., 500fd0a7...
and 13d05bff... at six lanes; cc2e8838..., 11361239... and 4017a5aa... at twelve).

The release runs then finished (``make signoff`` 103 minutes at six lanes, 116 at twelve):

- six lanes: SIGNOFF PASS, 29 checks, every own check passed; setup +3.46 ps, hold +6.55 ps, the working build's
  figures. Finished DEF sha256 a56c8043a802c2d6678e8cd102a709a3ee00e4956888398fc0d7d7e6aa5cf4b7, equal to the
  working build's. ``make views`` in the same clone: 105 of 105, abstract sha256 f0b2cad1..., equal to the working
  build's. ``signoff run signoff/resampler.toml --release --out build/signoff/release``: SIGNOFF PASS, 29 checks,
  ``lock`` among them, in 12 minutes.
- twelve lanes: SIGNOFF PASS, 29 checks, every own check passed; setup +9.05 ps, hold +4.11 ps. Finished DEF sha256
  989b03912d77000a7e0b7fa647e0538f01a85ca2e52b2899331a6f5950a1d837, equal to the working build's. ``make views
  LANES=12``: 105 of 105, abstract sha256 cebb1dae..., equal to the working build's. The first ``signoff run
  signoff/resampler_lanes12.toml --release`` gave SIGNOFF FAIL with 28 checks passing: its mutants check could not
  start a bench run ("prlimit: failed to execute .../mutants/bench0/test=fills.sh: Text file busy", an error of
  the run's own script handling, no mutant judged). The same command with a new --out (``build/signoff/release_lanes12_b``) then
  gave SIGNOFF PASS, 29 checks, ``lock`` among them, in 13 minutes.
