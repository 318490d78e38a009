Resampler specification
=======================

The resampler is one of eight in the texture unit of a client GPU. It holds a
64 x 64 tile of 10-bit texels sent by the texture L1, and for each request it
filters a 6 x 6 footprint with separable Lanczos-3 weights and returns one
10-bit sample with the request's tag. It is a hard macro in ASAP7 with about
50,000 placed cells and eight 256 x 32 SRAMs. Its target is a period of
943 ps (1.06 GHz) at SS, 0.63 V and 100 C with 5% OCV, with hold met at FF
as well.

The block is one level, ``resampler``, placed and routed flat. At about
50,000 cells a flat run is moderate, and a partition would add a further clock
tree in series with the 350 ps insertion limit and would separate the window
register file from the MAC lanes, which must be placed together.

What is seen at the ports and registers is specified in *Resampler
interface*. The weights, the roundings and the test case formats are
specified in *Arithmetic*.

Function
--------

A request carries tile-relative coordinates u and v, a clamp flag and a tag.
The block reads the 6 x 6 footprint around (u, v) from the tile buffer into a
window register file, computes six horizontal and six vertical weights from
the fractions of u and v, reduces each footprint row with the horizontal
weights, combines the six row sums with the vertical weights, and rounds and
clamps the result to 10 bits. Results leave in request order on the result
port. With clamp set, a footprint that reaches past the tile edge repeats the
edge texels. With clamp clear, it wraps around the tile.

The tile is written through the fill port, eight texels a beat, and fills
take priority over gathers for the SRAM banks. An AHB-Lite slave on the
fabric clock ``hclk`` holds the enable, the status and two counters.

The sizing parameter ``LANES`` in ``resampler_pkg`` sets the number of MAC
lanes, 6 or 12. It is set to 6, the setting that comes nearest the
specification's size of about 50,000 placed cells (run record *Synthesis at
both lane counts*). Figures are given for both settings where they differ.

Data formats
------------

The request, fill and result words are given in *Resampler interface*,
section Bus formats, and the internal number formats in *Arithmetic*, section
Formats. Two formats belong to the implementation alone. A tile buffer word
holds two horizontally adjacent texels, the even column in bits [15:0] and
the odd column in bits [31:16]. A register file entry holds one texel
container of 16 bits.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Port arbiter
     - ``port_arbiter``
     - request slot cadence, result credits, fill grant, both ready registers
   * - Request front end
     - ``request_front_end``
     - request register, footprint origin, fetch window, read indices, slot
       choice and the delay line that starts the gather and the reads
   * - Fill writer
     - ``fill_writer``
     - fill register, beat counter and tile valid flag
   * - Tile buffer
     - ``tile_buffer``, ``sram_256x32``
     - eight ``fakeram7_256x32`` macros and the read data register beside
       each
   * - Gather sequencer
     - ``gather_sequencer``
     - three two-row fetches per request and their bank addresses
   * - Crossbar
     - ``crossbar``
     - rotation of the four column pairs and ordering of the two rows
   * - Window register file
     - ``window_regfile``
     - 96 entries, two row-write ports, ``LANES`` read ports
   * - Weight generator
     - ``weight_generator`` and its table and interpolator modules
     - four weights a cycle, in three passes through a fourteen-stage
       pipeline
   * - MAC array
     - ``mac_array``, ``mac_lane``, ``vertical_pass``
     - horizontal multiplies and row sums, vertical multiplies, accumulation,
       rounding and clamping
   * - Result FIFO
     - ``result_fifo``
     - 16 entries of sample and tag, registered output
   * - Counters
     - ``main_counters``
     - SAMPLES, STALLS and the snapshot register on ``clk``
   * - AHB slave
     - ``ahb_slave``
     - CTRL, the read multiplexer and the snapshot handshake on ``hclk``
   * - Synchronisers
     - ``reset_sync``, ``sync_2ff``
     - main reset synchroniser and the two-flop synchronisers

A request is taken into the request register, and the front end computes the
fetch window and the read index of each tap in the next cycle. The window
waits in a delay line until the gather sequencer reads it from the tile
buffer, three fetches of two rows each. The crossbar aligns each fetch and
writes it into one of two register file slots. The MAC array then reads the
slot through its ``LANES`` read ports, multiplies the texels by the
horizontal weights, rounds the row sums and accumulates them with the
vertical weights. The weight generator runs in parallel from the phase bits
of the request register. The sample and tag go into the result FIFO, which
drives the result port.

Fill beats are registered and written in the next cycle to the four banks of
their row parity.

Tile buffer
-----------

The tile buffer holds 64 x 64 texels of 16 bits, which is 65,536 bits, in
eight macros of 256 words of 32 bits. Texel (x, y) lies in

- bank 4 x (y mod 2) + ((x / 2) mod 4),
- word 8 x (y / 2) + x / 8,
- bits [15:0] for an even x and bits [31:16] for an odd x.

A fill beat b holds row y = b / 8 and columns 8 x (b mod 8) to
8 x (b mod 8) + 7, which are four column pairs. Pair t goes to bank
4 x (y mod 2) + t at word 8 x (y / 2) + (b mod 8), so a beat writes the four
banks of one row parity in one cycle.

A fetch reads four consecutive column pairs starting at an even column, in
one even and one odd row. Four consecutive pairs give each value of
(x / 2) mod 4 once, and the two rows differ in parity, so a fetch reads each
of the eight banks exactly once and three fetches cover six rows in three
cycles with no conflict. The four pairs may straddle two groups of eight
columns, so each bank gets a separate word address. With clamp clear the window
wraps, and the banks stay distinct because 64 is a multiple of eight columns
and of two rows. The crossbar rotates the four pairs by (xs / 2) mod 4, where
xs is the first window column, and orders the two rows so that the upper
window row comes first. It has 16 lanes of 16 bits.

At ``LANES`` = 12 the three fetches of each request fill the three cycles of
its interval, so the banks are busy in every cycle at full rate. At
``LANES`` = 6 they take three cycles of six.

Window register file and MAC array
----------------------------------

The window is eight columns wide, because a six-tap footprint can start at an
odd column and a fetch reads whole column pairs from an even one. It is six
rows deep, and it has two slots, so that the next request can be gathered
while the current one is read. The register file therefore holds
2 x 6 x 8 = 96 entries of 16 bits, 1,536 flops. Entry (slot, row, column) is
written by one of two row-write ports, 256 bits a cycle. Each of the
``LANES`` read ports can read any entry, from a registered address to a
registered operand in one cycle. The six lanes of one footprint row always
read the same window row, so the read is split into a 12-to-1 selection of a
128-bit row (slot and row), shared by those six lanes, and an 8-to-1
selection of a column for each lane. Edge clamping is done by the read
indices, which repeat an edge entry, so no texel is copied.

At ``LANES`` = 12, lanes 0 to 5 take the six taps of the first row of a pair
and lanes 6 to 11 those of the second, so two rows are reduced a cycle. At
``LANES`` = 6 one row is reduced a cycle. Each lane multiplies an unsigned
16-bit texel by a signed 14-bit weight into a 30-bit product. The weights are
recoded into radix-4 Booth digits when the MAC array takes them, and each
lane's multiplier ends in a carry-save tree whose two rows are registered and
added in the next stage, so that each stage fits the period. Six products and
the rounding constant give the row sum, which is kept to 30 bits because the
signed 20-bit row is its bits [29:10].

The vertical pass has ``LANES`` / 6 multipliers of a 20-bit row by a 14-bit
weight, built the same way, and accumulates the six rows of a sample in a
36-bit accumulator before rounding and clamping. The row range and the
largest sum of weight magnitudes, both given in *Arithmetic*, section Filter,
bound the intermediate values within these widths, so no stage saturates.

The weight generator evaluates four taps a cycle in four lanes, so the
twelve weights of a request take three passes through one pipeline of
fourteen stages, starting in the cycle after the handshake. It is therefore
busy in every cycle at ``LANES`` = 12 and in half of them at ``LANES`` = 6.
No stage holds more than one of the
five dependent multiplies. *Arithmetic*, section Weight generator, gives the
passes and stages.

The result FIFO holds 16 entries of 18 bits (tag and sample). Its output is a
register that mirrors the head entry.

Pipeline and latency
--------------------

The pipeline behind the request handshake has a fixed schedule and never
stalls. Cycle 0 is the cycle of the handshake, and an operation listed in
cycle c is registered at the end of c. The two settings differ from the
register file read on.

.. list-table::
   :header-rows: 1
   :widths: 17 17 66

   * - ``LANES`` = 12
     - ``LANES`` = 6
     - Operation
   * - 0
     - 0
     - request handshake, request register
   * - 1
     - 1
     - fetch window and read indices
   * - 1 to 15
     - 1 to 15
     - horizontal weights, from the first two passes of the weight generator
   * - 2 to 18
     - 2 to 18
     - vertical weights, from its second and third passes, then held
   * - 11
     - 11
     - gather start
   * - 12 to 14
     - 12 to 14
     - SRAM address of fetches 0, 1 and 2
   * - 13 to 15
     - 13 to 15
     - SRAM read data register
   * - 14 to 16
     - 14 to 16
     - crossbar and register file write of row pairs 0, 1 and 2
   * - 16
     - 16
     - read addresses of the first rows
   * - 17 to 19
     - 17 to 22
     - register file read, two rows a cycle or one
   * - 18 to 20
     - 18 to 23
     - horizontal multiplies, in carry-save form
   * - 19 to 21
     - 19 to 24
     - horizontal products
   * - 20 to 22
     - 20 to 25
     - row sums, rounded to 20 bits
   * - 21 to 23
     - 21 to 26
     - vertical multiplies, in carry-save form
   * - 22 to 24
     - 22 to 27
     - vertical products
   * - 23 to 25
     - 23 to 28
     - accumulation
   * - 26
     - 29
     - rounding and clamping
   * - 27
     - 30
     - result FIFO write, and ``res_valid`` registered with it
   * - 28
     - 31
     - ``res_valid`` high

The schedule is set by the weight generator. Its multiplies are split into
carry-save and addition stages where one stage would not fit the period,
which gives it fourteen stages (*Arithmetic*, section Weight generator). The
horizontal weights are ready at the start of cycle 16, so the first register
file read is in cycle 17. The three fetches must then be in the slot by the
end of cycle 16, which places the SRAM addresses in cycles 12 to 14 and the
gather start in cycle 11. All three fetches of a request are written before
its first read, because a clamped window at the bottom or right edge can use
its last row pair first. The vertical weights are taken when the first row
sums are ready, in cycle 20.

The reads take cycles 17 to 19. The last row pair then passes six stages
(multiply, product, row sum, two vertical stages and accumulation) to
cycle 25, rounding takes cycle 26, and the FIFO write, which registers
``res_valid`` with it, takes cycle 27, so ``res_valid`` is high from cycle
28. For a request transfer in cycle k, ``res_valid`` of its result is
therefore high from cycle k + 16 + 3 + 6 + 3 = k + 28 at ``LANES`` = 12. At ``LANES`` = 6 the six rows
are read one a cycle in cycles 17 to 22, and the latency is
16 + 6 + 6 + 3 = 31 cycles. The specification's bound of 32 cycles leaves 4
cycles at ``LANES`` = 12 and 1 at ``LANES`` = 6, so the weight generator
cannot grow by another stage at ``LANES`` = 6.

Two register file slots are enough. Request k, taken in cycle kP with
P = 36 / ``LANES``, writes its slot at the end of cycles kP + 14 to kP + 16
and reads it up to cycle kP + 19 at ``LANES`` = 12 (kP + 22 at ``LANES`` =
6). Request k + 2 uses the same slot and first writes it at the end of cycle
(k + 2)P + 14, which is kP + 20 (kP + 26 at ``LANES`` = 6). The slot keeps
its contents one cycle past its last read at ``LANES`` = 12 and four cycles
at ``LANES`` = 6.

A fill waits for the gathers already issued. The last SRAM read of a request
taken in cycle k is in cycle k + 14, and a beat taken in cycle b writes the
banks in cycle b + 1, so the first beat is taken no earlier than cycle
k + 14.

The result FIFO must hold the samples in flight while ``res_ready`` is low.
The arbiter keeps 16 credits, one for each FIFO entry, and takes a request
only while fewer than 16 are accepted and not yet delivered, so the FIFO
cannot overflow. At full rate up to 31 / 6, so 6, requests are in flight at
``LANES`` = 6 (28 / 3, so 10, at ``LANES`` = 12), and the result port can
hold back 10 samples (6) before the credits slow the request port.

Throughput
----------

A sample needs 36 horizontal multiplies, six taps on six rows, and the MAC
array does ``LANES`` of them a cycle. One request is therefore taken every
36 / ``LANES`` cycles between tile fills.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - ``LANES``
     - Cycles per sample
     - Samples per second, one unit
     - Samples per second, eight units
   * - 12
     - 3
     - 353 M
     - 2.83 G
   * - 6
     - 6
     - 177 M
     - 1.41 G

A 4K frame (3840 x 2160) in 4:2:0 has 1.5 samples a pixel, so 120 frames a
second need 1.49 G samples a second. Eight units at ``LANES`` = 12 cover this
with a margin of 1.9 for tile fills and stalls. At ``LANES`` = 6, the
setting of the block, eight units give 1.41 G samples a second, which is 5%
short of that rate before any fill time. The specification's goal is one
sample every 36 / ``LANES`` cycles, at most 6.0 cycles per sample at
``LANES`` = 6, which the testbench's workload measures at 6.0.

A tile fill takes 512 cycles at one beat a cycle, plus at most 14 cycles of
waiting for issued gathers.

Flow control and reset
----------------------

Flow control is done once, at the request handshake. The arbiter raises
``req_ready`` only when a gather slot is due, a result credit is free, the
tile is valid, the block is enabled and no fill is pending or in progress.
Fills have priority. When ``fill_valid`` is seen, requests stop, the gathers
already issued complete, and the fill port keeps its grant until beat 511.
All three ready and valid outputs are registers. The rules as seen at the
ports, and the outcome wherever transfers meet, are given in *Resampler
interface*, sections Flow control and Shared resources and ordering.

Every flop resets synchronously or has no reset, because the ASAP7 scan flops
have no asynchronous reset. ``rst_n`` passes through a chain of four flops on
``clk`` for both its assertion and its release. The third stage resets the
logic. The handshake registers are held clear while the second, third or
fourth stage is low, so they close one edge before the logic enters reset and
open one edge after it leaves, and no transfer is taken while the logic
behind a port is in reset. ``hresetn`` is the synchronous reset of the
``hclk`` logic directly, because an AHB master may start a transfer in the
first cycle after its release.

The two clock domains meet only at these crossings:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Signal
     - Direction
     - Scheme
   * - CTRL.enable
     - ``hclk`` to ``clk``
     - two-flop synchroniser
   * - main domain running
     - ``clk`` to ``hclk``
     - two-flop synchroniser (STATUS[4])
   * - snapshot request
     - ``hclk`` to ``clk``
     - two-flop synchroniser
   * - snapshot acknowledge
     - ``clk`` to ``hclk``
     - two-flop synchroniser
   * - snapshot register
     - ``clk`` to ``hclk``
     - held data, qualified by the synchronised acknowledge
   * - ``rst_n``
     - outside to ``clk``
     - reset synchroniser

The snapshot register carries STATUS[3:0], the nine-bit fill beat counter,
SAMPLES and STALLS. It is loaded at one ``clk`` edge and held while the
acknowledge crosses, so a multi-bit value does not cross bit by bit. Neither
the snapshot register nor the acknowledge has a reset, so a main reset cannot
change a value on its way to the AHB side. The request has no reset either:
it stays high until its acknowledge has returned, whatever ends the read that
raised it, and a read takes only the copy made for its own request.

Timing targets and margins
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - ``clk`` period
     - 943 ps at SS, 0.63 V, 100 C
   * - ``hclk`` period
     - 2.5 ns, asynchronous to ``clk``
   * - hold
     - met at SS and FF
   * - clock uncertainty
     - 28 ps for setup, 8 ps for hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs, whose model is
       typical only
   * - scan shift
     - both clocks at 5 ns (200 MHz)
   * - crossings and ``rst_n``
     - at most 943 ps, no hold check

Register-to-register paths inside the block have 943 - 28 = 915 ps less the
5% late derate. The tightest are the register file read (the row selection
and the column selection with the wire of the read ports), the multipliers of
the lanes and the multiplies of the weight generator. The SRAM read data is registered in
the channel beside each macro, so the macro's clock-to-output delay (218 ps
typical, 10% derate) is followed by little logic. The SRAM has only that
typical view (0.7 V, 25 C), so every slack of a path that starts or ends at
an SRAM is an estimate at SS and FF.

Each interface keeps the delay that the texture unit gives it. Every
``clk`` output comes from a register, and most inputs go straight to one
(``req_valid``, ``fill_valid`` and ``res_ready`` pass through the arbiter's
and the result FIFO's logic first), so no path runs from an input port to an
output port. The budget inside the block is the period less the outside
delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Interface
     - Period
     - Outside
     - Inside
   * - request (``req_``)
     - 943 ps
     - 377 ps
     - 943 - 377 - 28 = 538 ps
   * - fill (``fill_``)
     - 943 ps
     - 472 ps
     - 943 - 472 - 28 = 443 ps
   * - result (``res_``)
     - 943 ps
     - 424 ps
     - 943 - 424 - 28 = 491 ps
   * - AHB, with ``hresetn``
     - 2,500 ps
     - 1,250 ps
     - 2,500 - 1,250 - 28 = 1,222 ps
   * - scan, functional mode
     - 943 ps
     - 472 ps
     - 443 ps
   * - every port, shift mode
     - 5,000 ps
     - 2,500 ps
     - 2,472 ps

The delays apply both ways and count from the mean clock arrival at the
registers, so the insertion delay does not reduce them. A port register
whose clock arrives away from the mean loses the difference, which is why
the port registers must lie within 47 ps (5% of the period) of the mean
arrival. On the AHB side 1,222 ps leaves room for ``hrdata`` to pass through
the read multiplexer from the registers. Input minimum delays are zero, so
hold at FF is met by the input wire and, where needed, by hold buffers at the
port registers.

Floorplan
---------

The outline is a 3:2 rectangle, width to height, at 52% utilisation counting
standard cells and SRAMs over the core. The first estimate of the area is

- standard cells, 50,000 x 0.11 um2 = 5,500 um2,
- SRAMs, 8 x 8.36 um x 42 um = 2,809 um2,

which is 8,309 um2. At 52% the core needs 8,309 / 0.52 = 15,979 um2, and a
3:2 rectangle of that area is sqrt(1.5 x 15,979) = 155 um wide and 103 um
high. The core is computed again from the first synthesis.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL
(commit 9459acf, ``LANES`` = 6). The netlist holds 49,995 cells of 6,909 um2.
The 7,371 flops are counted at the size of their scan twins (SDFHx1), which
adds 537 um2, and the SRAMs add 2,809 um2, so 10,255 um2 is placed in the core.
The core height is a whole number of eight-row steps of 2.16 um, which puts
the utilisation just under 52%.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Outline
     - Width (um)
     - Height (um)
     - Area
   * - die
     - 178.200
     - 118.800
     - 21,170 um2, exactly 3:2
   * - core
     - 173.880
     - 114.480
     - 19,906 um2, 51.5% utilisation at floorplan

The core stands 2.16 um inside the die on every side.

::

      north: SRAM row of 4 facing pairs, 42 um high, scan pins east of it
     +------+--------------------------------------------------+---------+
     | fill | [MY ch R0] [MY ch R0] [MY ch R0] [MY ch R0]      |         |
     | regs |    crossbar, window register file, MAC lanes     | vertical|
     |      |                                                  | pass,   |
     | req  |               weight generator                   | result  |
     | front|                                                  | FIFO    |
     +-clk hclk---AHB slave, synchronisers, counters-----------+---------+
       south-west corner          south: AHB pins
     west: fill and request pins                     east: result pins

The eight SRAMs stand in one row along the north edge as four pairs, starting
east of the fill registers. The signal pins of a ``fakeram7_256x32`` are on
its west edge (M4), so the left macro of each pair is mirrored (MY) and both
face a shared channel of 5 um. The channel holds the pair's read data
registers, address and write data drivers, and the hold buffers that the
SRAM pins need. Each pair holds one column group t in both row parities
(banks t and 4 + t). Every macro has a 2 um keep-out except on its channel
side, and neighbouring pairs share theirs. The row is

- four pairs of 8.36 + 5 + 8.36 = 21.72 um, 86.88 um,
- five keep-outs of 2 um (two ends and three between pairs), 10 um,

which is about 97 um. The first macro stands 14 um from the west edge of the
core, which leaves room for the fill registers, so the row with its keep-outs
ends at x = 109 um and leaves about 46 um in the east for the vertical pass
and the result FIFO at the estimated width. The row and its keep-out take
44 um of the core height and leave 59 um south of it.

The standard cells are placed by the timing-driven placer without fences,
and the data flow draws them into this arrangement. The crossbar and the
register file lie directly south of the SRAM row, so that the eight read
buses converge on them over the shortest distance. The MAC lanes lie beside
the register file, because the operand bits of the read ports (96 at
``LANES`` = 6, 192 at ``LANES`` = 12) must stay short, and the vertical pass
and result FIFO lie in the east next to the result pins. The weight
generator, about half of the cells, takes most of the south half between
the request pins and the lanes. The AHB slave, synchronisers and counters
lie along the south edge near the clock corner. A region for the register
file and lanes is added only if placement spreads them apart.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Edge
     - Pins
     - Layers
   * - west
     - ``fill_`` (130) beside the SRAM row, ``req_`` (66) below it
     - M4 and M6
   * - east
     - ``res_`` (34) at mid height
     - M4 and M6
   * - south
     - ``clk`` and ``hclk`` within 4 um of the corner, then ``rst_n`` and
       ``hresetn``, then AHB (86) from 10 um
     - M5 and M7
   * - north
     - scan (18), east of the SRAM row
     - M5 and M7

Each port's pins are spread in bit order over its stretch of edge, and
adjacent pins alternate between the two layers of the edge. The fill pins
lie beside the fill registers and the SRAM row they feed, and the request
pins lie below them, next to the front end and the weight generator. The
densest stretch is the request port's, about 25 um at the estimated core
height, which gives 0.4 um a pin and 0.8 um between pins of one layer, far
above the 48 nm track pitch of M4. Signals
route on M1 to M7, and nothing routes above M7.

Clocking
--------

Both clocks enter at the south-west corner, where the GPU's clock spine
drops. Each tree is built by the tree builder from a root buffer at the
corner, with clock wires estimated on M5 and SLVT ``BUFx12`` buffers alone. A
hand-built trunk was not used, because it leaves the branches behind the
inferred clock gates unbalanced. The SRAM clock pins are taken off the tree
before it is built and joined to the register tree after, so that the macros
and their read data registers share one tree. The two facing macros of a
pair share one clock buffer in their channel. It hangs from the leaf net of
the ungated register tree whose arrival, with 60 ps for the buffer and
0.7 ps for each um of wire to the channel, comes nearest to the registers'
mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Limit
   * - insertion delay, each clock
     - at most 350 ps
   * - skew, each clock, over registers and SRAM clock pins
     - at most 80 ps
   * - port register arrival against the mean
     - within 47 ps

The insertion delay is capped so that the block balances with the
neighbouring units of the texture unit. Most flops lie in the register file
and the lanes, north and east of the corner, and the farthest sinks, near the
north-east corner, lie up to 155 + 103 = 258 um from it in Manhattan
distance, so the cap leaves little room for long branches. The port registers at the far west and
east edges are held to the 47 ps window by the timing check of ``signoff``,
and insertion and skew over registers and SRAM clock pins by the project's
clock script.

Clock gates (``ICGx1_ASAP7_75t_L``) are inferred at synthesis for
register groups of four or more flops with an enable, which covers the
register file rows, the weight and MAC stages, the result FIFO and the AHB
registers. Their test enable is ``scan_en``.

Synthesis gives each enable one gate, and placement leaves it beside its
enable logic, while its registers can spread over half the die. A gate with
300 registers then needs a subtree of three levels below it, and the tree
builder pads every other branch to match. Before the tree is built, the
registers of each gate are therefore split into groups no wider than 40 um
in half perimeter, and each group gets its own copy of the gate
(``ICGx3_ASAP7_75t_SL``) at its centre, with the same enable and test
enable. The 87 inferred gates become about 290.

Power grid
----------

The grid has M1 and M2 followpins along the cell rows, M5 and M6 straps, and
M7 straps that carry the block's supply pins for the texture unit's grid
above. The M5 straps cross the SRAMs' M4 supply pins and connect them. The
static drop is at most 3% of the supply on each rail, with 2 mW assumed for
each SRAM (16 mW for the eight) and the logic's power taken from the
sustained workload of the testbench. The sign-off configuration adds the
2 mW to each SRAM on top of the power that its Liberty view gives at the
workload's activity, so the block's power and static drop are both
estimates. The 3% is the block's share, because the drop in the texture
unit's grid adds to it. *Integration notes*, section Supply and static drop,
gives the drop of the routed block.

Design for test
---------------

The block has full scan on eight chains whose lengths differ by at most one
flop. Synthesis maps the flops
to cells that have a scan twin, and the flow swaps each for its scan flop
and stitches the chains by location after placement. Once the clock trees
are built, each chain is ordered again leaf by leaf: the flops on one leaf
net of a tree follow one another, and the leaves follow the placement by
their centres, so that most shift links join flops with the same clock
arrival and need no hold buffer. The chains keep their ports, their
lengths, the domain order and the synchronisers' stages. In shift mode (``scan_en`` = 1 and
``scan_mode`` = 1) every clock gate is open, ``scan_mode`` holds the internal
resets inactive, and both clocks run at 5 ns from one tester source.

Where a chain passes between a ``clk`` flop and an ``hclk`` flop, in either
direction, a ``DLLx1`` lockup latch clocked by the launching domain is placed
between them, so shift does not depend on the skew between the two trees.
The stages of each synchroniser stay together on a chain, first stage first,
so no chain ends on a first stage. The stitching script checks these rules
and the test enable of every clock gate on the stitched database, and again
after the chains are ordered on the tree.

Threshold voltages
------------------

LVT is the base flavour of the logic and the flops. The clock buffers and
clock gates are SLVT, which takes about 60 ps off the insertion delay of the
main clock for a few hundred cells. SLVT is also allowed where a path needs
it, which is expected mainly in the weight generator, the register file read
and the lanes, on at most 35% of the cells.

Verification
------------

The Python reference model is bit-exact for the tables, the interpolation,
the roundings and the taps near integer phase. It checks itself over all
4096 phases and writes the weight table, five tiles and the request lists of
tests/cases (*Arithmetic*, sections Accuracy and checks and Test cases).

The self-checking testbench follows *Resampler interface* and this
specification, and runs in Verilator under ``signoff``. It drives the ports
with models of the L1, the address unit, the result consumer and an
AHB master, and checks each result against the case files or against its
own copy of the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained requests between fills, the figures cycles per sample and
       latency, and the activity for power
   * - ``test=backpressure``
     - random ``res_ready`` and request gaps, result credits
   * - ``test=edges``
     - clamp and wrap at all four edges of the tile
   * - ``test=phases``
     - integer and near-integer phases
   * - ``test=rounding``
     - every phase of each axis just below and just above a rounding
       boundary
   * - ``test=fills``
     - fills with requests waiting, paused fills, tiles back to back
   * - ``test=enable``
     - enable cleared and set in mid-traffic and mid-fill
   * - ``test=registers``
     - all registers, ERROR responses, write then read, STATUS during a
       fill, STALLS
   * - ``test=main_reset``
     - main reset alone in mid-fill and mid-traffic, counter reads across
       it, an access in the first cycle after it
   * - ``test=fabric_reset``
     - fabric reset alone in mid-traffic, an access in the first cycle
       after it
   * - ``test=clamp_bottom``
     - clamped windows at the bottom and right edges, back to back

The workload prints ``FIGURE cycles_per_sample`` (the cycles between the
first and last request taken, over their count less one, with no fill
between them) and ``FIGURE latency_cycles`` (the largest number of cycles
from a request handshake to its ``res_valid``, with ``res_ready`` high and no
fill in flight). The specification bounds them at 36/``LANES`` (6 at
``LANES`` = 6) and 32.

``signoff`` runs the testbench on the RTL and on the netlists, and checks
coverage, mutants, equivalence, the clock-domain crossings, timing in both
modes at the slow and fast corners, the layout, the power grid and static IR
drop, DRC and LVS. Scripts of the project add a scan shift simulation
through all eight chains, a four-state simulation in Icarus in which no control
output is unknown after reset, the clock insertion and skew over registers
and SRAM clock pins, a check of the placed design against the floorplan
and scan targets, and a formal proof that a counter read returns the copy
made for its own request at any ratio of the clocks and any timing of either
reset. The run records give what has been run and its figures,
and *Design review* names the run that covers each finding.

RTL freeze
----------

The RTL was frozen at commit 9459acf, and the outline above follows from it.
From there an RTL change needs a reason from a report, a review or a failing
test, and the reason is given in its commit message.

One change has been made since. The routed block missed setup by 25.4 ps at
the top bit of the centre tap's residual, with every cell on the path
already SLVT, so commit 6ea5d41 forms the residual as one sum of the taps'
upper halves and rounding carries instead of adding five fully rounded taps.
The weights are unchanged on every phase of both axes, and the pipeline and
latency are unchanged.

A second change sets ``LANES`` from a define for the derivative below:
the package takes ``RESAMPLER_LANES`` when a design description defines it
and 6 otherwise. The synthesis at ``LANES`` = 6 after the change is the
release's netlist byte for byte (runs/synth-lanes12.rst).

Derivative at LANES = 12
------------------------

The derivative ``resampler_lanes12`` is the frozen RTL at ``LANES`` = 12.
It takes one request every 3 cycles (353.5 M samples a second), so that
eight units give 2.83 G samples a second and cover 4K120 4:2:0. Its
clocks, modes, ports, constraints and port budgets are the release's. Its
design description (design_lanes12.json) defines ``RESAMPLER_LANES`` = 12,
its sign-off configuration is signoff/resampler_lanes12.toml, its flow
settings are flow/config_lanes12.mk on top of the release's, and
``make LANES=12 ...`` builds every stage of it in build/flow/lanes12. The
release's commands, outline and figures are unchanged.

Outline
~~~~~~~

The outline was derived from the first synthesis of the frozen RTL at
``LANES`` = 12 (runs/synth-lanes12.rst), by the release's floorplan script,
before any placement, and is fixed from here by ``DIE_SIZE_UM`` in
flow/config_lanes12.mk. The netlist holds 60,516 standard cells of
8,287.2 um2 and eight SRAMs of 2,809.0 um2; its 8,111 flops at the size of
their scan twins add 591.3 um2, so 11,687.5 um2 is placed in the core. At
52% and 3:2 the exact core height is 121.691 um. The height is a whole
number of eight-row steps (17.28 um), and the two steps either side give:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rounding
     - Die (um)
     - Core (um)
     - Utilisation at floorplan
   * - down (chosen)
     - 187.920 x 125.280, 23,542.6 um2
     - 183.600 x 120.960, 22,208.3 um2
     - 52.6%
   * - up
     - 191.160 x 127.440, 24,361.4 um2
     - 186.840 x 123.120, 23,003.7 um2
     - 50.8%

Rounding down lands nearest 52% (0.6 points against 1.2), inside the
floorplan check's tolerance of one point. The die is 187.920 x 125.280 um,
23,542.6 um2, 11.2% more than the release's 21,170.2 um2; the core stands
2.16 um inside it on every side.

Floorplan
~~~~~~~~~

The floorplan script places the SRAM row and the pins as in the release,
from the larger core. The row hangs from the core's north edge and starts
14 um from its west edge, so it spans x = 16.2 to 109.2 um and
y = 81.1 to 123.1 um, 6.48 um further north than the release's. Every pin
keeps its edge, layer pair and bit order, and its position follows the
core, so the texture unit takes the positions from the derivative's own
abstract and not from the release's.

The units are placed by the timing-driven placer without fences, as in the
release, and the data flow gives the arrangement that twelve lanes need:

- The register file lies directly south of the SRAM row, because its
  twelve read ports each select one of 96 texels from a registered address
  in one cycle and the eight read buses from the banks converge on it.
- Lanes 0 to 5 (the first row of a pair) and 6 to 11 (the second) wrap the
  register file on its east and south-east sides, because the 192 operand
  bits must stay short, and they reach the result pins.
- The vertical pass and the result FIFO lie in the east, next to the result
  pins.
- The weight generator, half of the cells, lies in the south-west between
  the request pins and the lanes, which its 84 horizontal and 84 vertical
  weight bits reach.
- The AHB slave and synchronisers lie along the south edge near the clock
  corner.

The placement was judged before the tree was built (runs/placement-lanes12.rst):
the read paths from address to operand keep 274 ps at SS on the placed
database, the busiest routing tile (in the register file under the SRAM
row) uses 71% of its tracks with no overflow, and the picture shows the
arrangement above. A region for the register file and lanes is added only if
a later placement spreads them.

Clock tree
~~~~~~~~~~

The tree is the release's: root buffers at the south-west corner, clock
gates split to spans of 40 um, SLVT ``BUFx12`` buffers with wires estimated
on M5, sinks clustered by 20 within 50 um, and the SRAM clock pins joined
to the register tree after it is built. The derivative has 8,082 ``clk``
sinks against 7,343, and the plan estimates its farthest flop at about
315 um of Manhattan distance from the corner against 297 um, so insertion
was expected at 324 to 330 ps and skew, with 8.3 ps left in the release,
was the first risk. The settings were kept after reading the first tree:
321.7 ps of insertion and 55.7 ps of skew at the tree stage, against
331.1 ps and 65.0 ps for the release. The larger register file and lanes
sit under more split gate copies (307 against the release's 287), which keeps
their leaves as short as the release's. The earliest sinks are still the
SRAM clock pins and the latest the register file's far entries, so skew is
the spread between the SRAM taps and the register file, and that is where
it would be worked if routing takes its margin.

What the layout gave
~~~~~~~~~~~~~~~~~~~~

The figures below are from the run that signed the derivative off, ``make signoff LANES=12`` in the working build
with the flow of commit 7d9b1b3 (run record *Closing setup on the derivative*).

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - Item
     - Expected here
     - Layout
     - Met
   * - outline
     - 187.920 x 125.280 um, 52.6% at the floorplan
     - as stated, 57.3% after routing
     - yes
   * - ``clk`` insertion and skew
     - 324 to 330 ps, skew the first risk
     - 309.1 ps and 66.4 ps (limits 350 and 80)
     - yes
   * - setup at SS
     - closed by the release's flow
     - +15.4 ps, after delay cells at five weight generator registers
     - with a change
   * - routing
     - no overflow, busiest tile 71%
     - no overflow (16.95% of resources), no marker
     - yes
   * - power at the workload, TT
     - about 106 mW
     - 75.1 mW (estimate)
     - lower
   * - static drop
     - about 1.35%
     - 0.79% on VSS, 0.76% on VDD (estimate)
     - lower

Setup did not close with the release's settings. The same weight generator RTL was mapped 69 ps slower into
``weight_x[41]`` by the derivative's synthesis, and the horizontal weight registers' clock came 12 ps before the
vertical ones', so the first pass missed by 0.51 ps. Delay cells at the clock pins of ``weight_x[41:38]`` and
``y_result[41]``, put in at the tree stage (``CLOCK_DELAY_REGISTERS`` in flow/config_lanes12.mk), gave the residual's
top bits 21 ps and raised the skew from 55.8 to 66.4 ps, which is still 13.6 ps inside its limit.

Power came out 31 mW under the estimate. The estimate doubled the release's whole power with the sample rate,
the SRAMs included, but the SRAMs' part is 39.9 mW at both settings, since it is 2 mW each by assumption plus
what their Liberty view gives for the clock and reads at the workload, and that came out the same. The logic's
part grew by 1.68 times, from 21.0 to 35.2 mW, and not by 2: the combinational cells grew 1.84 times (8.39 to
15.47 mW) and the flops 1.71 times (5.34 to 9.16 mW), while the clock trees and gates grew 1.47 times (7.22 to
10.60 mW) on 10% more sinks (8,082 against 7,343), which points to the gates being open for more of the cycles
at the higher rate; the split of the clock power by gate was not read. The static drop follows the lower power.

Identification register on spare cells (release 1.2)
----------------------------------------------------

Both configurations share one register map, while one takes a request every 6 cycles and the other every 3, so
software that schedules requests over the texture unit's eight resamplers cannot tell them apart. Release 1.2 adds a
read-only identification register, ``ID`` at 0x10 (doc/interface.rst), and adds it as a metal-only change on a base
layout that carries spare cells, so that the block can take a later fix without new base layers. The requirements
are unchanged.

That change was made at commit 346a9a7 and not released. The layouts built since from the RTL that mends the
snapshot handshake and the first tile's request (runs/handshake-mend.rst) carry ``ID`` from the RTL at every
layer, with the same spare population and all spares free. The sections below describe the change as it was made,
and its stages stay in the tree outside the build.

Register
~~~~~~~~

``ID`` reads ``LANES`` in [7:0], the request interval 36 / ``LANES`` in [15:8], the layout's metal revision in
[23:16] and zero in [31:24]: 0x0001_0606 at six lanes and 0x0001_030C at twelve. A word read is OKAY with no wait
state and no crossing, because it loads the slave's read data register in its address phase, by the path that reads
in the main reset already take, so the change adds no register. A write or a transfer other than a word gets the
two-cycle ERROR, as for the other read-only registers.

The RTL holds the revision as the package constant ``METAL_REVISION`` (1 after this change). In the layout each of
its eight bits passes through a spare cell whose constant input is a tie cell's net, so that a later metal-only
change sets any revision by moving those inputs between the cluster's TIELO and TIEHI nets, and sets the package
constant to match.

Spare cells
~~~~~~~~~~~

A cluster holds one each of NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1, XOR2x1 and AO22x1, two SDFHx1 flops and a
TIEHI and TIELO pair, eleven LVT cells in all. The library has no MUX2, and AO22x1 serves as one when the select is
given in both polarities. Every input is tied to the cluster's TIELO and every output is left open. The gates, ties
and tie nets are ``dont_touch``. The flops are left free, because the tree builder stops on a ``dont_touch`` flop,
and they take no clock and join no chain. Every spare instance is named from the prefix ``spare_``, which the scan
stitcher and the project's own scan, placement, floorplan and view checks exempt, and which no other instance uses.

flow/spares.tcl adds the clusters after global placement, so that every later stage sees them, on two grids:

- a regular grid of one point per 30 x 30 um of core (6 x 4 points in both configurations), less the points in the
  SRAM row and its keep-out and those inside the slave's field;
- a field at 8 um pitch over the box of the AHB slave's registers grown by 20 um, where the change is mapped.

Each cluster goes to the spot within a third of its pitch (half, in the field) whose 16 x 16 um surroundings hold
the least placed cell area, and never into a 5.4 um tile that holds another cluster, one of the densest quarter of
the register file's tiles, or a cell of the weight generator's 50 worst setup paths at global placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - LANES = 6
     - LANES = 12
   * - grid points kept
     - 13
     - 13
   * - field points kept
     - 28 of 30 (two had no free spot)
     - 36 of 36
   * - clusters, cells
     - 41, 451
     - 49, 539
   * - share of standard cells (taps aside)
     - 0.85% of 53,000
     - 0.85% of 63,602
   * - clusters within 20 um of the slave, logic gates
     - 25, 175
     - 33, 231

Cone of the change
~~~~~~~~~~~~~~~~~~

A trial synthesis of the slave alone with the flow's synthesis script gave 262 cells for the new RTL against 299
for the base, and fan-in cones of 155 and 197 cells for the registers whose next state changes (``read_data[31:0]``,
``hreadyout`` and ``hresp``). The synthesiser restructures the whole cone, so the change cannot be taken from the new
netlist gate by gate. It is made instead in front of those registers' data inputs, with the base's logic kept:

- ``identify`` decodes a word read of 0x010 from the buffered AHB inputs (20 gates);
- each ``read_data`` bit takes ``identify ? ID : base`` (an AO22 where one lies within 25 um, else two cells);
- ``hreadyout`` takes ``base | answer`` and ``hresp`` takes ``base & !answer``, where ``answer`` is ``identify``
  outside the ERROR's second cycle and the snapshot wait (six gates and two more functions).

flow/spare_map.py maps this onto the nearest free spares that serve each function, with the other inputs of each
cell moved to its cluster's tie nets. On the placed bases it used 75 spare gates at six lanes and 74 at twelve, and
``SPARE_CONE_GATES`` = 75 makes the spare stage fail unless the clusters within 20 um of the slave hold at least 150
logic gates.

Base and change
~~~~~~~~~~~~~~~

Each base is its release's layout with the spare cells added, at the same outline, floorplan, grid, pins and
clocks, built from the release's RTL and signed off on its own at the base commit. After the change the RTL differs,
so the base version of each changed module is kept in rtl/base under design descriptions of its own
(design_base.json, design_lanes12_base.json), and the stages up to finish build the base from them. A clean
checkout then rebuilds each base, and its finished DEF must equal the base run's.

The change is a stage on the base's finished database (flow/change.mk): synthesis of the new RTL, a comparison of
its registers with the base netlist's (flow/compare_registers.py, none added or removed), the mapping, the moved
connections routed by flow/reconnect.tcl with every other net's wiring kept, extraction and stream-out with the fill
unchanged. No cell is added, moved, resized or removed. The routing procedure of the earlier delay cell record
routed only nets of new or moved cells, and now also takes the nets whose pins changed, each used spare's former tie
net among them.

The change is signed off with ``[frozen]`` against the base's finished database, holding ``base_layers``, ``pins``,
``outline`` and the metal and via layers that the trial reconnection showed the change can leave alone. Timing of
the changed paths is on ``hclk`` and is judged against each base's own sign-off.
