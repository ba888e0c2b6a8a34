.. =============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. =============================================================================

========================
Tobago-BPU Design Review
========================

1 Result
========

The plan was checked before design work by working concrete cases through it:
area and pin counts against the floorplan, budgets across the boundaries and
corners, the clock and reset plan, and the design's own hazards. Every fault below
was shown with its failing case and fixed in the plan, and the Tobago-BPU
specification states the fixed behaviour. R9 and R10 come from a second reading of
the fixed plan, and R11 from the sustained workload on the RTL. In the last column a bench run is named by its plusarg (for
example +test=loop) of the top-level testbench, a run record by its number in
the runs folder, and the project's own checks by their make targets.

The faults and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-request loop fixes the path history, so the same two banks serve a
       lookup in every cycle. They never get a free macro cycle for an RMW read or
       a drain, their credits reach zero and upd_ready stays low (0 updates per
       cycle against 0.75). A two-request loop shares a bank in about five cases of
       six.
     - high
     - Macros are scheduled one by one. A lookup served from the buffer leaves its
       macro free, an RMW read of the looked-up row shares the lookup's read, and
       a head that waits 32 cycles claims one cycle with req_ready low. Steering is
       kept, because rotating banks would split a hot block's entries.
     - +test=workload (one-request and two-request loop phases), +test=loop,
       +test=backpressure (a bank with a lookup in every cycle progresses only
       through claims), run 02
   * - R2
     - Checkpoints were taken per block, so 32 entries wrapped after 16 cycles,
       and a 256-bit buffer held too little behind the 192-bit history. An update
       40 cycles late repaired from a younger block's checkpoint unnoticed.
     - high
     - 64 checkpoints, one per request, with a sequence bit in the metadata, a
       384-bit history, the 64-request integration rule, and a stale checkpoint
       that clears the history and is counted.
     - +test=repair (repairs 63 requests back against the model, 66 and 90
       back cleared and counted)
   * - R3
     - The path history was checkpointed at P6, after four or five younger
       wrong-path requests, and requests in P1 to P6 appended 10 to 12 wrong-path
       bits after the repair.
     - medium
     - Path history checkpointed at P1. A repair accepted at edge U squashes every
       request accepted up to edge U+1, and the redirected request comes at U+2 or
       later.
     - +test=repair (mispredictions in mid-traffic, some back to back, and two
       repairs at consecutive edges, against the model)
   * - R4
     - The banks took the north and south edges except 20 um of spine. Over a bank
       the top has only vertical M7, so pins there cannot reach the spine, and 307
       north pins in 20 um need a 65 nm pitch, beside about 560 vertical nets at
       the die centre.
     - high
     - Spine widened to 30 um, every top pin within its span on M5 and M7, and a
       pin strip of at most 8 um as the fallback.
     - runs 04 and 06 (top placement and global route without overflow),
       check-floorplan-top (pin sides and layers)
   * - R5
     - The collar select was held by case analysis in both at-speed modes, so its
       switch (about 490 mux inputs per bank) at the start and end of BIST and of
       the sweep was never timed. A slow switch would corrupt the first March C-
       operation.
     - medium
     - The select is free in func and held only in bist.
     - run 08 (sign-off setup and hold in func and bist at both levels)
   * - R6
     - 3,100 um2 of cells in 78 by 135 um less the macros is 52%, not 56%, and the
       sign-off utilization, which counts macros, reads 73%, so the floorplan check
       failed by either reading.
     - low
     - Starting utilization defined over the core outside macros and halos, and
       the outline derived from it (about 75 by 135 um before halos).
     - run 05 (56.3% measured), check-floorplan-bank (starting utilization
       of the placed bank)
   * - R7
     - Banks registered the synchronized reset once more than the spine. After a
       one-cycle reset a bank returned a credit after the spine had reset its
       count, and the spine could send one command more than the queue holds.
     - low
     - Spine and banks take the reset from the same depth, and rst_n is low for
       at least two cycles.
     - +test=reset (two-cycle reset with claims and full queues, then
       updates to the same bank)
   * - R8
     - A lookup in the cycle after an RMW read of its row matched the buffer
       before the merged row arrived and read the old row from the SRAM, although
       reads were said to take the youngest copy.
     - low
     - The specification gives the window. A lookup sees the merged row from the
       second cycle after the RMW read, and the old row before that.
     - +test=visibility (two updates of one row 0 to 3 cycles apart while a
       loop reads it in every cycle), +test=tables (an allocation in an idle
       bank against the lookups of the next edges)
   * - R9
     - A tight one-request loop entered with about 24 updates for earlier rows
       outstanding. The loop's banks have no free cycle, each queued command waits
       32 cycles for a claim, the queues fill, upd_ready (which needs room in every
       bank) falls to about 0.13 updates per cycle, and req_ready drops at every
       claim.
     - high
     - Each macro keeps clean copies of the last two rows it read for lookups.
       The lookups of a one-request or two-request loop hit them, which leaves
       the macro free for RMW reads and drains. Claims remain the bound. A single
       clean row was not enough: the workload's two-request loop alternates two
       rows in a shared bank, and one claim held it at 1.999 predictions per
       cycle.
     - +test=loop (one-request loop entered with 24 updates outstanding),
       +test=workload (loop phases), run 02
   * - R10
     - BIST started with commands queued or in flight. If the banks drop them and
       the spine keeps its counts, credits are lost and upd_ready stays low. If
       the spine reloads and the banks also return credits, a queue overflows.
     - high
     - Banks drop queued and arriving commands without credits, and the spine
       ignores credits during BIST and reloads every count when it ends.
     - +test=config (BIST start with commands queued, then updates to every
       bank), +test=bist (BIST start in mid-traffic)
   * - R11
     - A short change in a loop's predictions moves through the folded history,
       and the lookups of a long-history table cycle through up to eight rows.
       Two clean rows in recency order miss every one, the macro serves a lookup
       in every cycle, and a queue head that needs another row of it claims. One
       claim held the workload at 1.999 predictions per cycle.
     - high
     - Once the queue head has waited 8 cycles, a lookup that misses a macro
       that the head needs replaces the older clean row and leaves it older, so
       the newer row is held and hits once a period. The eighth miss of a wait
       still becomes newer. Claims remain the bound at a loop's start, while a
       long history fills.
     - +test=visibility (held-row rounds of eight and three rows on every
       macro of bank 1, and rounds that switch to new rows during the wait or as
       the head arrives on every macro of every bank), +test=workload, run 16

2 Items Found Sound
===================

The metadata (96 bits) and update packet (160 bits) field sums, the six-cycle
stage count, the steering of the pair to different banks and of each update to its
bank, the macro area (4,565 um2 per bank), a column of three macros (126 um)
within the bank height, the 8 um channel, the single-cycle read (about 620 ps of
about 1,100 ps available), the port budgets, March C- in 2,560 cycles, chains of
at most 180 flops, the 2% and 1% IR-drop split and the cell estimates were
recomputed and found sound.

3 The 1 GHz Grade
=================

The grade's plan (architecture plan, section 12) and its limits were checked
once before the grade was built, and its closure plan (run record 30) was
read once more by a reviewer who had no part in it, hunting faults against
the budgets and at mode changes. G1 to G8 come from the first reading and G9
to G16 from the second. The grade's specification is section 14 of the
Tobago-BPU specification.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At placement the clock is ideal, so rst_n read about +383 ps there and
       failed once the tree was built. OCV on the uncommon tree and hold at FF
       are hidden the same way.
     - high
     - Each step is judged at placement with the tree's expected insertion and
       OCV stood in (make report-path-classes-placed) and confirmed after the
       tree with propagated clocks.
     - run records 30 and 31 (step 1's stand-in read rst_n at -49.7 ps, the
       routed top -46.3 ps)
   * - G2
     - rst_n starts at about -38 ps and is input delay plus the spine's
       insertion, so SLVT, sizing and RTL changes cannot close it.
     - medium
     - Clock trees of SLVT buffers at both levels, since the spine is balanced
       against the banks' internal latency.
     - run record 30 (start -32.3 ps), run record 31 (+100.3 ps), the
       tobago_bpu_1ghz sign-off slack
   * - G3
     - The bank's port budgets are not in the limits, so a grade bank SDC with
       850 MHz budgets would pass.
     - medium
     - The grade's bank SDC derives them from the period (550 and 600 ps), and
       flat timing holds every boundary path.
     - the sdc and slack checks of tobago_bank_1ghz, make check-flat-timing on
       the grade in func, bist and shift at SS and FF
   * - G4
     - Both grades' banks share a module name, outline and pins, so the
       grade's top could take the 850 MHz bank's views and run.
     - medium
     - The grade's bank is built in build/1ghz/out, and the grade's top names
       that bank's views and the tobago_bank_1ghz run's report.
     - the levels check of tobago_bpu_1ghz, the grade's MANIFEST checksums
   * - G5
     - Mapping against 1,000 ps can take the bank past 58% starting
       utilization on the fixed outline.
     - medium
     - Synthesis keeps release 1.5's area, and speed is gained after the start.
     - make check-floorplan-bank on the grade (57.82%), run record 31
   * - G6
     - The bank's worst path is the P3 match (row_q to held_word), which also
       drives every macro's pins, so early macro clocks take time from it.
     - high
     - The macros stay on the register tree, never clocked early; useful skew
       is held back.
     - run record 30 (bank rows), run record 31 (P3 match +56.2 ps), the
       tobago_bank_1ghz sign-off slack
   * - G7
     - SLVT counted at detailed placement (15.25% in release 1.5's bank) fails
       the floorplan check above 25% before the final netlist does.
     - medium
     - Timing-driven placement and the repair of detailed placement take no
       SLVT cell in the grade (2.4% there), and the final netlists are counted
       by an own check.
     - make check-floorplan-bank in CI (ci-grade-bank) and make signoff, make
       check-slvt
   * - G8
     - Each port group loses a different share of the 176 ps (80, 88, 97 and
       106 ps).
     - low
     - One row per port group in the measured start.
     - run record 30 (port rows), run record 31
   * - G9
     - The floorplan check read 57.82% on the grade's bank, 11 um2 under its
       limit, so a grade patch that adds a stage register fails it, and the
       planned fallback of a write-back depth of 8 would take the start to
       under 50%, outside the limit on the fixed outline.
     - medium
     - Depth 8 is dropped as a fallback on this outline; a grade patch states
       its area against the headroom, and the check's own figure is recorded.
     - make check-floorplan-bank on the grade, run records 30 and 31 (no RTL
       patch was needed)
   * - G10
     - Only the floorplan check counted SLVT, at detailed placement, where the
       grade then barred SLVT; a final netlist over 25% would have passed.
     - medium
     - make check-slvt counts each level's final netlist against 25% and runs
       in make signoff on both grades.
     - make check-slvt (bank 11.2%, spine 1.8%), own-fault-slvt-over
   * - G11
     - rst_n's bound counts the reference register's insertion at launch and
       ignores it at capture, so its slack follows the tree's insertion and not
       the reset wire.
     - medium
     - The bound is kept as in release 1.5, which is the stricter form, and
       section 14.2 states that the reset input's slack depends on the
       spine's insertion.
     - the rst_n rows of make report-path-classes, the tobago_bpu_1ghz
       sign-off slack
   * - G12
     - CI ran only the lock and design checks of the grade, and no early check
       of the grade's top, so a grade RTL patch or a wrong top SDC could land
       unchecked.
     - medium
     - CI adds the bench of the grade once it has an RTL patch, and the grade
       top's early check on its synthesized netlist.
     - ci-function-grade, ci-grade-bank
   * - G13
     - The start claimed hold at release 1.5's +15.7 ps and left shift out,
       while the new trees and repairs change both.
     - low
     - The claim is dropped; the class report times shift at SS and FF, and
       each step is judged against its own hold figures.
     - run record 31 (worst hold +14.6 ps in the bank, shift included),
       make check-flat-timing
   * - G14
     - Steps were judged at placement in func alone, with release 1.5's tree
       as the stand-in, though bist binds the bank and the grade's tree is
       shorter.
     - low
     - The placed report times func and bist, each in its own session, with
       stand-ins from the grade's clock figures.
     - make report-path-classes-placed, run record 31
   * - G15
     - The start read the 46 ps between launch and capture on the SRAM pins as
       macros clocked early; without derates they are not early, and the loss
       is OCV on the tree.
     - low
     - Record 30 corrected; the SLVT tree shortens the uncommon tree.
     - run record 30, make report-clocks on the grade
   * - G16
     - The grade's records and documents disagreed: no review rows, a
       contradicting line on flat hold, and the top's detailed placement
       comment giving the bank's figures.
     - low
     - Rows added here, record 30 and the comment corrected.
     - this section, run record 30
