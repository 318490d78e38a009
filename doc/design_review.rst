Design review
=============

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through the plan (area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards) and recomputed its budgets. Every
finding below was shown with a failing case, and the plan was changed where a
fix is given. A second review of the revised plan added S1 and S2.

A finding is serious when the block would return a wrong result, hang or
miss a limit of the specification, and minor when a figure or a counter is
wrong or a margin is lost.

The testbench runs passed through ``signoff run --only design,bench`` on
commit db1e21f, whose RTL is that of the freeze at 9459acf. All eleven runs
passed at ``LANES`` = 6, with 6 cycles per sample and a latency of 31
cycles. Coverage and mutants were run on b41a4b2 and 9f9b575 (run record
*Coverage and mutants*). Flow figures come from the run records named in the
rows. The whole ``signoff`` run, every check in both modes, was made on the
finished block of the release run, ``make signoff`` from a fresh clone of
commit 3618d5c (RTL 6ea5d41), and gave SIGNOFF PASS with 29 checks passed
(run record *Sign-off of the routed block*, section Release run).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Clamp set and v = 63.25, so the window starts at row 58 and the taps
       use window rows 3, 4, 5, 5, 5, 5. With the gather in cycles 11 to 13
       and reads from cycle 15, row 4 reached the slot only in cycle 16, and
       the first read returned the previous request's data (an error of up
       to about 139 LSB).
     - serious
     - The gather is placed so that all three fetches are written to the
       slot before its first read (SRAM addresses in cycles 12 to 14, reads
       from cycle 17 in the current schedule). No read may overtake a fetch.
     - ``test=clamp_bottom``: clamp set, u and v in [63, 64) and [0, 1)
       with nonzero fraction, back to back behind requests whose slots hold
       other data. Passed.
   * - R2
     - A stream offering a request in every cycle is taken one cycle in
       three, and STALLS rose by two for every sample.
     - minor
     - STALLS counts only cycles in which a gather slot is due and the
       request is refused.
     - ``test=registers``: a full-rate stream reads STALLS = 0, and a stream
       behind a held ``res_ready`` reads the refused slots. Passed.
   * - L1
     - ``hresetn`` released and CTRL written in the next cycle. Behind a
       two-flop synchroniser the slave was still in reset, answered OKAY
       and dropped the write, so the enable stayed 0 and the address unit
       hung.
     - serious
     - ``hresetn`` is an ``hclk``-synchronous input, timed with the AHB
       budget, and is the synchronous reset of the ``hclk`` logic directly.
     - ``test=fabric_reset``: a write in the first cycle after the reset
       ends is read back. Passed.
   * - L2
     - ``rst_n`` alone at beat 300 of a tile, with the L1 not reset. The
       beat counter restarts at 0 while the L1 continues at beat 301, and
       every later tile is shifted with no error shown.
     - serious
     - The L1's fill sequencer must restart its tile on the main reset,
       because the fill port has no tile marker. STATUS shows the beat
       counter. *Resampler interface*, section Main reset, states the rule.
     - ``test=main_reset``: reset in mid-fill, the fill driver restarts its
       tile, and the samples after the reset are exact. Passed.
   * - L3
     - A write of CTRL followed by a read of CTRL in the next address phase.
       With ``hrdata`` registered at the end of the read's address phase,
       the write had not yet landed and the old value was returned.
     - serious
     - ``hrdata`` is driven through a read multiplexer from the registers,
       which the 1.25 ns AHB budget allows.
     - ``test=registers``: back-to-back write and read of CTRL. Passed.
   * - L4
     - A counter read whose snapshot is on its way back when ``rst_n``
       falls. A reset on the snapshot register could tear the value.
     - minor
     - The snapshot register has no reset. A read that overlaps the main
       reset returns the value copied before it or zero, and always
       completes.
     - ``test=main_reset``: main reset during a counter read. Passed.
   * - L5
     - ``rst_n`` falls while ``req_ready``, ``fill_ready`` and
       ``res_valid`` are high. They cleared only at a later edge, so a
       transfer was taken while the logic was being reset.
     - minor
     - The reset is synchronised in three stages. The handshake registers
       close one edge before the logic enters reset and reopen one edge
       after it leaves.
     - ``test=main_reset``: reset in mid-traffic, no transfer on any port
       from the reset to its release. Passed.
   * - B1
     - A hand-built trunk on M5 and M6 feeding about 60 inferred clock
       gates leaves the gated branches unbalanced, against 80 ps of skew
       and a 47 ps window for the port registers.
     - serious
     - The tree builder builds each tree from a root buffer at the corner,
       with clock wires estimated on M5 and BUFx12-class buffers. The SRAM
       clock pins join the register tree after it is built.
     - Clock tree run: insertion, skew and port register arrival from the
       clock script and from the timing check of ``signoff``. Run record
       *Clock tree and hold repair* (``LANES`` = 6, estimated parasitics):
       ``clk`` misses both limits with 478.6 ps of insertion and 100.3 ps of
       skew, and ``hclk`` meets them with 113.6 ps and 2.8 ps. With the
       clock gates split beside their registers and SLVT clock cells, the
       finished block of the clean-checkout run meets both, ``clk`` at
       311.1 ps and 71.1 ps and ``hclk`` at 92.2 ps and 3.2 ps, and the
       clocks check of ``signoff`` passed on it.
   * - B2
     - 8,309 um2 of cells and SRAM at 52% utilisation needs 15,979 um2 of
       core, and the 150 x 100 um core of the first plan reached 55%.
     - minor
     - The first estimate is a core of about 155 x 103 um, recomputed from
       the first synthesis.
     - Floorplan run: utilisation from the floorplan check. Run record
       *Placement at six lanes*: 51.5% at the floorplan and 52.6% placed,
       and the floorplan check passed.
   * - B3
     - Four SRAM pairs with 7 um channels and separate keep-outs are 105 to
       111 um long and do not fit the west two thirds of the core.
     - minor
     - 5 um channels and shared keep-outs give a row of about 97 um.
     - Floorplan run: macro placement, and channel congestion at global
       route. Run record *Placement at six lanes*: the macros and channels
       span x = 16.2 to 109.2 um. The first route run (commit 1a3b817)
       ended global route with no overflow and detailed route with no DRC
       marker.
   * - B4
     - The weight generator has five dependent multiplies. With two cycles
       each, wx arrives in cycle 18 and the latency at ``LANES`` = 6 is 33
       cycles.
     - minor
     - The weight generator starts from the phase bits of the request
       register in the cycle after the handshake. A multiply that does not
       fit one stage is split into carry-save and addition stages, which
       puts the horizontal weights at cycle 16 and the latency at ``LANES``
       = 6 at 31 cycles, one under the bound.
     - Run record *Weight generator pipeline at SS*: placed alone with ideal
       clocks, 0.0 ps worst slack after repair. ``bench_latency_cycles``
       from ``test=workload``, 31 cycles.
   * - S1
     - The nine bits of the fill beat counter in STATUS crossed through
       separate two-flop synchronisers. At the step from 255 to 256 every
       bit changes, so a read could return any value.
     - serious
     - STATUS is read through the same snapshot handshake as SAMPLES and
       STALLS. Only single-bit flags cross through two-flop synchronisers.
     - ``test=registers`` reads STATUS during a fill. A zero-delay
       simulation cannot show the fault, so the crossings check of
       ``signoff`` holds the structure by requiring the counter to cross as
       qualified data. The bench run passed. The crossings check of
       ``signoff`` passed on the placed database of the CI run (82
       crossings, the snapshot listed as qualified data) and on a clock
       tree database of the frozen RTL, with its SRAM clock buffers renamed
       as the finish stage now does, and on the finished block of the
       clean-checkout sign-off run at commit 34136e1.
   * - S2
     - Scan chains passing from ``clk`` flops to ``hclk`` flops had no
       lockup latch, so shift depended on the skew between the two trees
       outside the block.
     - serious
     - A ``DLLx1`` lockup latch, clocked by the launching domain, is placed
       at every chain crossing between the domains, in either direction.
     - Scan stitch report and the scan shift simulation through every
       chain. Run record *Placement at six lanes*: eight chains of 921 to
       922 flops with one lockup latch, and the floorplan check found every
       chain complete and balanced. The chains hold the ``hclk`` flops
       first, so the one crossing runs from ``hclk`` to ``clk`` and has its
       latch. The scan shift simulation (tests/scan) pushed a pattern
       through all eight chains of the placed and of the clock tree
       databases, and of the finished block of the clean-checkout sign-off
       run at commit 34136e1, and compared it at ``scan_out``, and failed in
       chain 3 alone when one scan input was moved. The chains are now
       ordered again on the clock tree, keeping the ``hclk`` flops first;
       run record *Scan chains ordered on the clock tree*: one lockup latch,
       and the shift simulation of the finished block passed in the clean
       run at commit 130ff13 and in the release run at commit 3618d5c.

Near f = 1 the tap at distance f - 1 reaches the same 0/0 point of sine
times reciprocal as the centre tap does near f = 0. This is not a fault of
the plan. The reference model fixes a small-argument rule for both taps, and
*Arithmetic* gives it.

Review of the LANES = 12 derivative
-----------------------------------

The derivative's section of the plan was reviewed against the requirements
and the whole plan. The schedule at one request every 3 cycles was worked
through (slot reuse, bank cycles, fill wait, result credits, weight
generator occupancy and latency) and holds. The findings were all minor,
and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - D1
     - The floorplan script rounds the core height to the nearest eight
       rows. At the plan's 189 x 126 um the height rounds down and the
       starting utilisation is 52.6%, not 52%.
     - minor
     - The outline is stated from the script's own result, with its
       utilisation, and the row rounding is chosen to land nearest 52%,
       within the floorplan check's tolerance of one point.
     - The floorplan script prints both roundings (52.63% down, 50.81% up)
       and takes the nearer (``CORE_HEIGHT_ROUNDING = utilisation``). The
       floorplan check on the derivative's placed database (``make ci``) and
       on its finished block (``make signoff LANES=12``) holds the
       utilisation to 52% within one point.
   * - D2
     - The plan's size and outline came from the trial synthesis before
       freeze. At ``LANES`` = 6 the frozen RTL came out 1,185 cells and
       303 um2 larger than its trial, so the outline would be too small.
     - minor
     - The frozen RTL is synthesised at ``LANES`` = 12 first, and the size
       and outline come from that run.
     - Run record *Synthesis of the derivative at LANES = 12*: 60,524 cells
       and 11,039.1 um2, 1,286 cells more than the trial, from which the
       floorplan script derived the outline.
   * - D3
     - Fixing the outline at the first full pass lets it be chosen after
       placement and routing are seen, while the requirements fix it at
       RTL freeze, and the RTL is already frozen.
     - minor
     - The outline is derived and stated before any placement, then fixed,
       and joins the derivative's limits as a die-area goal.
     - The plan's section *Derivative at LANES = 12* states die
       187.920 x 125.280 um (23,542.6 um2), committed in f560b9e before the
       first placement, and ``DIE_SIZE_UM`` in flow/config_lanes12.mk fixes
       it. The die-area goal joins the derivative's limits with its
       closure. The locked limits now hold it (``die_area_um2`` at most
       23,542.7 um2), and the sign-off runs of the derivative pass that
       goal with 23,542.6 um2.
   * - D4
     - With the same script on a taller die, the SRAM row and every pin move
       north (the fill pins by 6.48 um), so the release's pin positions do
       not hold.
     - minor
     - Pins keep their edges and order, and their positions come from the
       derivative's own abstract.
     - The floorplan check holds every pin's edge, layers and bit order on
       the derivative's placed and finished databases. ``make views
       LANES=12`` on the signed-off block wrote the derivative's abstract,
       models, netlists, SPEF, GDS and constraints, and scripts/check_views.py
       passed 105 of 105 items on them, pins held to the database
       (run record *Hand-off views*, section Derivative at LANES = 12). The
       integration notes give the pins by edge from that abstract (section
       Derivative at LANES = 12).
   * - D5
     - Figures in the derivative section were off (176.8 for 176.7 M
       samples a second, a doubled MAC array for one 74% larger, 90% for
       77% more register file and lane area, 61,000 for about 62,200
       placed cells, 100 mW for about 106 mW), and skew, with 8.3 ps left
       in the release, was not named as a risk.
     - minor
     - The figures are corrected, and skew is named among the first risks.
     - The derivative's clock report at the tree stage (run record
       *Placement and clock tree of the derivative*: 321.7 ps of insertion
       and 55.7 ps of skew) and on its finished block (flow/clock_report.tcl
       in ``make signoff LANES=12``).

Review of the identification register change
--------------------------------------------

The change's section of the plan was reviewed against the requirements, the whole plan, the AHB slave, the
testbench, the scan stitcher, the project's checks and the record of the delay cell routed on the routed block. Each
finding was checked against those files, and the plan's section was corrected. The proposal to leave the RTL and
testbench alone and apply the change as patches to copies was not taken, because the RTL and the interface describe
the block as shipped.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - E1
     - About 48 spare flops with tied clocks and no chain: the scan
       stitcher ends with "is on no chain" or "has no scan input", and the
       placement, floorplan and view checks count them as unscanned or
       unclocked, so neither base reaches routing.
     - serious
     - Spare flops carry the prefix ``spare_``. The stitcher, the placement
       check's listing of unclocked pins, the floorplan check and the
       views' scan report check exempt exactly that prefix and still fail
       on any other flop off a chain. The ID read adds no register.
     - ``make spare-checks`` (in ``make ci``, both configurations): each
       check passes on the placed base and fails on a copy with one
       ordinary flop taken off its chain, or for the placement check with
       one ordinary flop's clock tied.
   * - E2
     - The only procedure for routing on a routed block reroutes nets of
       new, moved or resized cells. A change that only moves connections
       would leave each used spare's old tie wire on its input and the new
       pins unwired.
     - serious
     - flow/eco_route.tcl also routes every net whose pins changed since
       the change began. flow/spare_map.py lists those nets, each used
       spare's former tie net among them, and flow/reconnect.tcl fails
       where its list and the nets found changed differ.
     - ``make spare-trial`` and ``make spare-trial-signoff``: four spare
       gates reconnected on each base, the wiring compared and ``signoff``
       routing, DRC, LVS and ``frozen`` run on the result.
   * - E3
     - A shallow clone has no history, so a base taken from it could not
       be rebuilt.
     - serious
     - The base version of each changed module is kept in rtl/base under
       the base's own design descriptions, and the stages up to finish
       build the base from them.
     - Fresh clones at the release: each rebuilt base's finished DEF
       equals its base run's.
   * - E4
     - A 30 um grid gives about 22 and 25 clusters outside the SRAM row,
       and 24 clusters of 11 cells are 0.5% of the release's cells, not 1%.
     - minor
     - Count and share are worked out from the grid and the cell list.
     - The plan's section *Identification register on spare cells*: 41
       and 49 clusters, 0.85% of the standard cells in both
       configurations, from the spare stage's report.
   * - E5
     - The change's cone is 20 to 50 gates, more than the clusters near
       the slave may hold.
     - minor
     - The cone is counted before the base is fixed, and the clusters
       within 20 um of the slave must hold twice it.
     - Trial synthesis of the slave and flow/spare_map.py on both placed
       bases (75 and 74 gates), and the spare stage's own check (175 and
       231 gates within 20 um, against 150).
   * - E6
     - Margins compared with the releases, while each base is a new
       placement and tree, and a regular grid would put clusters on the
       weight generator's worst path.
     - minor
     - The change is judged against its base's own figures, and clusters
       keep off the tiles of the weight generator's 50 worst setup paths.
     - The base runs' records against releases 1.0 and 1.1, and the
       change's worst-path record against its base.
