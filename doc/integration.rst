Integration notes
=================

The resampler is delivered to the texture unit as a hard macro, one for each
of its eight resamplers. It is a 3:2 rectangle with the request and fill pins
on the west edge, the result pins on the east edge, the AHB pins on the south
edge, both clocks at the south-west corner and the scan pins on the north
edge. The ports and registers are specified in *Resampler interface*, and
the outline and pin placement in *Resampler specification*, section
Floorplan.

Hand-off views
--------------

``make views`` writes the hand-off views to build/flow/views/ from the
finished database of the finish stage and then holds them to each other with
scripts/check_views.py. A view is written again whenever the database, its
parasitics, the constraints or flow/views.tcl change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``resampler.gds``
     - the routed layout with fill, streamed by KLayout from the finished
       database with the kit's cell layouts. The kit's ``fakeram7_256x32``
       has no layout, so the eight SRAMs are cell references only.
   * - ``resampler.lef``
     - the abstract: the 178.2 x 118.8 um outline, the signal pins on their
       edges, ``VDD`` and ``VSS`` on the M7 straps, and an obstruction over
       the whole outline on every layer that the block uses
   * - ``resampler_SS.lib``, ``resampler_TT.lib``, ``resampler_FF.lib``
     - timing models of the functional mode, one for each corner
   * - ``resampler.v``
     - the final netlist, flat, with the scan chains, the lockup latches and
       the eight SRAM instances. Fillers and tap cells are left out, because
       they hold no logic.
   * - ``resampler_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` as ports and the supply
       pins of every cell connected, for LVS at the texture unit
   * - ``resampler.spef``
     - the parasitics extracted from the routed layout by the finish stage
   * - ``resampler_func.sdc``, ``resampler_shift.sdc``
     - the block's own constraints of the ``func`` and ``shift`` modes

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

The abstract is written by OpenROAD's ``write_abstract_lef`` with
``-bloat_occupied_layers``, so M1 to M7 are each covered by one obstruction
the size of the outline rather than by the block's own shapes. The texture
unit routes across the block on M8 and M9 only, reaches each signal pin from
outside the edge on the pin's own layer, and connects its grid to the M7
straps through V7.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own. The session reads only that corner's cell libraries and the SRAM's, the
finished database, ``resampler.spef`` and the functional constraints, and the
clocks are propagated through the built trees. With several corners in one
session the tool gives every model the slow corner's clock-to-output delays,
which would make the FF model hide hold misses at the texture unit.

Two settings of the constraints are changed for the models. The driving cell
of the inputs is left out, because ``write_timing_model`` counts the clock
port's driver into every arc, which makes hold at the texture unit look
better than it is. The clock uncertainty is set to zero, because the texture
unit's constraints apply their own at the setup and hold checks of the
model's pins. The 5% derates, and the 10% on the SRAM, stay in the arcs. The
port delays of the constraints do not enter the models.

Every input that reaches a register has setup and hold arcs to ``clk`` or
``hclk``, and every output that a register drives has a clock-to-output
arc. ``rst_n`` has a setup arc only, since its hold is not checked. The
inputs that the block never reads, ``scan_en`` and ``scan_mode`` (held at 0
in the functional mode) and the result bits that are tied to zero have no
arcs. ``clk`` and ``hclk`` carry the insertion delay of their trees as
minimum and maximum clock tree path arcs, against which the texture unit
balances its own tree. ``write_timing_model`` gives the area of the cells
alone and writes the supplies as plain input pins, so flow/views.tcl then
sets the area to the outline's (21,170 um2) and makes ``VDD`` and ``VSS``
supply pins at the corner's voltage.

The models cover the ``func`` mode only. In ``shift`` mode the scan and
clock ports are bound by the budgets of the shift constraints (2.5 ns each
way at a 5 ns period), and the texture unit has no model of the block for
that mode.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

``resampler.spef`` is OpenROAD's extraction (``extract_parasitics``) with the
kit's one rules file, ``rcx_patterns.rules``. The kit has no separate
maximum and minimum RC, so the same parasitics stand for every corner.

``resampler_func.sdc`` and ``resampler_shift.sdc`` are copies of
constraints/func.sdc and constraints/shift.sdc, with which ``signoff`` times
the block. Their port delays count from the mean clock arrival at the block's
registers, which the sign-off command's helper (/opt/signoff/sdc.tcl, sourced
by both files) finds in the block's netlist. They are therefore read with
``resampler.v`` and ``resampler.spef``, in a timing run of the block alone or
for the block's part of a flat run. A run on the Liberty models takes its
clocks and port delays from the texture unit's own constraints, with the
budgets given in section Port budgets.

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

Caveats
~~~~~~~

The views are written from the current finished database, which is not
signed off, so the models carry its open setup and hold misses (*Lanczos-3
texture resampler*, section Targets).

The SRAM has one typical view (0.7 V, 25 C), which every model reads
whatever its corner, with twice the derate of the cells. The SRAM's share of
every model is an estimate.

The parasitics come from OpenROAD's extractor and the kit's rules, which have
not been compared with another extractor.

The abstract carries no antenna areas for its pins, so an antenna check at
the texture unit does not see the port buffers behind them.

Not checked: pin access and routing at the texture unit with the abstract,
the models against a flat run of the block inside the texture unit, the GDS
beyond its top structure, and the netlists beyond their ports. The netlists
and the GDS are written from the same database that ``signoff`` judges for
equivalence, DRC and LVS.

Clocks
------

``clk`` (943 ps) and ``hclk`` (2.5 ns) enter at the south-west corner, within
10 um of it, where the GPU's clock spine drops. They are asynchronous to each
other. Inside the block each clock has an insertion delay of at most 350 ps
and a skew of at most 80 ps, so that the texture unit can balance the block
with its neighbouring units. The texture unit balances its own tree against
the insertion delay that the Liberty model gives for each clock.

In shift mode both clocks must come from one tester source at 5 ns, because
the scan chains pass between the two domains.

Port budgets
------------

The texture unit owns the part of each cycle outside the block. The delays
below are counted from the clock at the block's registers, are the same for
inputs and outputs of an interface, and have a minimum of zero, so the block
fixes its own hold at the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Interface
     - Outside the block
     - Reason
   * - request (``req_``)
     - 377 ps
     - the address unit is adjacent
   * - fill (``fill_``)
     - 472 ps
     - the L1 sits across the texture unit
   * - result (``res_``)
     - 424 ps
     -
   * - AHB, with ``hresetn``
     - 1,250 ps
     - half the ``hclk`` period
   * - scan, functional mode
     - 472 ps
     -

An input may reach the pin up to its delay after the clock edge. An output
is valid at the pin at least its delay before the next edge, which leaves
that delay to the texture unit. In shift mode every port has 2.5 ns each
way. Every ``clk`` port of the block is registered, so the
texture unit never sees a path through the block from one port to another.
The block's constraints time it with a ``BUFx2_ASAP7_75t_R`` driving each
input and a load of 5 fF on each output. The timing models leave the driver
out, and their tables cover the load.

Resets
------

``rst_n`` is asynchronous and can be asserted and released at any time, as
long as ``clk`` runs. The block synchronises it. It resets the main domain
alone, so samples in flight and queued results are discarded and their tags
never return. The address unit must drop its outstanding tags on the same
reset.

The texture L1's fill sequencer must restart its tile at beat 0 whenever
``rst_n`` resets the block. The fill port carries no tile marker, so a
sequencer that continued a tile would shift every later tile without any
error. STATUS shows the block's beat counter for a check by software.

``hresetn`` is synchronous to ``hclk`` and is timed as an AHB input. The
block takes a transfer in the first cycle after it ends. It clears
CTRL.enable, so the block stops taking requests and fill beats and drains,
and software must set the enable again. A fill paused in this way continues
from its beat, so the L1 must then continue its tile rather than restart it.

Supply
------

The supply pins (``VDD`` and ``VSS``) are the M7 straps of the block's
grid, which the texture unit's grid above connects to. Nothing else of the block lies above M7, so
M8 and M9 are free over the block. The block keeps its static drop within 3%
of the supply on each rail with 2 mW assumed for each SRAM. The drop in the
texture unit's grid adds to this, so the texture unit's own share must be
budgeted on top of it.

Scan
----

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

The eight chains are balanced, stitched by location after placement and
ordered again along the leaves of the clock trees once those are built. A
``DLLx1`` lockup latch sits at every crossing between the ``clk`` and
``hclk`` flops of a chain, so no lockup is needed outside the block. The
scan chain report written by the flow lists every chain in shift order, with
its lockup latches, for the test program. In functional operation
``scan_en`` and ``scan_mode`` must be tied low, and ``scan_out`` must be
left unused, because it follows the last flop of its chain and is not
defined by the reset.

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
can pick another register than ``signoff`` does (0.9 ps apart at most in the
run of *Hand-off views*, section Standalone constraints and models against
the layout, which gives the figures).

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
