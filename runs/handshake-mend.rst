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

The layouts
-----------

Both configurations were built from synthesis to GDS in the working build, side by side at eight threads each
(``make finish`` and ``make finish LANES=12``), with a CI run in a fresh clone beside them for part of the time.
The first six-lane run was stopped after its tree stage (-39.4 ps) and taken again from the tree's repair with the
delay cells of runs/closure.rst, section Capture clocks of the residual; the derivative's first run was stopped at
the start of its route and taken again from the same stage with ``y_result[40]`` added. Placement was not repeated.

.. image:: routed.png
   :width: 600

The picture is the finished six-lane block, with the spare clusters framed in magenta (weight generator orange,
MAC array blue, register file green, SRAMs dark); runs/routed_lanes12.png is the derivative's.

Stage figures, from each stage's report (setup at SS, hold at FF; the eco rows use the flow's own extraction):

=====================  =====  ==========  ==========  =========  ===========================================
Stage                  LANES  WNS (ps)    TNS (ps)    Hold (ps)  Note
=====================  =====  ==========  ==========  =========  ===========================================
place                  6      -262.1      -7,493      -2.4       area 10,691 um2 after legalisation
tree, no delays        6      -39.4       -131.4      13.6       ``y_result[41]``, capture clock 44.6 ps early
tree, delays           6      -22.5       -49.1       13.6       six registers delayed
global route, repair   6      -30.3       -170.0      11.0       0 overflow, 15.77% of resources
extracted              6      -5.9        -8.7        6.5        0 router markers (13,976 after the first pass)
repair stage           6      +3.5        0           6.5        5 cells and 5 registers to SLVT
place                  12     -209.1      -10,414     -3.9
tree, delays           12     -17.0       -53.5       13.9       ``y_result[40]`` added
global route, repair   12     -19.5       -154.3      13.1       0 overflow, 17.07% of resources
extracted              12     +9.1        0           7.9        0 router markers (16,673 after the first pass)
=====================  =====  ==========  ==========  =========  ===========================================

Detailed routing took 65 minutes at six lanes (20.2 GB at the peak) and 69 at twelve (23.3 GB), with the two routes
and the CI run sharing the 15 cores.

Sign-off in the working build:

- ``make signoff``: SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and faults not applicable), record 17
  of 17 within 2% of runs/signoff.csv; setup +3.46 ps, hold +6.55 ps. Own checks: scan, floorplan (61 of 61),
  clock (310.1 and 63.8 ps for ``clk``, 95.6 and 3.9 ps for ``hclk``) and SLVT share (4.6%) passed; the four-state
  check failed on the finished netlist, because xcheck.py did not read instance names written on one line with
  their pins ("no instance snapshot_request_reg"). After the fix (commit f3c9b83) ``make own-xcheck`` passed on the
  same build, and the broken-reset run still failed as it must. ``make views`` passed 105 of 105 checks.
- ``make signoff LANES=12``: SIGNOFF PASS, 29 checks, record 17 of 17; setup +9.05 ps, hold +4.11 ps. Every own
  check passed: scan, four-state (with the fix), floorplan (61 of 61), clock (310.5 and 69.4 ps for ``clk``, 95.8
  and 4.0 ps for ``hclk``) and SLVT share (4.5%).
