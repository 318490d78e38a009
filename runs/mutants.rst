Coverage and mutants
====================

Coverage and mutants were run with ``signoff run signoff/resampler.toml --only coverage,mutants`` on
b41a4b2, with the ten testbench runs of that commit at ``LANES`` = 6. Coverage was complete, 633 of
633 lines and 282 of 282 branches, and no exclusion was needed. The mutant bars passed, but three
mutants survived::

    survivor 0 (all): rtl/reciprocal_interpolator.sv:56: u_weights.lanes[1].unit.reciprocal.step_carry[1] inverted
    survivor 6 (all): rtl/sine_product.sv:58: bit 1 of a constant inverted in 'leading_zeros = 6'(32 - position);'
    survivor 105 (control): rtl/main_counters.sv:60: 'request_seen && !snapshot_ack' inverted

The inverted carry bit changes one weight of the whole table. A copy of the weight generator with the
same change, run in its own testbench over all 4096 phases of both axes, gave vertical phase 2322
with tap 3 one LSB high and the centre tap one LSB low. Such an error moves a sample by less than a
quarter LSB, so random texels show it only now and then, and the phases run caught it with some
seeds of ``$urandom`` and not with the one that ``signoff`` uses. The new rounding run sends every
phase of each axis twice, with the other axis at phase 0, centred on a texel below 128 among texels
of 512 and above. One request lies within 1/16 LSB below a rounding boundary and one within 1/16 LSB
above, so a tap weight one LSB off in either direction moves one of the two results by at least
3/32 LSB and changes it.

The inverted capture enable copies the counters in every cycle but the one in which the request
arrives, so the fabric side loads a value taken later than the one that *Resampler interface*
describes. The counter reads of the bench accepted a range, which covers both. The registers run now
raises a refused request two ``clk`` edges after the read's request rises, while disabled, and
requires STALLS to read the count from before those stalls.

The constant belongs to the leading-one search of the sine product, at bit 1 of the product. A
probe in the weight generator testbench recorded the product of both pairs in every pass of all
4096 phases of both axes. The smallest nonzero product was 850, with its leading one at bit 9, so
bits 0 to 8 never decide the count and no input reaches this mutant.

A later draw (``--seed 3``) left a counter read data bit stuck at 0 at bit 15. No read had returned
a count of 32,768 or more, so the registers run now holds a refused request for 33,000 cycles while
disabled and reads STALLS.

On 9f9b575 with eleven runs, coverage stayed at 100% of lines and branches. The caught mutants of
each draw, over all modules and in control logic, are:

============  ==================  ==================  ==================  ==================
Draw          b41a4b2             16891f8             9f9b575             9df08a7
============  ==================  ==================  ==================  ==================
default       28 of 30, 19 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
``--seed 2``  not run             29 of 30, 20 of 20  not run             29 of 30, 20 of 20
``--seed 3``  not run             26 of 30, 18 of 20  27 of 30, 18 of 20  27 of 30, 18 of 20
============  ==================  ==================  ==================  ==================

16891f8 added the rounding run and the snapshot read, and 9f9b575 the long STALLS count. The column
9df08a7 is the RTL of commit 6ea5d41 under ``signoff`` 1.6d: the default draw from the full ``signoff run``
of the clean-clone build brought to 9df08a7, and the other two from ``signoff run signoff/resampler.toml
--only mutants --seed N``. Its survivors are those of the list below; the ``--seed 2`` one is the multiplexer
of the leading-one search at product bit 7, whose input is chosen only for products below 256. The
survivors that remain change no specified output:

- The leading-one search of the sine product below bit 9 (default draw, and ``--seed 2`` and
  ``--seed 3``), for the reason above. A zero product takes the same path, but its mantissa is zero,
  so its count does not change the weight.
- Bit 3 of the leading-one count stuck at 0 for products below bit 27 (``--seed 3``). The weight
  generator copy with this change matched every weight of the table on both axes.
- The Booth digit pattern 001 stuck at 0 in the encoder of horizontal tap 4 in the MAC array
  (``--seed 3``). The mutated netlist of the 9df08a7 draw compares bits 65 to 63 of the registered
  horizontal weights with 001, which are bits 9 to 7 of tap 4's weight, digit 4. Tap 4's weights in
  the model's table run from -606 to 0 over all 4096 phases, and their bits 9 to 7 take only the
  patterns 000, 011, 100, 101, 110 and 111, so no input reaches this mutant.
- ``waiting`` stuck at 1 in the completion of a counter read (``--seed 3``). It loads the read data
  register during a main reset with no read waiting, which shows on ``hrdata`` only outside a read's
  data phase.
- The chip enable of bank 6 stuck at 1 (``--seed 3``). The bank reads in idle cycles, which the read
  data register does not capture, and takes the even row's data during a fill beat. The odd row's
  beat to the same word follows in the same fill, and no request is taken while a fill is in
  progress, so no gather reads the stale word.

Derivative at LANES = 12
------------------------

The derivative was drawn with ``signoff run signoff/resampler_lanes12.toml --only
design,bench,coverage,mutants`` on f560b9e, with the eleven testbench runs at ``LANES`` = 12.
Coverage was complete, 643 of 643 lines and 282 of 282 branches. The bars passed with 28 of 30
caught over all modules and 20 of 20 in control logic, and two mutants survived::

    survivor 6 (all): rtl/sine_product.sv:58: bit 1 of a constant inverted in 'leading_zeros = 6'(32 - position);', in the logic of u_weights.pairs[1].phase_product.leading_zeros (Yosys's $mux, pin B, bit 1 of 3)
    survivor 15 (all): rtl/mac_lane.sv:37: u_datapath.u_mac_array.g_lane[6].u_lane.product[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 30)

Survivor 6 is the release's known unreachable one, the leading-one search of the sine product
below bit 9 described above.

At ``LANES`` = 12, lane 6 multiplies tap 0 of footprint rows 1, 3 and 5. A product bit below bit 10
changes a row sum only when the sum lies within that bit's weight of a rounding boundary, and the
changed row must then move the sample across its own rounding boundary. Random texels rarely do
both. The rounding run holds the other axis at phase 0, so its horizontal phases reach only row 2,
which lanes 0 to 5 reduce at this setting, and its vertical phases give products that are multiples
of 4096, whose row sums are exact.

The rows testbench (tests/rows/resampler_rows_tb.sv) is an ``[[extra_bench]]`` of
signoff/resampler_lanes12.toml. It fills tests/cases/rows_tile.hex, sends the 72 requests of
tests/cases/rows_requests.hex back to back, and compares every result word with the sample that
the model gives, which model/gen_cases.py writes into the case file. For each tap and row parity
there are two target rows (2 and 0, or 3 and 5) and three requests, with the row's total plus 512
exactly a multiple of 1024, one below it and one above it. The target lane's product ends in ten
ones on and above the boundary and in ten zeros below it, so a low bit forced to 0 lowers the row
and a low bit forced to 1 raises it. The other five rows are zero, and the vertical phase and row
sum are chosen so that one row step moves the sample. Note that bit 9 forced to 1 also lifts every
empty row of the lane's parity from 0 to 1, so a row below its boundary is placed within the
smaller of the two resulting sample steps. The generator checks each case against a copy of the
model's arithmetic with the fault at ``LANES`` = 6 and 12, and stops if a reachable low bit of the
target lane leaves the sample unchanged. Without that margin it stopped with::

    row case (184019, 84841, 0): lane 6 of 12, product bit 9 stuck at 1, leaves sample 788

The same draw with the rows testbench added, on the same RTL:

==================  ==================  ==================
Figure              Before              After
==================  ==================  ==================
all modules         28 of 30            29 of 30
control logic       20 of 20            20 of 20
survivors           6, 15               6
==================  ==================  ==================

Mutant 15 is caught by the rows run, which gives 14 wrong samples. Both runs of the rows testbench
without a mutant passed, as did the eleven testbench runs. A copy of the RTL with lane 6's product
bit 3 forced to 0 gave ``BENCH FAIL: 14 errors``, the count that the fault model predicts. A second
copy, with the forced lane, bit and value taken from plusargs, was run for every lane, every bit of
the 30-bit product and both values at both lane counts (1,080 faults), and each gave exactly the
model's count of wrong samples. All 360 faults in bits 0 to 9 were caught. The 54 that were not are
bits 23 to 29 forced to 0 in taps 0 and 5, whose products stay below 2^23, and bits 28 and 29 forced
to 0 in taps 2 and 3, which a product reaches only with a weight of 4097 and a texel of at least
65,520. These copies were not committed.

The rows run simulates 823 cycles at ``LANES`` = 12 and takes about 0.01 s, against 2.8 s for the
eleven testbench runs together. It also passes at ``LANES`` = 6 (1,039 cycles), but
signoff/resampler.toml is unchanged. ``--only lock`` passed on the change, and the gate-level
simulation was not run for it.

Identification register
-----------------------

The ID register at 0x10 adds one address decode, one term of the legal transfer decode and one
branch of the read data register to rtl/ahb_slave.sv, and the metal revision to the package. The
RTL and testbench of that change, before they were committed, were drawn with::

    signoff run signoff/resampler.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/resampler_lanes12.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/NAME.toml --only mutants --seed N -j 4      (N = 2 and 3, both configurations)

``design``, ``bench``, ``coverage`` and ``mutants`` passed in both configurations, and ``lock`` had
nothing to compare in this checkout (N/A). Coverage stayed complete, and the new branch is the one
more branch counted. The figures before are those of the parent commit's RTL and testbench under
``--only coverage``:

==================  ==================  ==================  ==================  ==================
Figure              LANES = 6 before    LANES = 6 after     LANES = 12 before   LANES = 12 after
==================  ==================  ==================  ==================  ==================
lines               644 of 644          646 of 646          643 of 643          645 of 645
branches            282 of 282          283 of 283          282 of 282          283 of 283
==================  ==================  ==================  ==================  ==================

The caught mutants, over all modules and in control logic, with the rows testbench counted at
``LANES`` = 12:

============  ==================  ==================
Draw          LANES = 6           LANES = 12
============  ==================  ==================
default       29 of 30, 20 of 20  29 of 30, 20 of 20
``--seed 2``  29 of 30, 20 of 20  29 of 30, 20 of 20
``--seed 3``  27 of 30, 18 of 20  27 of 30, 18 of 20
============  ==================  ==================

The survivors are the known ones of the list above: the leading-one search of the sine product
(every draw), and with ``--seed 3`` bit 3 of its count, the Booth digit pattern 001 of horizontal
tap 4, ``waiting`` stuck at 1 in the completion of a counter read, and the chip enable of bank 6.
The ``waiting`` mutant loads the read data register in the main reset only at the edge that ends
a data phase, so an ID read in the main reset still returns ID. At ``LANES`` = 12 the default draw
catches 28 of 30 with the main testbench alone, as before. Two drawn mutants lie on the changed
lines, and both were caught::

    91 (control, default): rtl/ahb_slave.sv:84: 'ctrl_access || counter_read' stuck at 0, in the logic of u_ahb.legal    caught by test=fabric_reset
    98 (control, --seed 3): rtl/ahb_slave.sv:83: '!hwrite' stuck at 1, in the logic of u_ahb.id_read                    caught by test=registers

No draw placed a mutant on the ID value or its load. Copies of the RTL with one fault each were run
through ``signoff run signoff/resampler.toml --only bench -j 4`` (the first also with
signoff/resampler_lanes12.toml). None was committed.

=====================================  ==========================================================================
Fault in the copy                      First failure
=====================================  ==========================================================================
metal revision 0                       ``registers``: ID after reset reads 00000606 in 1 cycles, expected
                                       00010606 (0000030c for 0001030c at ``LANES`` = 12); ``main_reset`` and
                                       ``fabric_reset`` fail too
0x010 unmapped, the parent's RTL       ``registers``: read of 010: done 1 error 1; ``main_reset`` and
                                       ``fabric_reset`` fail too
ID not loaded in the main reset        ``main_reset``: ID in the main reset reads 00000014 in 1 cycles,
                                       expected 00010606
ID decode ignores ``hwrite``           ``registers``: ID back to back, access 10 (write of 010 size 2): done 1
                                       error 0 in 1 cycles, and access 11 reads CTRL as 0, not 1
=====================================  ==========================================================================

The gate-level simulation and the logic and layout checks were not run for this change.
