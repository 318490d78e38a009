Integration notes
=================

The resampler is delivered to the texture unit as a hard macro in ASAP7, one
instance for each of its eight resamplers. The block is 178.2 x 118.8 um. Its
eight 256 x 32 SRAMs stand in a row along the north edge, the request and
fill ports are on the west edge, the result port is on the east edge, the
AHB slave is on the south edge, and both clocks enter at the south-west
corner. The main clock ``clk`` runs at 943 ps and the fabric clock ``hclk``
at 2.5 ns. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation. The ports, registers and resets are specified in
*Resampler interface*, and the floorplan, clocking and power grid in
*Resampler specification*.

Figures
-------

The figures in these notes are those of the release run: ``make signoff``
from a fresh clone of commit 3618d5c (RTL 6ea5d41) with an empty build
folder, followed by ``make views`` and ``signoff run --release`` on the same
build (run record *Sign-off of the routed block*, section Release run). It
gave SIGNOFF PASS. The single paths and the slack of each interface come from
``make paths`` on that build (run record *Worst paths of the finished
block*), and the figures of the views from its ``make views`` (run record
*Hand-off views*).

A figure on a path that starts or ends at an SRAM rests on the macro's one
typical view, and the power and the static drop rest on an assumed SRAM
power. Such figures are marked as estimates where they appear, and section
Caveats gives the reasons. Every other figure is measured by the run on the
routed layout with its extracted parasitics.

Hand-off views
--------------

``make views`` writes the hand-off views to build/flow/views/ from the
database of the finish stage and then holds them to each other with
scripts/check_views.py. A view is written again whenever the database, its
parasitics, the constraints or flow/views.tcl change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and how it is made
   * - ``resampler.gds``
     - the routed layout with fill, streamed by KLayout from the finished
       database with the kit's cell layouts. The kit's ``fakeram7_256x32``
       has no layout, so the eight SRAMs are cell references only.
   * - ``resampler.lef``
     - the abstract, written by OpenROAD's ``write_abstract_lef``: the
       outline, the 338 signal pins on their edges, ``VDD`` and ``VSS`` on
       the M7 straps, and one obstruction over the whole outline on every
       layer that the block uses
   * - ``resampler_SS.lib``, ``resampler_TT.lib``, ``resampler_FF.lib``
     - timing models of the functional mode, one for each corner, written
       by ``write_timing_model``
   * - ``resampler.v``
     - the final netlist, flat, with the scan chains, the lockup latch and
       the eight SRAM instances. Fillers and tap cells are left out, because
       they hold no logic.
   * - ``resampler_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` as ports and the supply
       pins of every cell connected, for LVS at the texture unit
   * - ``resampler.spef``
     - the parasitics extracted from the routed layout by the finish stage
   * - ``resampler_func.sdc``, ``resampler_shift.sdc``
     - the block's own constraints of the ``func`` and ``shift`` modes, as
       ``signoff`` reads them
   * - ``resampler_func_SS.sdc`` and the other five of each mode and corner
     - hand-off constraints, with every port delay a number, written by
       flow/views.tcl from the constraints above (section Hand-off
       constraints)
   * - ``resampler_scan_chains.txt``
     - the scan chain report of the flow: every chain in shift order, with
       each flop's position and its lockup latch

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Model
     - Cell libraries (LVT and SLVT)
     - Supply and temperature
   * - ``resampler_SS.lib``
     - SS
     - 0.63 V, 100 C
   * - ``resampler_TT.lib``
     - TT
     - 0.70 V, 25 C
   * - ``resampler_FF.lib``
     - FF
     - 0.77 V, 0 C

Abstract
~~~~~~~~

The abstract is written with ``-bloat_occupied_layers``, so M1 to M7 are
each covered by one obstruction the size of the outline rather than by the
block's own shapes. The texture unit routes across the block on M8 and M9
only, reaches each signal pin from outside the edge on the pin's own layer,
and connects its grid to the M7 straps through V7.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own. The session reads
only that corner's cell libraries and the SRAM's, the finished database,
``resampler.spef`` and the functional constraints, and the clocks are
propagated through the built trees. With several corners in one session the
tool gives every model the slow corner's clock-to-output delays, which would
make the FF model hide hold misses at the texture unit.

Two settings of the constraints are changed for the models. The driving cell
of the inputs is left out, because ``write_timing_model`` counts the clock
port's driver into every arc, which makes hold at the texture unit look
better than it is. The clock uncertainty is set to zero, because the texture
unit's constraints apply their own at the setup and hold checks of the
model's pins. The output load is left out as well (section Timing models
against the layout). ``write_timing_model`` sets the derates aside while it
times the block, so the arcs hold the block's nominal timing at each corner.
The port delays of the constraints do not enter the models.

Every input that reaches a register has setup and hold arcs to ``clk`` or
``hclk`` (184 setup and 183 hold arcs to ``clk``, 22 of each to ``hclk``),
and every output that a register drives has a clock-to-output arc. ``rst_n``
has a setup arc only, since its hold is not checked. The inputs that the
block never reads in the functional mode (``scan_en``, ``scan_mode``, the
reserved request bits, ``htrans[0]`` and ``hwdata[31:1]``) and the result
bits that are tied to zero have no arcs.
``clk`` and ``hclk`` carry the insertion delay of their trees as minimum and
maximum clock tree path arcs (section Clocks). ``write_timing_model`` gives
the area of the cells alone and writes the supplies as plain input pins, so
flow/views.tcl then sets the area to the outline's (21,170.2 um2) and makes
``VDD`` and ``VSS`` supply pins at the corner's voltage.

Parasitics
~~~~~~~~~~

``resampler.spef`` is OpenROAD's extraction (``extract_parasitics``) with the
kit's one rules file, ``rcx_patterns.rules``. The kit has no separate
maximum and minimum RC, so the same parasitics stand for every corner.

Constraints
~~~~~~~~~~~

``resampler_func.sdc`` and ``resampler_shift.sdc`` are copies of the files
with which ``signoff`` times the block. Their port delays count from the
mean clock arrival at the block's registers, which a Tcl procedure of the
sign-off command, sourced by both files, finds in the block's netlist, so
they can be read only where that command is installed. The hand-off
constraints of each mode and corner give the same delays as plain numbers
(section Hand-off constraints). A run on the Liberty models takes its clocks
and port delays from the texture unit's own constraints, with the budgets of
section Port budgets.

Checks
~~~~~~

scripts/check_views.py fails ``make views`` on any of these:

- a view that is missing or can't be read
- a signal pin of the LEF, of any model, of either netlist or of the SPEF
  that is missing, extra or of another direction than the database's port
- supply pins that are not ``VDD`` (power) and ``VSS`` (ground) in the LEF,
  the models and the power netlist
- a LEF size or model area other than the database's die
- a model in which ``clk`` or ``hclk`` is not a clock pin, or has no setup
  arc, hold arc or insertion delay
- models that OpenSTA or Yosys can't read, or whose voltage, clock insertion
  delay and largest clock-to-output delay are not in the order SS, TT, FF
- a GDS without ``resampler`` as its top structure, and constraint files
  that differ from those in constraints/
- hand-off constraints that give other slacks than constraints/ at SS or FF
  (section Hand-off constraints)
- a model whose arcs differ from the netlist and SPEF by more than their
  tolerance (section Timing models against the layout)
- a scan chain report whose flops and lockup latches differ from the
  netlist's

All 105 items passed on the views of the release run (run record *Hand-off
views*, section Release views).

Hand-off constraints
--------------------

``make views`` writes the constraints of each mode at each corner for use
outside this project's sign-off setup: ``resampler_func_SS.sdc``,
``resampler_func_TT.sdc``, ``resampler_func_FF.sdc`` and the same three of
``shift``. They read with nothing but themselves, propagate both clocks
through the block's trees and give every port delay as a number in ps.

The budgets of section Port budgets count from the mean clock arrival at
the block's registers, which differs between corners. Each number is the
budget plus, for an input, or minus, for an output, the arrival at the
register nearest that mean, the late arrival for ``-max`` and the early
arrival for ``-min``. That is how OpenSTA applies the ``-reference_pin`` of
constraints/ when ``signoff`` times the block, so the hand-off files give the
same slacks. The head of each file names the register and both arrivals. The
files must be read with the netlist and parasitics of the same views,
because a new layout moves the mean.

``make views`` times both sets of constraints in ``sta`` on ``resampler.v``
and ``resampler.spef`` at SS and at FF, one corner and one set a session,
and fails unless every endpoint of a path from or to a port, the worst setup
and hold slack and the list of failing endpoints agree. The tolerance is
0.1 ps, for the numbers' rounding to 0.01 ps, plus the difference between
the reference registers' arrivals in the two sessions. ``sta`` has no
database, so the helper counts the SRAMs' clock pins into the mean there and
can pick another register than ``signoff`` does. The views of the release
run gave these figures (run record *Hand-off views*,
section Release views), with no failing endpoint in any session:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 14 24

   * - Mode
     - Corner
     - Setup, helper and hand-off
     - Hold, helper and hand-off
     - Port endpoints
     - Largest difference
   * - ``func``
     - SS
     - 12.961, 12.961 ps
     - 16.059, 16.094 ps
     - 682
     - 0.036 ps
   * - ``func``
     - FF
     - 209.136, 209.124 ps
     - 6.698, 6.711 ps
     - 682
     - 0.013 ps
   * - ``shift``
     - SS
     - 897.380, 897.380 ps
     - 21.159, 21.269 ps
     - 235
     - 0.926 ps
   * - ``shift``
     - FF
     - 918.870, 918.870 ps
     - 4.832, 5.351 ps
     - 235
     - 0.519 ps

The ``func`` hold at SS of the hand-off file, 16.094 ps, equals the 16.095 ps
of ``signoff`` to its rounding, and the shift differences are the helper's
other reference register in ``sta`` (mean 242.45 against 242.98 ps).

Timing models against the layout
--------------------------------

``make views`` times each model, in a wrapper of the block's ports, and the
netlist with ``resampler.spef`` under the same plain constraints
(scripts/model_ports.sdc: the functional clocks, zero port delays, 5 fF on
each output, no driver, no uncertainty and no derates), one corner a
session. It fails when a port's setup or hold slack, a clock-to-output or an
insertion delay of ``clk`` or ``hclk`` differs by more than its tolerance.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Arc
     - Tolerance
     - Derivation
   * - setup and hold of each input
     - 0.1 ps
     - single numbers in the model, written to 0.00001 ps from the same
       timing, with no table to interpolate
   * - clock insertion, earliest and latest, both edges
     - 0.1 ps
     - as above
   * - clock-to-output of each output (late)
     - the pin wire's delay and 0.1 ps
     - the model's table adds the load to the output buffer alone and keeps
       the wire from the buffer to the pin at its unloaded delay, so it
       misses at most that wire's delay at the load, which the netlist
       session measures for each output (up to 15 ps on ``hreadyout`` and
       ``hresp``, at most 3.9 ps elsewhere). Interpolation between the load
       points 2.88 and 5.76 fF adds under 0.05 ps.

The models are written without the output load of the constraints, because
``write_timing_model`` otherwise keeps that load in every clock-to-output
delay and adds the texture unit's load on top (13 to 16 ps too slow at SS).

Two properties of ``write_timing_model`` remain and are the texture unit's
to cover. The models carry no derates: the tool sets them aside while it
times the block, so the models hold the block's nominal timing at each
corner, and the sign-off derates take 4 to 30 ps more of a port's slack than
a model shows. And a model has one clock-to-output delay, the late one, so a
hold check at a register that captures a block output sees more delay than
the block gives, at SS 9 to 23 ps more on the ``clk`` outputs and up to
220 ps on ``hrdata``. Hold on the block's outputs must therefore be timed flat,
or with that margin, at the texture unit.

Pins
----

The signal pins lie on the die edge. The pins of each port are spread in
bit order over its own stretch of edge, and neighbouring pins alternate
between the two layers of the edge. A pin is 0.084 x 0.024 um on M4 and M5
and 0.070 x 0.032 um on M6 and M7, and it reaches into the block from the
edge. Positions are measured from the south-west corner of the die along
the edge, as y on the west and east edges and as x on the south and north
edges.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 20 22

   * - Edge
     - Ports
     - Pins
     - Position (um)
     - Layers
   * - west
     - ``fill_valid``, ``fill_ready``, ``fill_data``
     - 130
     - 52.9 to 116.4
     - M4 and M6
   * - west
     - ``req_valid``, ``req_ready``, ``req_data``
     - 66
     - 12.4 to 48.3
     - M4 and M6
   * - east
     - ``res_ready``, ``res_valid``, ``res_data``
     - 34
     - 44.8 to 73.9
     - M4 and M6
   * - south
     - ``clk``
     - 1
     - 3.2
     - M5
   * - south
     - ``hclk``
     - 1
     - 5.1
     - M7
   * - south
     - ``rst_n``
     - 1
     - 7.2
     - M5
   * - south
     - ``hresetn``
     - 1
     - 9.2
     - M7
   * - south
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``haddr``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``, in
       this order from the west
     - 86
     - 12.5 to 80.6
     - M5 and M7
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 115.7 to 132.8
     - M5 and M7

The fill pins lie beside the fill registers at the west end of the SRAM
row, and the request pins below them, next to the request front end. The
result pins lie at mid height of the east edge, beside the result FIFO. Both
clock pins are within 10 um of the corner, and the two resets lie between
them and the AHB pins. The scan pins lie east of the SRAM row, which ends at
x = 109.2 um. scripts/check_floorplan.py holds the finished block to these
edges, layers, bit orders and places, and passed 60 of 60 items in the
release run.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. Each tree is built from
an SLVT ``BUFx24`` root buffer beside its pin, with SLVT ``BUFx12`` buffers,
and every inferred clock gate is split into copies beside its registers (287
SLVT ``ICGx3`` gates in all). The SRAM clock pins hang from the ``clk``
register tree through one ``BUFx12`` for each facing pair of macros. ``clk``
has 7,343 sinks, the registers and the eight SRAM clock pins, and ``hclk`` has
45.

.. list-table::
   :header-rows: 1
   :widths: 12 30 19 19 20

   * - Clock
     - Mean arrival at the registers, SS, TT, FF (ps)
     - Model, SS (ps)
     - Model, TT (ps)
     - Model, FF (ps)
   * - ``clk``
     - 247.6, 194.8, 165.9
     - 207.7 to 281.0
     - 164.9 to 221.1
     - 141.0 to 188.3
   * - ``hclk``
     - 84.9, 65.7, 55.3
     - 66.9 to 73.7
     - 53.3 to 58.9
     - 46.0 to 50.9

The mean arrival is the one that ``signoff`` measures from the clock pin,
and the port budgets count from it. The model columns give the minimum and
maximum clock tree path arcs of each model for the rising edge, on which
every register and SRAM is clocked.

The texture unit balances its tree at the block's clock pins, with the
block's insertion taken from the models' clock tree path arcs. It must
bring each clock to the block's pin earlier than to its own registers on
the same interfaces by the block's mean arrival, so that both sides of each
port are clocked together. A top that does so times the interfaces as the
block was signed off. The insertion delay and skew inside the block are set
by the block's own tree, which the texture unit does not change, and
section Margins left to the texture unit gives them against their limits.
Each clock pin drives one root buffer, 2.6 to 3.1 fF in the models.

In shift mode both clocks must come from one tester source at 5 ns, because
a scan chain passes from the ``hclk`` flops to the ``clk`` flops.

Port budgets
------------

The texture unit owns the part of each cycle outside the block. The delays
below count from the block's mean clock arrival, are the same for the inputs
and the outputs of an interface, and have a minimum of zero, so the block
fixes its own hold at the pins. The budget inside is the period less the
outside delay and the 28 ps setup uncertainty. The last two columns give
the slack that the worst port path of each interface has left beyond its
budget, which is measured by the run.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 27 27

   * - Interface
     - Outside
     - Inside
     - Setup slack at SS
     - Hold slack at FF
   * - request (``req_``)
     - 377 ps
     - 538 ps
     - 202.0 ps (``req_valid``)
     - 11.6 ps (``req_data[9]``)
   * - fill (``fill_``)
     - 472 ps
     - 443 ps
     - 41.2 ps (``fill_valid``)
     - 9.6 ps (``fill_data[95]``)
   * - result (``res_``)
     - 424 ps
     - 491 ps
     - 39.1 ps (``res_ready``)
     - 6.7 ps (``res_ready``)
   * - AHB, with ``hresetn``
     - 1,250 ps
     - 1,222 ps
     - 766.2 ps (``hready``)
     - 13.5 ps (``hresetn``)
   * - scan, functional mode
     - 472 ps
     - 443 ps
     - 73.3 ps (``scan_in[0]``)
     - 11.3 ps (``scan_in[7]``)
   * - every port, shift mode
     - 2,500 ps
     - 2,472 ps
     - 1,987.7 ps (``req_valid``)
     - 6.7 ps (``res_ready``)

The request delay is the shortest because the address unit is adjacent,
and the fill delay the longest because the L1 sits across the texture
unit. An input may change up to its outside delay after the clock edge, and
not before the edge. An output is valid at the pin at least its outside
delay before the next edge. In every interface an input has the least
slack, and the port named is the worst.

Every output that switches is driven by a register through a port buffer, and
no path runs from an input port to an output port. Most inputs go straight to
a register beside the pin. ``req_valid``, ``fill_valid`` and ``res_ready``
pass through the arbiter's and the result FIFO's logic first, which is why the
fill and result interfaces have the least setup slack. ``rst_n`` is bounded to
943 ps from the pin to the first stage of its synchroniser and has no hold
check.

The block's constraints time it with a ``BUFx2_ASAP7_75t_R`` driving each
input and a load of 5 fF on each output. The timing models leave the driver
out, and their tables cover the load.

Resets
------

The two resets are independent. Either can be asserted alone, in any state
of the other domain and in mid-traffic, and the clock of a domain must run
while its reset is low, because every register resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - At the pin
     - Clears
     - The texture unit must
   * - ``rst_n``
     - asynchronous, synchronised on ``clk`` by three flops for both
       assertion and release
     - samples in flight, the result FIFO, the fill beat counter, tile
       valid, the fill grant, the request slot and credits, SAMPLES and
       STALLS
     - drop the outstanding tags in the address unit, restart the L1's
       tile at beat 0, and keep ``clk`` running while software can read
       STATUS, SAMPLES or STALLS
   * - ``hresetn``
     - synchronous to ``hclk``, timed as an AHB input
     - CTRL.enable and the other AHB registers; a waiting read is abandoned,
       and its snapshot request stays until its acknowledge
     - set CTRL.enable again by software, and let the L1 continue a paused
       tile

Counting the ``clk`` edges from the first that samples ``rst_n`` low as edge
1, ``req_ready``, ``fill_ready`` and ``res_valid`` are low after edge 3 and
the logic is in reset from edge 4. Counting again from the first edge that
samples ``rst_n`` high, the logic runs from edge 4, the handshake registers
reopen at edge 5, and no transfer completes before edge 6 (*Resampler
interface*, section Resets). A low pulse that no edge samples has no effect,
so the texture unit should hold ``rst_n`` low for at least two ``clk``
periods. ``hresetn`` takes effect at the first ``hclk`` edge that samples it
low, when ``hreadyout`` goes high with an OKAY response and no transfer is
taken, and an address phase at the first edge that samples it high is taken
normally.

The texture L1's fill sequencer must restart its tile at beat 0 whenever
``rst_n`` resets the block. The fill port carries no tile marker, so a
sequencer that continued a tile would shift every later tile without any
error. STATUS shows the block's beat counter for a check by software. A fill
paused by a clear of CTRL.enable, by a write or by ``hresetn``, continues
from its beat once the enable is set again, so the L1 then continues its
tile rather than restart it.

At power-up the resets can be released in either order. With both clocks
running and both resets low, the texture unit releases the resets,
software sets CTRL.enable, and the L1 sends a whole tile from beat 0. The
block takes beats from edge 6 after ``rst_n`` is released, once it is
enabled, and takes requests once beat 511 has been taken.

The snapshot handshake of the counter reads has no reset: its request, its
acknowledge and their two-flop synchronisers (``snapshot_request_reg``,
``snapshot_ack_reg``, ``u_counters.u_request_sync.stage_meta_reg``,
``u_counters.request_seen_reg``, ``u_ahb.u_ack_sync.stage_meta_reg`` and
``u_ahb.ack_seen_reg`` in the hand-off netlist, escaped where the name holds
a dot) settle within one round trip from any
start. A four-state simulation that starts them unknown keeps them unknown,
and ``hreadyout`` becomes unknown at the first read of STATUS, SAMPLES or
STALLS. A simulation of the texture unit with this block's netlist should
deposit 0 or 1 in these six flops once both resets are low.

Supply and static drop
----------------------

The supply pins are the M7 straps of the block's grid. ``VDD`` and ``VSS``
each have 16 straps, 0.544 um wide at a pitch of 10.8 um, which run north
from y = 2.15 um to 116.65 um. The first ``VSS`` strap starts at
x = 3.888 um and the first ``VDD`` strap at x = 4.560 um. Below them the
grid has M1 and M2 followpins along the cell rows and M5 and M6 straps at a
pitch of 5.4 um, and M5 straps at 2.16 um cross the SRAMs' M4 supply bars.
The texture unit's grid connects to the M7 straps from M8 through V7.
Nothing of the block lies above M7, so M8 and M9 are free over it.

``signoff`` computes the static drop at TT (0.7 V) at the power of the
testbench's workload (section Power), with each net fed at its 16 M7
straps as ideal sources. The block's limit is 3% of the supply on each rail,
21 mV.

.. list-table::
   :header-rows: 1
   :widths: 9 16 13 16 46

   * - Rail
     - Worst drop
     - Of 0.7 V
     - Worst point (um)
     - Part of the block
   * - ``VDD``
     - 5.16 mV
     - 0.74%
     - 74.57, 114.21
     - the channel of the third SRAM pair (banks 2 and 6), in its top cell
       row beside the pair's clock buffer
   * - ``VSS``
     - 5.45 mV
     - 0.78%
     - 111.78, 82.08
     - the west end of a cell row that starts at the east keep-out of the
       SRAM row, among the window register file

Both figures are estimates, because they rest on the SRAMs' assumed power.
The average drop is 0.71 mV on ``VDD`` and 0.70 mV on ``VSS``. Both worst
points lie where the SRAM row cuts the cell rows short. The drop of the
texture unit's grid, from its bumps to the block's M7 straps, adds to the
block's own, so the texture unit's budget must hold the sum of the two.

Power
-----

``signoff`` computes the power at TT in the functional mode from the
activity of the testbench's sustained workload (``test=workload``,
11.25 us) on the final netlist with the extracted parasitics. The activity
annotates 100% of the 197,926 pins, against the 95% that the check asks
for. Glitches are not counted, since the simulation has no cell delays.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Group
     - Power (mW)
     - Basis
   * - clock trees and clock gates
     - 7.22
     - measured by the run
   * - sequential cells
     - 5.34
     - measured by the run
   * - combinational cells
     - 8.39
     - measured by the run
   * - SRAMs, from their Liberty view at the workload's activity
     - 23.91
     - estimate
   * - SRAMs, 2 mW for each added by the sign-off configuration
     - 16.00
     - estimate
   * - total
     - 60.86
     - estimate

Of the 44.86 mW that the Liberty views give (all but the 16 mW added for
the SRAMs), 36.55 mW is internal, 7.12 mW switching and 1.19 mW leakage
power. The workload takes 684.8 nJ. At this workload the block draws about
87 mA from 0.7 V, and eight units draw about 487 mW, both estimates.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 to shift, and the test enable of every clock gate
   * - ``scan_mode``
     - 1 in test to hold the internal resets inactive
   * - ``scan_in[7:0]``
     - inputs of the eight chains
   * - ``scan_out[7:0]``
     - outputs of the eight chains

The 7,372 scan flops form eight chains of 921 or 922 flops. Chain 0 starts
with the 45 ``hclk`` flops and passes to the ``clk`` flops through the
block's one ``DLLx1`` lockup latch, clocked by ``hclk``, so no lockup is
needed outside the block. The chains are stitched by location after
placement and ordered again leaf by leaf on the clock trees once those are
built. The scan flop (``SDFHx1``) passes its inverted output, so every flop
of a chain inverts the shifted value. The clock tree stage writes the chain
report (scan_chains.txt beside its database), which gives each chain in
shift order with the clock of each flop, its lockup latch and its number of
inversions, for the test program, and ``make views`` hands it over as
``resampler_scan_chains.txt``.

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) every clock gate is open,
the internal resets are held inactive, both clocks run at 5 ns from one
tester source, and every port has 2.5 ns each way. The shift simulation
through all eight chains of the finished block passed in the release run. In
functional operation ``scan_en`` and ``scan_mode`` must be tied low, and
``scan_out`` must be left unused, because it follows the last flop of its
chain and is not defined by the reset.

Throughput and latency
----------------------

At ``LANES`` = 6 a request is taken every 36 / ``LANES`` = 6 cycles between
tile fills, and the testbench's workload measured 6.0 cycles a sample in the
release run, which meets the goal of 6.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One unit
     - Eight units
   * - samples a second at 943 ps
     - 177 M
     - 1.41 G
   * - share of 4K120 in 4:2:0
     - 11.8%
     - 94.7%

A 4K frame (3840 x 2160) in 4:2:0 has 1.5 samples a pixel, so 120 frames a
second need 1.49 G samples a second. Eight units at ``LANES`` = 6 are
therefore 5% short of that rate before any fill time (*Resampler
specification*, section Throughput). A tile fill takes 512 cycles at one
beat a cycle, plus at most 14 cycles of waiting for the gathers already
issued, and no request is taken during it. The latency is given with the
other margins below.

Margins left to the texture unit
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 20 28 20

   * - Quantity
     - Limit or cost
     - Block
     - Left
   * - setup, register to register, SS
     - 0
     - +13.0 ps
     - 13.0 ps
   * - hold, register to register, FF
     - 4 to 6 ps (flat timing)
     - +9.6 ps
     - 3.6 ps
   * - hold, SRAM write data, FF
     - 4 to 6 ps (flat timing)
     - +9.5 ps (estimate)
     - 3.5 ps (estimate)
   * - hold, ``res_ready`` port path, FF
     - minimum input delay 0
     - +6.7 ps
     - 6.7 ps of early change
   * - ``clk`` skew
     - 80 ps
     - 71.7 ps
     - 8.3 ps
   * - ``hclk`` skew
     - 80 ps
     - 5.0 ps
     - 75.0 ps
   * - ``clk`` insertion
     - 350 ps
     - 311.0 ps
     - 39.0 ps
   * - ``hclk`` insertion
     - 350 ps
     - 93.7 ps
     - 256.3 ps
   * - latency
     - 32 cycles
     - 31 cycles
     - 1 cycle
   * - ``clk`` port registers against the mean, SS
     - 47.2 ps
     - 11.8 ps
     - 35.4 ps
   * - ``hclk`` port registers against the mean, SS
     - 125 ps
     - 2.7 ps
     - 122.3 ps

Setup. The worst path at SS runs inside the weight generator, from
``u_weights/scaled_sum[0][11]_reg`` to ``u_weights/weight_x[40]_reg``, and
touches no port. The worst port paths are given in section Port budgets.

Hold. Flat timing of an ASAP7 block inside its top has been seen to read
hold inside the block 4 to 6 ps worse than the block timed alone (the
sign-off command's notes on closing), so the block must keep at least 6 ps
of its own. The worst register-to-register path at FF,
``u_front_end.window[7][21]_reg`` to ``u_front_end.window[8][21]_reg``, has
+9.6 ps, which leaves 9.6 - 6 = 3.6 ps. The worst SRAM input,
``fill_texels[13]_reg`` to the write data of bank 0, has +9.5 ps and leaves
3.5 ps, both estimates on the SRAM's typical view. The block's worst hold of
+6.7 ps is on ``res_ready`` into the result FIFO's head pointer, a port path
timed with a minimum input delay of zero from the mean clock arrival. At
the texture unit its hold depends on the texture unit's own minimum delay
rather than on the block, and ``res_ready`` may change at most 6.7 ps before
the block's mean clock arrival at FF. The other interfaces allow 9.6 to
13.5 ps (section Port budgets).

Skew and insertion. flow/clock_report.tcl measures both on the finished
block as the latest and earliest rising arrival at SS, derates included,
over the registers and SRAM clock pins, with the clock gates aside. On
``clk`` the latest sink is a window register file entry at 311.0 ps and the
earliest the clock pin of the SRAM of bank 3 at 239.3 ps, which is a skew of
311.0 - 239.3 = 71.7 ps. On ``hclk`` they are 93.7 ps and 88.8 ps. The
texture unit's tree does not change either figure, so what is left is what a
later change to the block's tree may use. The insertion limit bounds how far
ahead of its own registers the texture unit must clock the block.

Latency. The testbench's workload measured 31 cycles from a request
handshake to its ``res_valid`` against the limit of 32, so the weight
generator cannot take another pipeline stage at ``LANES`` = 6.

Port registers. ``signoff`` holds every register on a port path within 5%
of the period of the mean arrival at every corner, 47.2 ps on ``clk`` and
125 ps on ``hclk`` (the 30 ps floor does not bind at either period). The
worst ``clk`` port register is ``u_front_end.request_v[12]_reg`` at
259.4 ps against a mean of 247.6 ps at SS, 11.8 ps away (9.1 ps at TT and
7.8 ps at FF). The port budgets count from the mean, and each port
register's offset is already in the slack of section Port budgets, so the
texture unit needs no allowance for it beyond balancing the mean.

Caveats
-------

The SRAM has one typical view (0.7 V, 25 C), which every corner reads with
twice the derate of the cells, 10% early and late. Every path that starts or
ends at an SRAM is therefore an estimate at SS and FF, as is the SRAMs' share
of every model. The worst such paths have +633.9 ps of setup on the read
data and +384.5 ps on the address at SS, and +118.5 ps of hold on the read
data at SS. The hold of the write data is given with the margins.

The power and the static drop rest on the SRAMs' power, which is their
Liberty view's at the workload's activity plus 2 mW for each macro that the
sign-off configuration adds. The SRAMs make up 39.9 mW of the 60.9 mW.

The parasitics come from OpenROAD's extractor with the kit's one set of RC
rules, so every corner reads the same wire capacitance (40.3 pF). They have
not been compared with another extractor.

The kit's technology, cell and SRAM LEFs carry no antenna rules or pin
areas. ``signoff``'s antenna check had nothing to judge, and the abstract
carries no antenna areas for its pins, so an antenna check at the texture
unit does not see the block's pins. Every switching input meets a buffer
first (``signoff``'s port buffer check).

The models carry no derates and one clock-to-output delay an arc, the late
one (section Timing models against the layout), so the texture unit applies
its own derates to them and times hold on the block's outputs flat or with
the margin given there.

The models cover the ``func`` mode only. In ``shift`` mode the ports are
bound by the budgets of the shift constraints, and the texture unit has no
model of the block for that mode. Capture (``scan_en`` = 0 with
``scan_mode`` = 1 and both clocks from the tester) is not a mode of the
constraints and is not timed.

Not checked: the views at a texture-unit top (pin access, routing and flat
timing), test patterns, the GDS beyond its top structure and the netlists
beyond their ports. The DRC deck of ``signoff`` runs on 44 of the die's 216
windows in each draw, and four draws have passed on this layout. The netlists
and the GDS are written from the same database that ``signoff`` judges for
equivalence, DRC and LVS.

Derivative at LANES = 12
------------------------

The derivative is the same RTL built with ``LANES`` = 12, under the sign-off
configuration ``resampler_lanes12``. Its twelve MAC lanes reduce two rows a
cycle, so it takes a request every 3 cycles, twice the release's rate. The top
module is still ``resampler``, and its ports, registers, resets and
constraints (constraints/func.sdc and constraints/shift.sdc, with the outside
delays of section Port budgets) are the release's, as is the way each view is
written and checked. The sections above therefore hold for the derivative
wherever this section gives no figure of its own. ``make LANES=12`` builds it
in build/flow/lanes12/, and ``make views LANES=12`` writes its views under the
release's file names to build/flow/lanes12/views/. The outline, the pin
positions, the clock arrivals and the timing models differ from the release's,
so the texture unit must take the derivative's views as one set and must not
mix them with the release's.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section are those of the run that signed the derivative
off, with the flow of commit 7d9b1b3 in the working build (run record
*Closing setup on the derivative*): ``make signoff LANES=12``, ``signoff run
signoff/resampler_lanes12.toml --record`` on the same build, which gave
SIGNOFF PASS with 28 checks passed, and ``make views LANES=12`` and ``make
paths LANES=12`` on the same finished block. Every one of the project's own
checks passed. The release 1.1 run, from a fresh clone of commit
9f2a1ae, rebuilt the same finished block byte for byte and gave the same
figures (run record *Sign-off of the routed block*, section Release 1.1
runs).

A figure on a path that starts or ends at an SRAM rests on the macro's one
typical view, and the power and the static drop rest on the assumed SRAM
power. Such figures are marked as estimates, for the reasons given in section
Caveats. Every other figure is measured by the run on the routed layout with
its extracted parasitics.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was derived from the synthesis of the frozen RTL at ``LANES`` = 12
before any placement, and its die area is a goal of the derivative's sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Derivative
     - Goal or release
   * - die
     - 187.920 x 125.280 um, 23,542.6 um2
     - goal at most 23,542.7 um2, met
   * - core
     - 183.600 x 120.960 um, 22,208.3 um2
     - 2.16 um inside the die on every side, as in the release
   * - utilisation at the floorplan
     - 52.6%
     - 52% within one point
   * - placed cells
     - 67,527 (60,516 synthesised)
     - release 56,630
   * - die area
     - 11.2% more than the release
     - release 178.2 x 118.8 um, 21,170.2 um2

The SRAM row stays against the north edge, 14 um from the west end of the
core, and spans x = 16.2 to 109.2 um and y = 81.1 to 123.1 um.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views LANES=12`` wrote the views of section Hand-off views from the
derivative's finished database, and scripts/check_views.py passed all 105
items. The abstract is 187.92 x 125.28 um, with the release's 338 signal pins
and with ``VDD`` and ``VSS`` on 17 M7 straps each. The models' area is the
derivative's outline, 23,542.6 um2. Their arcs are the release's, 184 setup
and 183 hold arcs to ``clk`` and 22 of each to ``hclk``, and the same unread
inputs and constant outputs have none. The netlists hold the 8,111 scan flops,
the lockup latch, 307 clock gates, the five clock delay cells of section
Clocks of the derivative and the eight SRAMs.

The hand-off constraints, timed in ``sta`` against constraints/ with the
helper as for the release, gave these figures, with no failing endpoint in any
session:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 14 24

   * - Mode
     - Corner
     - Setup, helper and hand-off
     - Hold, helper and hand-off
     - Port endpoints
     - Largest difference
   * - ``func``
     - SS
     - 15.385, 15.385 ps
     - 27.806, 27.742 ps
     - 682
     - 0.121 ps
   * - ``func``
     - FF
     - 210.400, 210.369 ps
     - 7.405, 7.405 ps
     - 682
     - 0.032 ps
   * - ``shift``
     - SS
     - 894.142, 894.142 ps
     - 39.755, 39.755 ps
     - 235
     - 0.593 ps
   * - ``shift``
     - FF
     - 917.219, 917.219 ps
     - 14.554, 14.554 ps
     - 235
     - 0.325 ps

The ``func`` hold at SS of the hand-off file, 27.742 ps, equals the 27.739 ps
of ``signoff`` to its rounding. Each difference lies within the check's
tolerance of 0.1 ps plus the difference between the helper's reference
register and the hand-off file's.

Against the netlist and its parasitics, every input's setup and hold arc is
within 0.001 ps, every late clock-to-output within 4.1 ps and every insertion
arc within 0.1 ps, at all three corners. The wires from the output buffers to
the pins are longer on the result data than in the release. They reach 16.1 ps
at SS on ``res_data[22]`` and are at least 6.9 ps on every bit of the sample
and the tag. ``hreadyout`` and ``hresp`` have 7.4 and 7.9 ps, and no other
output more than 1.5 ps. A model's clock-to-output table misses up to that
wire's delay at the texture unit's load. The sign-off derates that the models
leave out take 4.6 to 26.2 ps of a port's slack, depending on the corner and
the port. At SS a hold check on a block output sees 10.0 to 17.5 ps more delay
in the model than the block gives on the ``clk`` outputs, and up to 232.5 ps
on ``hrdata[0]``, so hold on the outputs is timed flat or with that margin, as
for the release.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every pin keeps the release's edge, layer pair, shape and bit order, and
neighbouring pins still alternate between the two layers of their edge. The
positions follow the larger core. They were read from the derivative's
abstract by scripts/lef_pins.py, which prints the pins of an abstract by edge
and port with their positions and layers.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 20 22

   * - Edge
     - Ports
     - Pins
     - Position (um)
     - Layers
   * - west
     - ``fill_valid``, ``fill_ready``, ``fill_data``
     - 130
     - 59.4 to 122.9
     - M4 and M6
   * - west
     - ``req_valid``, ``req_ready``, ``req_data``
     - 66
     - 12.5 to 54.8
     - M4 and M6
   * - east
     - ``res_ready``, ``res_valid``, ``res_data``
     - 34
     - 48.1 to 77.2
     - M4 and M6
   * - south
     - ``clk``
     - 1
     - 3.2
     - M5
   * - south
     - ``hclk``
     - 1
     - 5.1
     - M7
   * - south
     - ``rst_n``
     - 1
     - 7.2
     - M5
   * - south
     - ``hresetn``
     - 1
     - 9.2
     - M7
   * - south
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``haddr``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``, in
       this order from the west
     - 86
     - 12.5 to 80.6
     - M5 and M7
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 115.7 to 132.8
     - M5 and M7

The pins on the south and north edges keep the release's positions. The fill
pins lie 6.5 um further north than the release's, the request pins spread up
to 54.8 um, and the result pins lie 3.3 um further north.
scripts/check_floorplan.py passed 60 of 60 items on the finished block, and
the scan pins lie east of the SRAM row, which ends at x = 109.2 um.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in the release, each from an SLVT ``BUFx24`` root
buffer beside its pin with SLVT ``BUFx12`` buffers, and the clock gates are
split into 307 SLVT ``ICGx3`` copies beside their registers. ``clk`` clocks
8,066 registers and the eight SRAM clock pins, and ``hclk`` clocks 45
registers.

Five registers of the weight generator take a ``BUFx2`` LVT delay cell at
their clock pin (``u_weights/clock_delay_*``). These are
``u_weights/weight_x[38]_reg`` to ``u_weights/weight_x[41]_reg`` and
``u_weights/y_result[41]_reg``, which capture the top bits of the centre tap's
residual, the deepest logic of the block. The cells delay the capture by about
21 ps at SS (at the clock tree stage), which the paths that these registers
launch can spare.

.. list-table::
   :header-rows: 1
   :widths: 12 30 19 19 20

   * - Clock
     - Mean arrival at the registers, SS, TT, FF (ps)
     - Model, SS (ps)
     - Model, TT (ps)
     - Model, FF (ps)
   * - ``clk``
     - 259.0, 205.0, 175.7
     - 211.0 to 279.2
     - 168.9 to 218.8
     - 145.8 to 185.9
   * - ``hclk``
     - 87.8, 68.2, 57.6
     - 69.7 to 78.1
     - 55.6 to 62.6
     - 48.1 to 54.4

As for the release, the mean arrival is the one that ``signoff`` measures and
the port budgets count from, and the model columns give the rising-edge
minimum and maximum clock tree path arcs of each model. The mean arrival of
``clk`` is 11.4 ps later than the release's at SS, so a texture unit that
balances its tree for one block must balance it again for the other. Each
clock pin drives one root buffer, 2.6 to 3.1 fF in the models, and the texture
unit balances its tree against the derivative's models as section Clocks
describes.

Port budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outside delays and the budgets inside the block are the release's (section
Port budgets). The slack that the worst port path of each interface has left
beyond its budget:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Interface
     - Setup slack at SS
     - Hold slack at FF
   * - request (``req_``)
     - 148.6 ps (``req_valid``)
     - 23.0 ps (``req_data[35]``)
   * - fill (``fill_``)
     - 40.2 ps (``fill_valid``)
     - 22.2 ps (``fill_data[60]``)
   * - result (``res_``)
     - 25.4 ps (``res_ready``)
     - 39.3 ps (``res_ready``)
   * - AHB, with ``hresetn``
     - 718.0 ps (``haddr[2]``)
     - 27.0 ps (``haddr[0]``)
   * - scan, functional mode
     - 82.5 ps (``scan_in[0]``)
     - 20.4 ps (``scan_in[1]``)
   * - every port, shift mode
     - 1,968.0 ps (``haddr[2]``)
     - 20.4 ps (``scan_in[1]``)

Each figure is the worst path from the interface's inputs or to its outputs,
found by OpenROAD on the finished database and its extracted parasitics with
constraints/ read as ``signoff`` reads them, and with the clock gates' SE pins
held at 0 in shift, as ``make paths`` does. Wherever ``signoff``'s own timing
reports the same path, the two agree to 0.01 ps.

In every interface an input has the least slack, as in the release. The result
interface now has the least setup slack, because ``res_ready`` reaches the
enable of the clock gate of the result FIFO's output word (``_7895_``).
``fill_valid`` and ``req_valid`` both reach ``req_ready`` through the arbiter.
The hold slacks are larger than the release's. Every register that captures an
input is clocked before the mean arrival at FF (by 3.2 to 22.4 ps on its early
arrival), while the minimum input delay of zero counts from the register
nearest that mean. ``rst_n`` keeps its bound of one period to the first stage
of its synchroniser, with 894.1 ps of slack at SS.

Supply and static drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the release's pattern over the larger core. ``VDD`` and ``VSS``
each have 17 straps on M7, 0.544 um wide at a pitch of 10.8 um, which run
north from y = 2.15 um to 123.13 um. The first ``VSS`` strap starts at x =
3.888 um and the first ``VDD`` strap at x = 4.560 um, as in the release. The
texture unit's grid connects to them from M8 through V7, and nothing of the
block lies above M7.

``signoff`` computes the drop as for the release, at TT (0.7 V) at the power
of the testbench's workload, with each net fed at its 17 M7 straps as ideal
sources. The limit is 3% of the supply on each rail, 21 mV.

.. list-table::
   :header-rows: 1
   :widths: 9 16 13 16 46

   * - Rail
     - Worst drop
     - Of 0.7 V
     - Worst point (um)
     - Part of the block
   * - ``VDD``
     - 5.32 mV
     - 0.76%
     - 74.57, 120.69
     - the channel of the third SRAM pair (banks 2 and 6), at the pair's
       clock buffer (``sram_clock_2_driver``)
   * - ``VSS``
     - 5.51 mV
     - 0.79%
     - 74.57, 120.96
     - the same buffer

Both figures are estimates, because they rest on the SRAMs' assumed power. The
mean drop over the 67,535 cells and SRAMs is 1.09 mV on ``VDD`` and 1.08 mV on
``VSS``. The texture unit's budget must hold the sum of its own grid's drop
and the block's, as for the release.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` computes the power as for the release, at TT in the functional
mode from the testbench's sustained workload (``test=workload``, which lasts
6.16 us at the derivative's rate), on the final netlist with the extracted
parasitics. The activity annotates 100% of the 236,692 pins.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Group
     - Power (mW)
     - Basis
   * - clock trees and clock gates
     - 10.60
     - measured by the run
   * - sequential cells
     - 9.16
     - measured by the run
   * - combinational cells
     - 15.47
     - measured by the run
   * - SRAMs, from their Liberty view at the workload's activity
     - 23.87
     - estimate
   * - SRAMs, 2 mW for each added by the sign-off configuration
     - 16.00
     - estimate
   * - total
     - 75.10
     - estimate

Of the 59.10 mW that the Liberty views give, 45.66 mW is internal, 12.24 mW
switching and 1.20 mW leakage power. The workload takes 462.8 nJ. At this
workload the block draws about 107 mA from 0.7 V, and eight units draw about
601 mW, both estimates. The logic's 35.2 mW is 1.7 times the release's 21.0 mW
at twice the sample rate.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The scan ports and the shift mode are the release's (section Scan and test
mode). The 8,111 scan flops form eight chains of 1,013 or 1,014 flops. Chain 0
starts with the 45 ``hclk`` flops and passes to the ``clk`` flops through the
block's one ``DLLx1`` lockup latch (``scan_lockup_0_45``), clocked by
``hclk``. Every flop of a chain inverts the shifted value, as in the release.
``resampler_scan_chains.txt`` among the views is the chain report of the clock
tree stage (build/flow/lanes12/cts/scan_chains.txt). The shift simulation
through all eight chains of the finished block passed, and a copy with one
chain broken failed, as it must.

Throughput and latency of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = 12 a request is taken every 36 / ``LANES`` = 3 cycles between
tile fills. The testbench's workload measured 3.0 cycles a sample, which meets
the goal of 3.0, and 28 cycles from a request handshake to its ``res_valid``,
against the limit of 32.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One unit
     - Eight units
   * - samples a second at 943 ps
     - 353 M
     - 2.83 G
   * - share of 4K120 in 4:2:0
     - 23.7%
     - 189.4%

Eight units therefore cover 4K120 4:2:0 (1.49 G samples a second) with a
margin of 1.9 for tile fills and stalls. A tile fill takes 512 cycles plus at
most 14 cycles of waiting for the gathers already issued, as in the release.

Margins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 20 28 20

   * - Quantity
     - Limit or cost
     - Block
     - Left
   * - setup, register to register, SS
     - 0
     - +15.4 ps
     - 15.4 ps
   * - hold, register to register, FF
     - 4 to 6 ps (flat timing)
     - +7.4 ps
     - 1.4 ps
   * - hold, SRAM write data, FF
     - 4 to 6 ps (flat timing)
     - +8.9 ps (estimate)
     - 2.9 ps (estimate)
   * - hold, input ports, FF
     - minimum input delay 0
     - +20.4 ps
     - 20.4 ps of early change
   * - ``clk`` skew
     - 80 ps
     - 66.4 ps
     - 13.6 ps
   * - ``hclk`` skew
     - 80 ps
     - 6.2 ps
     - 73.8 ps
   * - ``clk`` insertion
     - 350 ps
     - 309.1 ps
     - 40.9 ps
   * - ``hclk`` insertion
     - 350 ps
     - 98.2 ps
     - 251.8 ps
   * - latency
     - 32 cycles
     - 28 cycles
     - 4 cycles
   * - ``clk`` port registers against the mean, SS
     - 47.2 ps
     - 17.1 ps
     - 30.1 ps
   * - ``hclk`` port registers against the mean, SS
     - 125 ps
     - 3.1 ps
     - 121.9 ps

Setup. The worst path at SS runs inside the weight generator, through 27 cells
from ``u_weights/scaled_carry[0][9]_reg`` to ``u_weights/weight_x[41]_reg``,
one of the registers with a clock delay cell, and touches no port. The next
endpoints are bit 40 of the vertical weight (+17.0 ps) and a tap's square
(+19.4 ps), and the MAC array's worst path has +23.0 ps.

Hold. As for the release, the block must keep at least 6 ps of hold of its own
for flat timing at the texture unit. The worst register-to-register path at FF
is a scan link, ``u_weights/sum_reciprocal.base_held[2]_reg`` to the scan
input of ``u_result_fifo.entries[1][11]_reg``, with +7.4 ps, which leaves 1.4
ps beyond those 6 ps. The worst SRAM input, ``fill_texels[49]_reg`` to the
write data of bank 5, has +8.9 ps and leaves 2.9 ps, an estimate on the SRAM's
typical view. The worst input port at FF, ``scan_in[1]``, has +20.4 ps, and
the functional inputs at least +22.2 ps (``fill_data[60]``), so an input may
change up to 20.4 ps before the block's mean clock arrival at FF.

Skew and insertion. flow/clock_report.tcl measures both on the finished block
as for the release. On ``clk`` the latest sink is
``u_weights/y_result[41]_reg``, behind its delay cell, at 309.1 ps, and the
earliest the clock pin of the SRAM of bank 6 at 242.7 ps, a skew of 66.4 ps.
On ``hclk`` they are 98.2 ps and 92.0 ps.

Latency. The 28 cycles leave 4 of the 32 allowed.

Port registers. The worst ``clk`` port register is
``u_result_fifo.count[0]_reg`` at 241.9 ps against a mean of 259.0 ps at SS,
17.1 ps away (14.5 ps at TT and 13.9 ps at FF, both at ``beat_count[3]_reg``).
The worst ``hclk`` port register, ``u_ahb.read_data[30]_reg``, is 3.1 ps from
its mean at SS. Each offset is already in the slack of section Port budgets of
the derivative.

Caveats of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The release's caveats (section Caveats) hold for the derivative, with its own
figures where they differ:

- The worst SRAM paths, estimates on the macro's typical view, have
  +632.9 ps of setup on the read data (bank 7) and +401.2 ps on the address
  (bank 4) at SS, and +125.8 ps of hold on the read data at SS. The hold of
  the write data is given with the margins.
- The SRAMs make up 39.9 mW of the 75.1 mW on which the power and the static
  drop rest.
- Every corner reads the same wire capacitance, 49.7 pF, from the kit's one
  set of RC rules.
- The DRC deck of ``signoff`` ran on 50 of the die's 247 windows, in the one
  draw of this run.

Two points are the derivative's own. Its setup at SS was closed with the five
clock delay cells of the weight generator, and the first full pass, built
without them, missed setup by 0.51 ps (run record *First full pass of the
derivative*), so flat timing and any change of the clock nets at the texture
unit must keep them. And its register-to-register hold leaves 1.4 ps against
the 6 ps that flat timing may take, less than the release's 3.6 ps, so hold
inside the block should be timed flat at the texture unit before the block is
taken as closed there.

Identification register and spare cells
---------------------------------------

Both layouts carry the read-only register ``ID`` at 0x10 (doc/interface.rst,
section Registers), built from the RTL with the rest of the block, and a
population of spare cells for later metal-only changes. Software reads ``ID``
to learn the configuration of each resampler before it schedules requests.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Bits
     - Field
     - ``resampler``
     - ``resampler_lanes12``
   * - [7:0]
     - ``LANES``
     - 6
     - 12
   * - [15:8]
     - request interval in ``clk`` cycles
     - 6
     - 3
   * - [23:16]
     - metal revision
     - 1
     - 1
   * - [31:24]
     - zero
     - 0
     - 0
   * - word
     -
     - 0x0001_0606
     - 0x0001_030C

A word read is OKAY with no wait state, also while the main domain is in
reset. A write or a transfer other than a word gets the two-cycle ERROR.

Metal revision
~~~~~~~~~~~~~~

The metal revision counts the metal-only changes of a configuration's layout.
It is 1 in these layouts, which are built from the RTL at every layer and
take the place of the unreleased layouts of commit 346a9a7, where ``ID``
first stood, also at 1. The RTL holds the value as ``METAL_REVISION`` in
rtl/resampler_pkg.sv, and synthesis folds ``ID`` into the read multiplexer,
so no cell holds a revision bit alone. The next metal-only change must raise
both together: it sets ``METAL_REVISION``, and its mapping onto spare cells
includes the read multiplexer's bits that the new revision changes.

Spare cells
~~~~~~~~~~~

Every spare instance is named ``spare_`` followed by its cluster (``n`` for
the field over the AHB slave, ``g`` for the grid) and its kind, for example
``spare_n13_nand2x1``. Each cluster holds NAND2x1, NOR2x1, INVx1, AOI22x1,
OAI22x1, XOR2x1 and AO22x1 gates, two SDFHx1 flops, a TIEHIx1 and a TIELOx1,
all LVT, with every input on the cluster's TIELO net and every output open.
The spare flops have their clock tied and are on no scan chain, so the scan
chains are those of section Scan and test mode. build/flow/place/spares.rpt
(and its twin under build/flow/lanes12) lists each cluster with its position
and its distance from the AHB slave. No spare cell is in use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``resampler``
     - ``resampler_lanes12``
   * - clusters (field, grid)
     - 46 (33, 13)
     - 48 (35, 13)
   * - spare cells
     - 506
     - 528
   * - logic gates within 20 um of the AHB slave
     - 224
     - 224

Spare-cell map
~~~~~~~~~~~~~~

Each cluster of each configuration, with its free logic gates. The tables
were written by scripts/spare_map_table.py from each configuration's spare
report (build/flow/place/spares.rpt and its twin under build/flow/lanes12) of
the runs in runs/handshake-mend.rst, with an empty connection list, since no
change uses a spare; field clusters (``near``) stand on an
8 um pitch over the AHB slave by the south edge, grid clusters on a 30 um
pitch over the rest of the core. Positions are the report's: the spot the
spare stage chose for each cluster.

.. list-table:: resampler
   :header-rows: 1
   :widths: 16 10 18 42 14

   * - cluster
     - kind
     - x, y (um)
     - gates used by the change
     - gates free
   * - spare_n00
     - near
     - 7.01, 7.33
     - --
     - 7 of 7
   * - spare_n01
     - near
     - 7.01, 12.16
     - --
     - 7 of 7
   * - spare_n02
     - near
     - 7.01, 16.99
     - --
     - 7 of 7
   * - spare_n03
     - near
     - 12.04, 7.33
     - --
     - 7 of 7
   * - spare_n04
     - near
     - 12.04, 12.16
     - --
     - 7 of 7
   * - spare_n05
     - near
     - 12.04, 16.99
     - --
     - 7 of 7
   * - spare_n06
     - near
     - 22.48, 7.33
     - --
     - 7 of 7
   * - spare_n07
     - near
     - 22.48, 12.16
     - --
     - 7 of 7
   * - spare_n08
     - near
     - 25.18, 19.69
     - --
     - 7 of 7
   * - spare_n09
     - near
     - 27.51, 7.33
     - --
     - 7 of 7
   * - spare_n10
     - near
     - 27.51, 12.16
     - --
     - 7 of 7
   * - spare_n11
     - near
     - 30.21, 19.69
     - --
     - 7 of 7
   * - spare_n12
     - near
     - 40.65, 7.33
     - --
     - 7 of 7
   * - spare_n13
     - near
     - 37.95, 14.86
     - --
     - 7 of 7
   * - spare_n14
     - near
     - 37.95, 19.69
     - --
     - 7 of 7
   * - spare_n15
     - near
     - 45.68, 7.33
     - --
     - 7 of 7
   * - spare_n16
     - near
     - 42.98, 14.86
     - --
     - 7 of 7
   * - spare_n17
     - near
     - 42.98, 19.69
     - --
     - 7 of 7
   * - spare_n18
     - near
     - 53.42, 7.33
     - --
     - 7 of 7
   * - spare_n19
     - near
     - 50.72, 12.16
     - --
     - 7 of 7
   * - spare_n20
     - near
     - 53.42, 19.69
     - --
     - 7 of 7
   * - spare_n21
     - near
     - 63.85, 14.86
     - --
     - 7 of 7
   * - spare_n22
     - near
     - 63.85, 19.69
     - --
     - 7 of 7
   * - spare_n23
     - near
     - 68.89, 7.33
     - --
     - 7 of 7
   * - spare_n24
     - near
     - 68.89, 12.16
     - --
     - 7 of 7
   * - spare_n25
     - near
     - 68.89, 19.69
     - --
     - 7 of 7
   * - spare_n26
     - near
     - 79.32, 7.33
     - --
     - 7 of 7
   * - spare_n27
     - near
     - 76.62, 12.16
     - --
     - 7 of 7
   * - spare_n28
     - near
     - 76.62, 16.99
     - --
     - 7 of 7
   * - spare_n29
     - near
     - 84.36, 12.16
     - --
     - 7 of 7
   * - spare_n30
     - near
     - 84.36, 16.99
     - --
     - 7 of 7
   * - spare_n31
     - near
     - 92.09, 7.33
     - --
     - 7 of 7
   * - spare_n32
     - near
     - 92.09, 12.16
     - --
     - 7 of 7
   * - spare_g33
     - grid
     - 6.65, 37.79
     - --
     - 7 of 7
   * - spare_g34
     - grid
     - 38.33, 45.89
     - --
     - 7 of 7
   * - spare_g35
     - grid
     - 64.61, 43.19
     - --
     - 7 of 7
   * - spare_g36
     - grid
     - 104.39, 6.47
     - --
     - 7 of 7
   * - spare_g37
     - grid
     - 93.59, 37.79
     - --
     - 7 of 7
   * - spare_g38
     - grid
     - 138.77, 11.87
     - --
     - 7 of 7
   * - spare_g39
     - grid
     - 125.27, 45.89
     - --
     - 7 of 7
   * - spare_g40
     - grid
     - 125.27, 79.91
     - --
     - 7 of 7
   * - spare_g41
     - grid
     - 125.27, 111.23
     - --
     - 7 of 7
   * - spare_g42
     - grid
     - 162.35, 17.27
     - --
     - 7 of 7
   * - spare_g43
     - grid
     - 170.45, 43.19
     - --
     - 7 of 7
   * - spare_g44
     - grid
     - 170.45, 79.91
     - --
     - 7 of 7
   * - spare_g45
     - grid
     - 170.45, 111.23
     - --
     - 7 of 7

46 clusters, 0 of 322 logic gates used, 322 free (with every cluster's two flops, TIEHI and TIELO).

.. list-table:: resampler_lanes12
   :header-rows: 1
   :widths: 16 10 18 42 14

   * - cluster
     - kind
     - x, y (um)
     - gates used by the change
     - gates free
   * - spare_n00
     - near
     - 4.94, 7.36
     - --
     - 7 of 7
   * - spare_n01
     - near
     - 4.94, 12.27
     - --
     - 7 of 7
   * - spare_n02
     - near
     - 4.94, 19.88
     - --
     - 7 of 7
   * - spare_n03
     - near
     - 12.69, 7.36
     - --
     - 7 of 7
   * - spare_n04
     - near
     - 12.69, 12.27
     - --
     - 7 of 7
   * - spare_n05
     - near
     - 12.69, 19.88
     - --
     - 7 of 7
   * - spare_n06
     - near
     - 23.14, 7.36
     - --
     - 7 of 7
   * - spare_n07
     - near
     - 23.14, 12.27
     - --
     - 7 of 7
   * - spare_n08
     - near
     - 23.14, 19.88
     - --
     - 7 of 7
   * - spare_n09
     - near
     - 28.20, 7.36
     - --
     - 7 of 7
   * - spare_n10
     - near
     - 28.20, 12.27
     - --
     - 7 of 7
   * - spare_n11
     - near
     - 28.20, 19.88
     - --
     - 7 of 7
   * - spare_n12
     - near
     - 41.35, 7.36
     - --
     - 7 of 7
   * - spare_n13
     - near
     - 41.35, 12.27
     - --
     - 7 of 7
   * - spare_n14
     - near
     - 41.35, 17.18
     - --
     - 7 of 7
   * - spare_n15
     - near
     - 46.40, 7.36
     - --
     - 7 of 7
   * - spare_n16
     - near
     - 46.40, 12.27
     - --
     - 7 of 7
   * - spare_n17
     - near
     - 46.40, 17.18
     - --
     - 7 of 7
   * - spare_n18
     - near
     - 54.16, 7.36
     - --
     - 7 of 7
   * - spare_n19
     - near
     - 54.16, 12.27
     - --
     - 7 of 7
   * - spare_n20
     - near
     - 54.16, 17.18
     - --
     - 7 of 7
   * - spare_n21
     - near
     - 59.21, 7.36
     - --
     - 7 of 7
   * - spare_n22
     - near
     - 59.21, 12.27
     - --
     - 7 of 7
   * - spare_n23
     - near
     - 59.21, 17.18
     - --
     - 7 of 7
   * - spare_n24
     - near
     - 72.36, 7.36
     - --
     - 7 of 7
   * - spare_n25
     - near
     - 72.36, 12.27
     - --
     - 7 of 7
   * - spare_n26
     - near
     - 69.66, 17.18
     - --
     - 7 of 7
   * - spare_n27
     - near
     - 80.12, 7.36
     - --
     - 7 of 7
   * - spare_n28
     - near
     - 80.12, 12.27
     - --
     - 7 of 7
   * - spare_n29
     - near
     - 85.17, 7.36
     - --
     - 7 of 7
   * - spare_n30
     - near
     - 85.17, 12.27
     - --
     - 7 of 7
   * - spare_n31
     - near
     - 85.17, 17.18
     - --
     - 7 of 7
   * - spare_n32
     - near
     - 95.62, 7.36
     - --
     - 7 of 7
   * - spare_n33
     - near
     - 95.62, 12.27
     - --
     - 7 of 7
   * - spare_n34
     - near
     - 92.92, 17.18
     - --
     - 7 of 7
   * - spare_g35
     - grid
     - 7.46, 42.92
     - --
     - 7 of 7
   * - spare_g36
     - grid
     - 38.06, 56.42
     - --
     - 7 of 7
   * - spare_g37
     - grid
     - 71.36, 37.52
     - --
     - 7 of 7
   * - spare_g38
     - grid
     - 112.76, 7.28
     - --
     - 7 of 7
   * - spare_g39
     - grid
     - 112.76, 56.42
     - --
     - 7 of 7
   * - spare_g40
     - grid
     - 140.66, 7.28
     - --
     - 7 of 7
   * - spare_g41
     - grid
     - 129.86, 37.52
     - --
     - 7 of 7
   * - spare_g42
     - grid
     - 129.86, 83.96
     - --
     - 7 of 7
   * - spare_g43
     - grid
     - 129.86, 116.90
     - --
     - 7 of 7
   * - spare_g44
     - grid
     - 168.56, 7.28
     - --
     - 7 of 7
   * - spare_g45
     - grid
     - 176.66, 37.52
     - --
     - 7 of 7
   * - spare_g46
     - grid
     - 176.66, 83.96
     - --
     - 7 of 7
   * - spare_g47
     - grid
     - 176.66, 116.90
     - --
     - 7 of 7

48 clusters, 0 of 336 logic gates used, 336 free (with every cluster's two flops, TIEHI and TIELO).

Next metal-only change
~~~~~~~~~~~~~~~~~~~~~~

A later fix that only moves connections goes the way of the ``ID`` change
made at commit 346a9a7, on that commit's layouts, which are not these: there
``ID`` was mapped onto spare cells of a base without it. Its stages
(flow/change.mk with flow/reconnect.tcl, flow/eco_route.tcl,
flow/spare_map.py, flow/change_finish.tcl, flow/change_shorts.py and
flow/change_picture.py, and the base's design descriptions
design_base.json and design_lanes12_base.json with rtl/base) stay in the
tree but are not part of the build: a change on these layouts includes
flow/change.mk in the Makefile again, sets ``CHANGE`` in flow/config.mk, and
points the base's design descriptions at this RTL. The base layers, the pins
and the outline stay as released, and metal is changed on M1 to M5 and the
vias V1 to V4 only; M6, M7, V5 and V6 are held.

1. Change the RTL, raise ``METAL_REVISION``, and keep the previous version of
   each changed module under rtl/base with its design descriptions.
2. Write the fix as moved connections onto free spares (a new mode of
   flow/spare_map.py, or a connection list by hand: lines ``connect INSTANCE
   PIN NET`` and ``changes NET`` for every net whose pins move). Gates that
   an earlier route could not reach are named in flow/spare_avoid.txt and
   left unused.
3. ``make change`` (``make change LANES=12``) maps the change, routes exactly
   the listed nets on the finished base, extracts the block and streams it
   out. Every other net is handed to the detailed router as FIXED wiring and
   gets its own wire back after the route, and the layers above
   ``CHANGE_TOP_LAYER`` (M5) are blocked for the route (flow/eco_route.tcl).
   flow/reconnect.tcl fails where the nets found changed differ from the
   list, or where any cell was added, moved or resized; the stage stops
   where a router marker remains, and scripts/wire_compare.py fails where
   any other net's wiring changed; flow/change_shorts.py fails where a changed net's
   wiring overlaps another net's, which the router does not report against
   FIXED wiring, and names the spare pin next to it for flow/spare_avoid.txt.
4. ``make signoff`` holds the block to ``[frozen]`` against the base
   (``base_layers``, ``pins``, ``outline``, and M6, M7, V5 and V6), proves it
   against the new RTL (``equiv``, ``rtl``), runs the bench's gate-level
   tests and every other check of the release.
