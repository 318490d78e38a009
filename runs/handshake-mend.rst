Snapshot handshake and first tile: the mend and its layouts
==========================================================

Two defects of the RTL, present at both lane counts, were mended together, and both configurations were laid
out again from the mended RTL (commit 87811dd and the flow settings after it).

The defects
-----------

1. A counter read could complete with a copy made for an earlier read. The AHB slave lowered the snapshot request
   on a fabric reset and when a waiting read was answered through the main-reset flag, in both cases possibly
   before the main side's acknowledge had risen. The next read then raised its request at once, because the
   synchronised acknowledge was still low, and the late acknowledge of the dropped request completed it with the
   copy made for that request. The main side meanwhile captured again on the new request, so the snapshot register
   could change close to the ``hclk`` edge that loaded it, on a path that the constraints bound to 943 ps with no
   hold check.
2. After a main reset the request waiting at the end of the first tile was taken one cycle late, because
   ``req_ready`` opened on ``tile_valid``, which is set only at the edge that takes beat 511. With a second tile
   offered at once, the request was held off for the whole second tile.

The mend
--------

- rtl/ahb_slave.sv: the request has no reset and falls only on its acknowledge; a read takes data only on the
  acknowledge of a request it raised itself (``own_request``), which it raises once the previous request and
  acknowledge have both fallen; a read still queued behind another handshake completes when the main domain is
  seen in reset and raises nothing then. The main side (rtl/main_counters.sv) is unchanged: it answers every
  request, in reset too.
- rtl/port_arbiter.sv: ``req_ready`` opens on ``tile_valid || tile_done``.

Two earlier forms of the first mend failed the new bench and were not kept. Both reset the loop in the main
domain so that a four-state simulation would start known:

- The main side held its acknowledge high while in reset (and copied reset values on entry). A read whose
  request rose just before a short main reset took the forced acknowledge as its own; the main side then saw the
  request after the release and acknowledged it again, and the next read completed on that late acknowledge with
  a stale copy (``test=snapshots``: four reads of 720 across the main reset).
- The main side acknowledged no request that was high when its logic left reset, and the fabric side dropped its
  request on seeing the main domain in reset. A short main reset reached the fabric side only after the main side
  had left reset and acknowledged a new request, which the fabric side then dropped: the same stale copy, in
  at least ten reads of 720 (the first ten errors were read; the count was not kept).

So the request has no reset, and tests/xcheck starts the six flops of the handshake loop at random known values
once both resets are low (``START_KNOWN``): without that the four-state run fails from the first counter read, and
with it it passes at seeds 1 to 5.

Tests
-----

``test=snapshots`` (tb/resampler_tb.sv), in both design descriptions:

- 120 reads of STALLS abandoned by a fabric reset at edge 2, 3 or 4 of their data phase, each followed by read B
  in the first cycle after the reset (a quarter of them STATUS, which must read 0 with the enable cleared), at the
  specified periods, with the phase of the clocks drifting between sequences;
- 20 such sequences with ``hclk`` at 1000 ps and ``clk`` at 2000 ps, each followed by 20 reads back to back;
- 120 main resets of 2 to 4 ``clk`` edges, 0.25 to 9.2 ns after the address phase of a waiting read, with five
  reads queued behind it;
- every STALLS read is checked against the counts of the ``clk`` edges its own handshake allows (the copy edge at
  the third ``clk`` edge after its address phase at the earliest), and the wait states at the specified periods
  against 3 to 7;
- the first tile after a main reset with a request waiting, alone and followed at once by a second tile: the
  request must be taken in the cycle after beat 511.

========================================================  ==============================  =====================
Run                                                       Previous RTL                    Mended RTL
========================================================  ==============================  =====================
abandoned reads (edges 2 to 4), then B                    fails: stale copies, 1 wait     pass, 3 to 7 waits
                                                          state, STATUS reads 1
hclk 1000 ps, clk 2000 ps, runs of 20                     fails: every read of a run      pass
                                                          after one abandoned read
main resets with reads queued (fabric part taken out)     fails: 11 reads after the       pass, at most 6 waits
                                                          release with a stale copy
first tile after a main reset, alone and with a second    fails with the previous         pass
                                                          port_arbiter.sv alone
========================================================  ==============================  =====================

The 16 runs of the bench pass under ``signoff run --only design,bench`` at both lane counts (20 s each), and
coverage (100% of lines and branches) and mutants (29 of 30 and 20 of 20) pass at six lanes.

A read in the first cycle after a fabric reset that abandoned a read at the *first* edge of its data phase was
measured separately (a copy of the bench with that edge allowed): 13 of 30 such reads had eight wait states, and
one a cycle later had at most seven. That read must wait for the abandoned request's whole round trip and then
its own; *Resampler interface*, section Access rules, states the exception.
