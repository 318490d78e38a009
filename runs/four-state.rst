Four-state start of the snapshot handshake
==========================================

The requirements ask for a short four-state simulation (Icarus) in which no control output is unknown after reset.
The block does not meet it, at either lane count. This record gives the run that shows it, the designs that were
tried to meet it and why each was dropped, and the formal check that came out of the attempt.

The miss
--------

Since commit 87811dd the snapshot request has no reset: it stays high until its own acknowledge, so that a read
after a fabric reset or around a main reset can only take the copy made for it (runs/handshake-mend.rst). The
request, the main side's two-flop synchroniser, the acknowledge and the fabric side's two-flop synchroniser form a
loop in which no flop has a reset. In silicon every flop starts at 0 or 1 and the loop drains within one round trip;
in a four-state simulation from an unknown start the loop stays unknown, and with it every counter read.

The requirement's run is ``make own-xcheck-unknown`` (tests/xcheck, target ``check-unknown``): every flop unknown at
time 0, both resets unknown for 20 ``clk`` cycles, then low for 16, ``hresetn`` released 3 ``clk`` cycles before
``rst_n``. On the netlists synthesised from the RTL of 87811dd (the release 1.2 layouts, commit 5375da5):

=====  ====================================================================================  ============
LANES  Result                                                                                Errors
=====  ====================================================================================  ============
6      ``hreadyout`` unknown from 99.5 ns (the first counter read), ``hresp`` from 102 ns,       9,160
       both to the end of the run; no tile filled, no request taken
12     the same                                                                              9,160
=====  ====================================================================================  ============

The run checks control outputs only, not ``hrdata``. The own check
``own-xcheck`` starts the six flops at random known values once both resets are low and passes at both lane counts,
which shows only that nothing else stays unknown. Both run under ``make signoff``, which therefore ends with one own
check failing.

Designs tried
-------------

Each design below gives the loop a known start from the resets. Each was judged by the formal check of the next
section: a read that completes with a copy must hold the one copy made after it raised its request, taken at the
third ``clk`` edge after it or later, with both clocks and both resets free.

1. Main reset notice (commit 5003787, reverted by 8f0f208). A main reset raises a flag that the main side holds
   until the fabric side answers; while it is up the main side acknowledges nothing and copies nothing, and the
   fabric side lowers its request and completes a waiting read with the reset answer. A fabric reset held the
   answer low, which gave the loop a known start. The bench's 16 runs passed at both lane counts and the four-state
   run from an unknown start passed on its synthesised netlist. The formal check failed at step 26: the answer held
   low by a fabric reset looked to the main side like the end of the previous notice, so it raised a new flag and
   withdrew it on the answer to the old one; the fabric side saw the new flag only after the main side had
   acknowledged a request again, lowered that request, and the next read completed on its acknowledge with a copy
   made before it raised its request. A variant that took the fabric side's view of the notice away during
   ``hresetn`` instead failed the same way at step 26. Both configurations had been started through the layout
   flow from 5003787; the runs were stopped in detailed routing and nothing of them was kept.
2. Fabric reset notice (not committed). A fabric reset lowers the request and raises a notice; the main side
   answers it once it sees the request low, acknowledges nothing while it sees it, and no read raises a request
   until the answer has been seen. The main reset leaves both loops alone. With the notice forced high through the
   reset, the check failed at step 31: a second reset raised the notice again while the answer to the first was
   still high, and the notice fell on that answer. With the notice forced low through the reset and raised again
   only once the answer had fallen, it failed at step 25: the answer to a notice cut short by the reset arrived after
   the next notice rose. Counting a notice only if its answer had been seen low while it was high failed at step 35,
   on answers to earlier notices arriving one after another.
3. Fabric reset notice, raising no request until the answer has fallen again (not committed). The main side answers
   whenever it sees the notice, whatever the request, and holds its acknowledge low meanwhile. With the notice forced
   high through the reset, the check failed at step 31: a reset that came while the answer to the previous notice
   was still high let the notice fall on that answer, the fabric side took the gap between two answers for the end
   of the exchange, and a later answer closed the next notice before the main side had seen it. With the notice
   raised only once the answer has fallen, and the main reset clearing the main side's view of the notice (which
   gave the known start), it failed at step 30: main resets during one notice split it into several answers.

The usual cure, in which each side's reset also clears the other side's flops of the crossing at the same moment,
needs asynchronous resets, and the block has none: *Resampler specification* keeps every reset synchronous, because
the ASAP7 scan flops have no asynchronous reset. Every flop of these loops that a reset sets is a place where one
side changes a level that the other side may not see. To tell a late answer from a fresh one, the two sides need a
count of rounds that survives either reset, and that count has no reset of its own. A reset that acts only when both
resets have been low long enough for the loop to drain would change nothing in silicon and give a known start; by
this record's estimate it needs both resets held together for about fourteen cycles of the slower clock at power-up,
longer than the requirement's run holds them (16 ``clk`` cycles, 15 ns), so it would pass only with a longer reset
in the check. It was not built.

The RTL therefore stays that of 87811dd, the layouts of release 1.2 stand, and the requirement is listed as not met.

The formal check
----------------

tests/formal (``make formal``, part of ``make ci``) puts the reset synchroniser, the main counters and the AHB slave
of the RTL into a harness with both clocks, both resets and every input free, so the clocks take any ratio and
phase, stop and restart, and either reset comes at any time and for any length. Every flop starts at zero. Ghost
counters number the main side's copies and the ``clk`` edges, and two assertions hold a read that completes with a
copy to the one copy made after its request, at the third ``clk`` edge after it or later. SymbiYosys runs it with
``read_slang`` and ``multiclock on``.

On the RTL of 87811dd (commit 756f96b):

- the proof by property-directed reachability (abc pdr) passes in 57 s, with no bound; the RTL's own assertions
  (request held until its acknowledge, no request while the previous acknowledge is high, data only on the own
  acknowledge) are proved with it;
- the bounded check passes to 40 steps (65 s), and a longer run found no failure in its first 55 steps before its
  time limit stopped it;
- the two cover statements are reached: a copy read after a main reset met a request (step 20) and after an abandoned
  read (step 40);
- two mutants, each putting back a known defect with the RTL's own assertions taken out, fail the harness's
  assertions: a fabric reset that lowers the request (the defect mended in 87811dd), at step 34, and a read that
  raises its request while the previous acknowledge is high, at step 25.

The first proof run stopped at step 530 on the ghost stamps' 8-bit wrap, a fault of the harness, which now compares
the stamps modulo 256. The proof holds from a start with every flop at zero, not from every start.

The working build
-----------------

The stopped layout runs had replaced the working build's stages up to the clock tree. The stages of both
configurations were copied back from the two release clones of commit f3c9b83, and the finished DEFs have the
release's sha256 again (a56c8043... and 989b0391...); ``make own-xcheck`` and ``make own-xcheck-unknown`` above ran
on that build.
