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
