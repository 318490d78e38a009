Resampler interface
===================

The resampler exchanges data with the texture unit through three valid/ready
ports on the main clock ``clk``. Requests come from the address unit, texels
come from the texture L1 as tile fills, and samples leave on the result port.
Software reaches the control and status registers through an AHB-Lite slave
on the fabric clock ``hclk``, which is asynchronous to ``clk``. Every
handshake output and every AHB output is driven from a register or from a
multiplexer of registers, so no path runs from an input port to an output
port.

The sizing parameter ``LANES`` (``resampler_pkg``) is 6 in this block, and
12 is the other accepted setting. Where a figure depends on it, the interval
between requests is written P = 36 / ``LANES`` cycles (``REQUEST_INTERVAL``
in the package), which is 6 at ``LANES`` = 6 and 3 at ``LANES`` = 12.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 12 20 39

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the die
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - main clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - main reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - west
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - west
     - the request is taken at this edge if ``req_valid`` is high
   * - ``req_data``
     - in
     - 64
     - ``clk``
     - west
     - coordinates, clamp flag and tag
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - west
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - west
     - the beat is taken at this edge if ``fill_valid`` is high
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - west
     - eight texels of one tile row
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - the result is taken at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - east
     - sample and tag
   * - ``hclk``
     - in
     - 1
     -
     - south-west corner
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south, west end
     - fabric reset, active low, changes only after an ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - south
     - slave select
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - south
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - south
     - transfer size, only word (``3'b010``) is accepted
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - south
     - byte address
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - south
     - the previous transfer on the bus has completed
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - low to extend the data phase
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - south
     - ERROR when high
   * - ``scan_en``
     - in
     - 1
     - both, in shift
     - north, east of the SRAMs
     - scan shift enable and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - north, east of the SRAMs
     - holds the internal resets inactive
   * - ``scan_in``
     - in
     - 8
     - both, in shift
     - north
     - inputs of the eight scan chains
   * - ``scan_out``
     - out
     - 8
     - both, in shift
     - north
     - outputs of the eight scan chains

In functional operation ``scan_en`` and ``scan_mode`` must be low. The
chains are stitched into the netlist after placement, so the RTL ties
``scan_out`` low and does not read ``scan_in`` or ``scan_en``. In the
netlist each ``scan_out`` follows the last flop of its chain, also in
functional operation, so its value has no functional meaning and may be
unknown after reset.

Bus formats
-----------

Request
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - u
     - column coordinate in the tile, unsigned 6.12
   * - [35:18]
     - v
     - row coordinate in the tile, unsigned 6.12
   * - [36]
     - clamp
     - 1 to clamp at the tile edges, 0 to wrap modulo 64
   * - [47:40]
     - tag
     - returned unchanged with the result
   * - [39:37], [63:48]
     -
     - ignored

Texel i of a row is centred at coordinate i. A coordinate u = i + f, with the
integer part i in u[17:12] and the fraction f in u[11:0], filters columns
i - 2 to i + 3, and v selects rows the same way. With clamp set, a column or
row outside 0 to 63 reads the nearest edge texel. With clamp clear, it reads
the texel at its index modulo 64. The weights, the rounding and the exact
result of every request are defined in *Arithmetic* and by
the reference model.

Fill
~~~~

A tile holds 64 x 64 texels and is sent as 512 beats in raster order. Beat b
(0 to 511) carries row b / 8 (integer division) and the eight columns
starting at 8 x (b mod 8). Texel k of the beat, in ``fill_data[16k+15:16k]``,
is column 8 x (b mod 8) + k.

Each texel is a 16-bit container with the 10-bit sample in bits [15:6]. The
datapath reads the whole container as unsigned 10.6, so the six low bits,
which are zero in video data, are weighted like the rest.

The fill port carries no tile marker. The block counts accepted beats from 0
after the main reset, and the beat that follows beat 511 starts the next
tile at beat 0.

Result
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - sample
     - filtered sample, 0 to 1023
   * - [15:10]
     -
     - zero
   * - [23:16]
     - tag
     - tag of the request
   * - [31:24]
     -
     - zero

Flow control
------------

A transfer takes place at a rising ``clk`` edge at which both valid and ready
of a port are high. ``req_ready``, ``fill_ready`` and ``res_valid`` are
registers, so they never depend on the other side's signals in the same
cycle. The block does not require an offered ``req_valid`` to be held until
it is taken. Once ``res_valid`` is high, it stays high and ``res_data`` stays
unchanged until the result is taken, unless the main reset intervenes.

Requests
~~~~~~~~

The pipeline behind the request port has a fixed latency and never stalls,
so all flow control is done when a request is accepted. ``req_ready`` is high
in a cycle exactly when every one of the following holds:

- a gather slot is due, which is P cycles after the previous request
  transfer, or at any time when no request has been taken since the main
  reset,
- a result credit is free (see Results),
- the tile is valid,
- CTRL.enable, as synchronised to ``clk``, is 1,
- no fill is pending or in progress,
- the main domain is not in reset.

With ``req_valid`` held high and nothing else in the way, one request is
taken every P cycles. For a request transfer in cycle k, ``res_valid`` of its
result is high from cycle k + 31 at ``LANES`` = 6 and k + 28 at ``LANES`` =
12, when the result FIFO is empty and no fill intervenes. The
specification's bound is 32 cycles. *Resampler specification*, section
Pipeline and latency, derives these figures.

Fills
~~~~~

Fills have priority over requests for the tile buffer. Once ``fill_valid``
has been high in cycle n, ``req_ready`` is low from cycle n + 1 (a request
can still be taken in cycle n itself), and the fill stays pending even if
``fill_valid`` falls before the grant. The block then waits until every
gather already issued has read its banks. While the block is enabled,
``fill_ready`` rises in cycle n + 1 or 14 cycles after the last request
transfer, whichever is later. It stays high, also in cycles in which
``fill_valid`` is low, until beat 511 of
the tile has been taken, and the block then returns to requests. Once
``fill_valid`` has been raised, the tile must therefore be completed to beat
511 before another request is taken.

``fill_ready`` is low for at least one cycle after beat 511, and a waiting
request may be taken in that cycle. If ``fill_valid`` is high again, the
next tile is granted in the cycle after that, or 14 cycles after the request
if one was taken.

``req_ready`` and ``fill_ready`` are never high in the same cycle.

Results
~~~~~~~

Results leave in the order in which their requests were taken, one for each
request. The result FIFO holds 16 entries. A request is taken only while
fewer than 16 requests are accepted and not yet delivered, counting both the
samples in flight and those waiting in the FIFO, so the FIFO never
overflows. ``res_ready`` may be held low for any time. With ``res_ready``
held low, 16 requests are taken and ``req_ready`` then stays low until a
result is taken. A result that waits in the FIFO is offered in the cycle
after the result before it is taken.

Registers
---------

The slave decodes ``haddr[11:0]``. Every register is 32 bits wide, and bits
not listed read as zero and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 9 62

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x04
     - STATUS
     - RO
     -
     - [0] enabled, [1] busy, [2] fill in progress, [3] tile valid,
       [4] main domain in reset, [24:16] fill beat counter
   * - 0x08
     - SAMPLES
     - RO
     - 0
     - results taken on the result port since the main reset
   * - 0x0C
     - STALLS
     - RO
     - 0
     - refused request cycles since the main reset
   * - 0x10
     - ID
     - RO
     - fixed
     - [7:0] lanes, [15:8] request interval, [23:16] metal revision

CTRL resets on ``hresetn``. SAMPLES, STALLS and the sources of STATUS reset
on the main reset. ID is a constant of the configuration and the layout, and
no reset changes it.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - enabled
     - CTRL.enable as the main domain sees it after its synchroniser
   * - [1]
     - busy
     - requests are in flight or results are waiting in the FIFO
   * - [2]
     - fill in progress
     - ``fill_valid`` has been seen high and beat 511 of that tile has not
       yet been taken
   * - [3]
     - tile valid
     - beat 511 has been taken since the main reset
   * - [4]
     - main domain in reset
     - the main logic is held in reset
   * - [24:16]
     - fill beat counter
     - the number of the next beat to be taken, 0 to 511

SAMPLES counts transfers on the result port. STALLS counts ``clk`` cycles in
which a gather slot is due and ``req_valid`` is high but ``req_ready`` is
low, whatever the reason (no credit, a fill, tile not valid, block
disabled). A stream that offers a request in every cycle and is taken at
full rate therefore leaves STALLS at zero. Both counters are 32 bits wide and
wrap. Each counter is updated one ``clk`` edge after the end of the cycle
that it counts.

ID identifies the configuration and the layout, so that software that
schedules requests over several units can learn the request interval of each.
It reads 0x0001_0606 at ``LANES`` = 6 and 0x0001_030C at ``LANES`` = 12.

.. list-table:: ID fields
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Bits
     - Field
     - ``LANES`` = 6
     - ``LANES`` = 12
     - Meaning
   * - [7:0]
     - lanes
     - 6
     - 12
     - number of MAC lanes, ``LANES``
   * - [15:8]
     - request interval
     - 6
     - 3
     - P = 36 / ``LANES``, the ``clk`` cycles between requests at full rate
   * - [23:16]
     - metal revision
     - 1
     - 1
     - revision of the layout's metal layers
   * - [31:24]
     -
     - 0
     - 0
     - zero

Bits [23:16] give the metal revision of the layout, which is 1 in the first
layout of each configuration that carries ID. A metal-only change of the
layout raises it, and the other fields stay as they are.

Access rules
~~~~~~~~~~~~

A transfer is taken in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get an OKAY
response with no wait state. The slave has no burst inputs, and each beat of
a burst is taken as a single transfer. Outside its own data phases the slave holds
``hreadyout`` high and ``hresp`` low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - write of CTRL
     - OKAY, no wait state, CTRL takes ``hwdata[0]``
   * - read of CTRL
     - OKAY, no wait state
   * - read of ID
     - OKAY, no wait state, also with the main domain in reset
   * - read of STATUS, SAMPLES or STALLS
     - OKAY after wait states while the value is taken from the main domain
   * - read of STATUS, SAMPLES or STALLS with the main domain in reset
     - OKAY, no wait state, STATUS reads 0x0000_0010 and the counters read 0
   * - write of STATUS, SAMPLES, STALLS or ID
     - ERROR
   * - ``hsize`` other than word, at any offset
     - ERROR
   * - any other offset
     - ERROR

The ERROR response takes two cycles, the first with ``hreadyout`` low and
``hresp`` high and the second with both high. A transfer that gets ERROR
changes no register.

Read data is driven through a multiplexer from the registers during the data
phase, so a read in the cycle after a write returns the value just written.
ID is a constant and needs no crossing, so a read of it has no wait state
in any state of the main domain.

STATUS, SAMPLES and STALLS are held in the main domain. A read of any of
them holds ``hreadyout`` low while a request crosses to ``clk`` through a
two-flop synchroniser, the main domain copies STATUS (without bit 4), SAMPLES
and STALLS at one ``clk`` edge into a snapshot register, and an acknowledge
returns through a two-flop synchroniser. The read then returns the copied
value. The request rises at the end of the read's address phase and stays
high until its acknowledge has returned, whatever happens to the read in the
meantime. The request and acknowledge return to low before the next
snapshot is taken, a read that arrives earlier raises its request only once
the previous request and acknowledge have both fallen, and a read returns
only the copy made for its own request. The copy is taken at the third
``clk`` edge after the ``hclk`` edge that raises the request (the fourth if
the first of these edges comes too soon after it) and holds the values as
they stand before that edge, so a counter copy includes the cycles that end
at least two edges before the copy edge. The number of wait states depends
on the phase and the ratio of the two clocks. The crossings work at any
ratio, and the counts below are for the specified periods. At the specified
periods (943 ps and 2.5 ns) a read has three or four wait states when, in its
address phase and the six ``hclk`` cycles before it, no other snapshot read
has completed or been abandoned and ``hresetn`` has not risen. Otherwise it
has at most seven, or eight if its address phase is at the first edge that
samples ``hresetn`` high after a fabric reset that abandoned a snapshot
read. Bit 4 of STATUS comes to ``hclk`` through its own
two-flop synchroniser and is not part of the snapshot: it follows the third
stage of the reset synchroniser, so it rises and falls at the second or
third ``hclk`` edge after edge 3 of the assertion and of the release.

Resets
------

The two resets are independent. Each can be asserted alone, in any state of
the other domain and in mid-traffic. The clock of a domain must run while its
reset is low, because every register resets synchronously. Outside reset
either clock may stop between transfers. A read of STATUS, SAMPLES or STALLS
waits for ``clk``, so it does not complete while ``clk`` is stopped.

Main reset
~~~~~~~~~~

``rst_n`` is synchronised on ``clk`` by three flops for both its assertion
and its release. Count the ``clk`` edges from the first that samples
``rst_n`` low as edge 1. ``req_ready``, ``fill_ready`` and ``res_valid`` are
low after edge 3. The logic behind them is reset at edge 4 and at every edge
while the reset lasts. Transfers up to edge 3 complete normally, and the
reset then discards the requests and beats that they brought in. On release,
count from the first edge that samples ``rst_n`` high as edge 1. The logic
leaves reset at edge 4 and the handshake registers are released one edge
later, so no transfer on any port completes before edge 6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cleared
     - Kept
   * - samples in flight and results in the FIFO, which are discarded,
       the fill beat counter, tile valid, the fill grant, the request slot
       and credits, SAMPLES and STALLS
     - CTRL, the tile buffer contents (which are no longer valid),
       every ``hclk`` register

After the main reset no request is taken until a whole tile has been filled.
The fill port accepts beats from edge 6 if the block is enabled, counting
from beat 0.

The texture L1's fill sequencer must restart its tile at beat 0 on the main
reset. The fill port has no tile marker, so a sequencer that continued a
tile after the reset would shift every later tile, with no error shown.
STATUS[24:16] shows the beat counter, so software can detect such a
misalignment.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is the synchronous reset of the ``hclk`` logic directly, with no
synchroniser, because an AHB master may start a transfer in the first cycle
after the reset ends. From the first ``hclk`` edge that samples ``hresetn``
low, ``hreadyout`` is high, ``hresp`` is OKAY and no transfer is taken. An
address phase at the first edge that samples ``hresetn`` high is taken
normally.

The fabric reset clears CTRL.enable. The main domain sees the enable fall
through its synchroniser and stops as described under Enable. Samples in
flight complete and are delivered, and SAMPLES and STALLS keep counting. A
read that was waiting for a snapshot is abandoned, and its request stays
high until its acknowledge has returned, so a read after the reset waits for
that handshake to end and then takes a copy of its own.

Enable
------

CTRL.enable crosses to ``clk`` through a two-flop synchroniser. A change of
CTRL reaches the ready registers at the third ``clk`` edge after the ``hclk``
edge that ends the write's data phase, or at the fourth if the first of
these edges comes too soon after it. While the synchronised enable is low,
``req_ready`` and ``fill_ready`` are low from the next cycle. Requests already taken complete and their results are delivered,
and the result port keeps working. A fill that is in progress pauses with its
beat counter held and continues from the same beat when the enable returns,
so the L1 must then continue the tile rather than restart it. While the
block is disabled, a pending fill is not granted. CTRL.enable is 0 after the
fabric reset, so software must set it before any transfer is taken on the
request or fill port.

Shared resources and ordering
-----------------------------

The following cases decide the outcome wherever two transfers meet on one
address or resource.

Fill against requests
  A request reads exactly the fill beats taken before it. Every gather issued
  before a fill has read its banks before the first beat is written, and no
  request is taken after the cycle in which ``fill_valid`` is first seen
  until beat 511 has been taken. Requests taken before a fill filter the
  previous tile, and requests taken after it filter the new one.

Tile validity
  The tile is valid once beat 511 has been taken after the main reset. It
  stays valid through later fills, because requests are held off for the
  whole of each fill. Before that no request is taken.

Result credits
  The 16 credits cover requests in flight and results in the FIFO. A credit
  returns at the edge that takes its result, so ``req_ready`` can be high in
  the next cycle.

Window slots
  Requests alternate between two register file slots. *Resampler
  specification*, section Pipeline and latency, shows that a slot is always
  read before the request after next overwrites it, so no ordering rule is
  needed at the port.

Counter reads across a main reset
  While STATUS[4] is set, reads of STATUS, SAMPLES and STALLS complete at
  once with the values given under Access rules. A read that has raised its
  request when the main reset arrives always completes on its own
  acknowledge, because the main domain answers every request in reset too,
  and neither the snapshot register nor the acknowledge has a reset. SAMPLES
  and STALLS then return the value copied before the reset or zero, and
  STATUS the value copied before the reset or a value copied during the
  reset, in which every field but [0] is zero. A read still waiting for an
  earlier handshake to end completes when STATUS[4] rises, with the values
  given under Access rules.

Fill beat counter during a fill
  The nine-bit counter in STATUS crosses in the snapshot, never bit by bit.
  A read during a fill returns the count at the copy edge given under Access
  rules, so successive reads during one fill never decrease.

AHB errors
  A transfer that gets ERROR has no effect. A master may cancel the transfer
  that follows it during the first ERROR cycle, as AHB-Lite allows.

Write then read
  A read of CTRL in the cycle after a write of CTRL returns the written
  value.

Enable and fabric reset against a fill
  Clearing the enable, by a write or by the fabric reset, pauses a fill at
  a beat boundary. The tile is completed from the held beat once the enable
  is set again.
