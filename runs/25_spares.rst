.. =============================================================================
.. 25_spares.rst
.. Release 1.4: spare cells and the metal-only ECO stage
.. =============================================================================

======================================================
Run 25: Spare cells and a metal-only ECO, rehearsed
======================================================

Release 1.3 held no spare cell at either level, so any change of function
after the base layers would have needed new base layers in each of the chip's
64 copies. Release 1.4 places spare clusters at the floorplan of both levels
and adds a metal-only ECO stage. The function, the testbench's checks and the
outlines do not change, and the specification's limits are those of release
1.3 (the locked files were copied again and were identical).

The spares are sized by the change that the next release is to make, status
page 2 in the spine, which was written on a branch that does not land,
synthesized and counted before the population was chosen.

The change that sizes the spares
================================

Status page 2 holds two saturating 8-bit counts in bits 15:0, cleared at
reset: the branch updates with misprediction (type 1) accepted since reset,
and those among them that allocated nothing because the allocation candidate
was 0 or its table was disabled in cycle U. Both events come from the update
register in cycle U, as the allocation itself does: a type 1 update, and the
same with the allocation enable of the update policy low (candidate 0, 7 or a
disabled table). The counts step at edge U+1. The status case gives
{16'd0, no_alloc_count, mispredict_count} for page 2, which reads 0 today.

The change adds a module of 66 lines under u_config, one input of
tobago_config (the candidate, update_data[118:116]) and the case of page 2.
The project's testbench passed all twelve runs on seeds 1 and 2 with its
model taught page 2, and a directed testbench of the branch (counts, the
enable boundary at C+1 and C+2, candidate 7, saturation, reset in traffic)
passed on the branch's RTL and its synthesized netlist, and failed on the
release RTL and on three planted faults.

Synthesis of the whole spine moves cells everywhere (15,184 to 15,504 cells,
most of it a different draw of the same logic), so the count is taken from the
patch alone: the new registers and the gates between them, the tapped nets and
the status registers' D pins, synthesized by themselves onto the spare kinds
only, with no clock gate. A comparison of 40,000 random cycles against the RTL
found no difference.

===============================  ======  =========================================
Item                             Count   Kinds
===============================  ======  =========================================
registers (SDFHx1 after swap)    16      mispredict_count[7:0], no_alloc_count[7:0]
gates                            108     OR2 29, INV 21, OAI21 20, AOI21 17, AND2 14,
                                         OAI22 3, NOR2 2, NAND2 1, XOR2 1
tapped nets                      32      update_valid, update_data[1:0],
                                         update_data[118:116], table_enable[5:0],
                                         status_pending, status_page[1:0],
                                         reset, status_data[15:0] D
===============================  ======  =========================================

The status registers' D pins cost 35 of the gates, an OAI21 and an inverter a
bit and the page select, because the spares hold no AO21. In release 1.3's
placement (run 24's build, rebuilt) most of the tapped logic lies in one
patch of the spine's west half near its south end, x 88.1 to 102.1 um and y
25.7 to 37.3 um (13.9 x 11.6 um, centre 92.0, 30.4). The candidate registers
lie 28 um further south (y 2.6 to 3.1 um), status_data[1] at y 8.0 um and the
reset register at y 58.5 um, so the logic spreads over the south 60 um of the
spine.

Population
==========

The population below was chosen before the first layout, from the count
above and from the registers' places in release 1.3, and written into the
specification (section 12.4).

* Kinds. A basic cluster holds two INVx1, an INVx2, three BUFx2, a BUFx4, two
  NAND2x1 and two NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1,
  AOI22x1, OAI22x1, XOR2x1 and XNOR2x1, two SDFHx1, a TIELO and a TIEHI
  (23 cells, 2.68 um2). BUFx2 is also the hold cell, because the flow bars
  ASAP7's HB cells (all xp67). The status clusters hold 44 cells, with the
  kinds that page 2 needs at twice its count over eight clusters: 4 flops,
  8 OR2, 6 INVx1, 5 OAI21, 5 AOI21 and 4 AND2 each, and one or two of the
  rest.
* Grid. Bank: six bands of 21.69 um with a cluster in the west channel, one
  in the channel beside T0 or, north and south of T0, in the wider space
  there, and two in the logic strip, 24 clusters (552 cells, 1.9% of the
  bank's cells). Top: two columns at a quarter of the rows' width from each
  edge, four bands of 13 um of status clusters at the south end and nine
  bands of basic ones, 26 clusters (766 cells, 3.3% of the spine's). The
  spine's share is above 3% because the count asks for 16 flops and 108
  gates within reach of one patch of logic. On release 1.3's placement the
  farthest register was 17.9 um from a cluster's centre in the bank and
  16.8 um in the spine; the limit is 20 um to the cluster's box.
* Ties. Every input is on the cluster's TIELO net and the TIEHI is free, so an
  ECO cuts a tie and connects in metal alone, and has a constant of each
  value at hand. Outputs are open.
* Clock. A spare flop on the tree costs its clock pin (0.48 fF) and its
  internal clock power, and the tree balances it. With its clock tied off it
  costs nothing, but an ECO then loads a leaf in metal and that leaf's skew
  moves. The spare flops are clocked by the main clock ahead of every clock
  gate, so an ECO needs no clock change; the cost measured below decided how
  they join the tree.
* Scan. A spare flop could join a chain in metal only by cutting a link of a
  stitched chain, which changes the chain's length and the inversions that the
  scan test counts on. The spare flops therefore stay off the chains, with SI
  and SE tied low, and an ECO's flops are not scanned and are listed.
* Kept. Spares are placed FIXED by the floorplan, and gates, ties and tie nets
  are don't-touch, so no repair, resize, clone or removal can reach them. The
  flow and the checks find them by their names (spare_cNN_KIND_I). They are
  layout cells, not RTL, so the sign-off's structure, equiv and rtl checks
  see cells with open outputs and a constant input, which none of them
  counts as a fault (run below).
* Utilization. The bank's starting utilization rises by the spares' 64.4 um2,
  from 56.2% to 57.3%, inside 56% plus or minus 2 points.

Trials
======

Every trial built both levels from the floorplan with the layout at 4 threads.
The figures are the flow's own timing after routing unless sign-off is named.

=====  ==================================================  ============  ============  =========
Trial  Change                                              bank setup    top setup     top cells
=====  ==================================================  ============  ============  =========
1.3    release 1.3, rebuilt (run 24's build)               +48.3 ps      +71.8 ps      21,794
1      basic clusters at both levels, flops on the tree    +76.3 ps      +38.8 ps      22,617
2      status clusters; flops off the tree, then leaves    +54.1 ps      +43.3 ps      22,967
3      trial 2 with no tree buffer weaker than BUFx4       +54.1 ps      +56.3 ps      22,703
4      trial 5 with the bank's clusters moved to room      +41.6 ps      +30.4 ps      24,212
5      trial 3 with the top's setup repaired to 70 ps      +54.1 ps      +64.7 ps      22,931
=====  ==================================================  ============  ============  =========

Trial 1 put the spare flops on the clock net for the tree builder. The
spine's tree came out 33 ps deeper than release 1.3's (537 against 504 ps),
and the reset input, whose maximum delay counts from the port registers'
clock, lost that much. On the same placement with the spare flops' clocks
tied off the tree was 514 ps, so a tree balanced to them cost 22 ps. From
trial 2 on they leave the clock net while the tree is built and then join
the leaf of their nearest ungated register (10.6 um away at most).

The tree of trial 2 was still 535 ps deep with the same 4,152 sinks, and it was
as deep with every spare removed from the placement, so the spares' places
were not the cause. A BUFx2 on the tree's second level drove 40 um of wire to
a BUFx12 and every leaf below it was late. With no tree buffer weaker than
BUFx4 the tree was 504 ps deep, as in release 1.3, and release 1.3's own
placement gave 509 ps with that list, so the list costs nothing there
(trial 3).

Trial 3 left the update inputs at +56.3 ps: three hold buffers on upd_valid,
which the port register update_valid needed, lay ahead of the fork to
upd_ready. The top's setup repair after the tree aimed at 15 ps. Aimed at
70 ps, the margin that release 1.3 kept, it brought that path to +67.4 ps
with 228 more cells than trial 3 (trial 5).

Trial 4 moved each bank cluster by up to 6 um to where global route left the
most room on trial 3 (the fullest layer over a cluster fell from 97.5% to
94.6%, reach 17.7 um). The bank lost 12.5 ps of setup and the top, built on
that bank, 34 ps, with a tree 37 ps deeper and 1,281 more cells, over the
limit of 24,000. Both moved with the placement, not with any cluster, but
the trial gave no gain to set against them, so the bank's clusters stay on
the grid. Over them global route uses up to 97.5% of the capacity that the
router's adjustment leaves (M3 and M5 at 89% and 91% over the median
cluster), so at least a quarter of the tracks stays free, and the report's
limit is 100% of that capacity.

Trial 5 is the build of run 26 and run 27 (the same checksums).

The table gives the global-route use over each of the bank's clusters on that
build (make report-spares, section 6: the database after repair at global
route routed globally again, use over the capacity that the 25% adjustment
leaves, over each cluster's box grown by 2 um). Bands run from south (c00 to
c03) to north (c20 to c23).

=======  =====================  =====  =====  =====  =====  =====
Cluster  Place                  M2     M3     M4     M5     M6
=======  =====================  =====  =====  =====  =====  =====
c00      west channel           63.6%  82.4%  61.0%  83.8%  69.1%
c01      south of T0            75.1%  63.2%  80.9%  67.1%  88.2%
c02      logic, west            65.2%  78.6%  77.2%  81.5%  85.9%
c03      logic, east            70.1%  68.3%  64.9%  71.8%  62.7%
c04      west channel           62.8%  96.7%  57.2%  95.9%  65.7%
c05      south of T0            67.3%  92.1%  74.0%  92.2%  81.2%
c06      logic, west            68.7%  92.2%  73.7%  94.2%  82.4%
c07      logic, east            66.4%  93.3%  59.8%  94.7%  59.6%
c08      west channel           63.5%  92.9%  54.7%  91.3%  69.1%
c09      channel beside T0      64.1%  95.2%  61.7%  93.2%  75.8%
c10      logic, west            59.1%  96.1%  58.6%  96.6%  64.0%
c11      logic, east            69.2%  88.2%  57.3%  90.5%  59.4%
c12      west channel           66.3%  92.6%  55.3%  91.9%  66.6%
c13      channel beside T0      71.2%  97.0%  61.2%  97.5%  72.7%
c14      logic, west            63.3%  96.0%  54.8%  97.4%  63.9%
c15      logic, east            79.1%  90.0%  65.0%  92.7%  60.3%
c16      west channel           63.7%  91.4%  59.4%  91.7%  65.3%
c17      north of T0            74.7%  75.3%  84.2%  80.4%  86.7%
c18      logic, west            78.3%  83.8%  82.0%  84.4%  87.0%
c19      logic, east            70.4%  54.5%  54.9%  59.7%  54.7%
c20      west channel           62.7%  56.7%  53.7%  57.7%  58.1%
c21      north of T0            64.7%  68.8%  66.5%  69.7%  76.5%
c22      logic, west            74.4%  78.3%  88.9%  81.6%  93.5%
c23      logic, east            66.4%  56.7%  65.4%  62.1%  70.1%
=======  =====================  =====  =====  =====  =====  =====

In the spine no layer over a cluster is above 80.7%. The picture
runs/25_spine_south.png shows the spine's south end on that build with the
status clusters c00 to c07 marked, and runs/bank.png and runs/top.png show
every cluster of each level.

Sign-off checks on the spares
=============================

On the build of trial 3 the sign-off's structure, equiv, placement, slack and
electrical checks passed at both levels with the spares in place and no
setting for them (structure 6 of 6 and 7 of 7, equiv 6 of 6 at each level),
and eqcheck proved the bank's placed netlist, spares included, equal to the
RTL (make ci-flow). On trial 5 the top's sign-off gave +59.2 ps of setup and
+16.7 ps of hold, against +66.3 and +17.5 ps in release 1.3. The worst path
is the reset input's maximum delay, which counts from the clock of the
register that the sign-off takes as the port delays' reference (526 ps here,
with the synchronizer's setup time of 30 ps), so it moves with that register
and not with the logic.

Rehearsal of the ECO stage
==========================

The stage (flow/eco/eco.mk, flow/eco/eco.tcl, scripts/eco_patch.py and the
mapping script in tools/) ran on trial 5's build, which is the build of runs
26 and 27, with the branch's RTL and testbench patches:

    make eco ECO_BASE=BASE ECO_PATCH="status_page_2.patch status_page_2_test.patch"

The comparison of the ECO netlist with the base found 16 new registers and 16
changed next states (status_data[15:0]) and nothing else. Every status bit
keeps its old D net and takes the page-2 term through an OR, since the old
mux gives 0 for page 2. The patch taps 29 nets of the base: status_page,
three table enables, the candidate bits, the reset, four nets of the base that
already compute parts of the allocation check and the page select, and the
old D nets, behind the hold buffers that stand before six of the D pins. Of
five mappings onto the spare kinds, each with other kinds barred, the one
with none barred fits the fewest clusters (four). The miter of the base
netlist with the patch against the ECO netlist proved 5,970 points equal.

The table gives the spares used against the spares of the eight clusters
within 20 um of the registers that the change touches (c00 to c07 in this
build; those registers lie at x 88.1 to 107.5 um and y 0.3 to 34.3 um).

=======  ====  =========  =====
Kind     Used  In reach   Share
=======  ====  =========  =====
flop     16    32         50%
or2      28    64         44%
inv1     21    48         44%
inv2     2     8          25%
oai21    20    40         50%
aoi21    16    40         40%
and2     10    32         31%
nand2    4     8          50%
nor2     3     8          38%
oai22    2     8          25%
xnor2    1     8          13%
=======  ====  =========  =====

The change uses at most half of each kind within reach. It took clusters
c00 and c02 to c07; no hold buffer was needed, since the estimated hold at
the patch's ends was 36.7 ps at least. The router rerouted 159 nets (123 of
them new), from pin access on M1 up to M7, with 7 nets reaching M7.

================  =======  ======  ===============================================
Check             Verdict  Time    Figures
================  =======  ======  ===============================================
frozen            PASS     38 s    cells_added 0, cells_removed 0, cells_resized 0,
                                   cells_moved 0, nets_rerouted 159
design            PASS     18 s    14 of 14
routing           PASS     65 s    no violation, no open, no short
equiv             PASS     19 s    4,163 registers' next states
rtl               PASS     29 s    4,163 registers' next states
slack             PASS     165 s   setup +55.8 ps, hold +16.7 ps
drc               PASS     955 s   108 of 540 windows, no judged marker
================  =======  ======  ===============================================

equiv and rtl matched the spare flops to the new registers by function with
no setting. The ECO's worst setup and hold paths are those of the base
(+59.2 and +16.7 ps): the router moved a few neighbours of the touched nets,
and the reset input lost 3.4 ps. At the patch's own 32 ends the worst setup
slack is 145.0 ps and the worst hold slack 36.5 ps. Excerpts of the logs are
in runs/signoff/eco_rehearsal_run25.txt.

The frozen configuration keeps base_layers, pins, outline, ports and
clock_tree, and the layers V7, M8, V8 and M9, above the top signal layer. The
sign-off fails any listed layer that changed, and the ECO changes M1 to M7
and V1 to V6: a global route held to M5 still left nets on M7, and a detailed
route with M5 on top stopped at the top's ports above M5 (DRT-0073). Keeping
the upper masks would need the held nets to be made special in a session of
their own, which was not tried.

On the first spare build (basic clusters only) no mapping fit the spares, the
patch spread over seven bands, and its timing missed by 707 ps; better
choices of spares brought that to -124.5 ps. The eight status clusters made
both fit. An early form of the OR passed 8,192 random vectors and failed the
miter, so every form is now proved before use. The first rehearsal on the
release build tapped six status D nets ahead of their hold buffers, which
were left driving nothing; the stage now taps behind them, and the figures
above are those of the second run. Every own check of the stage failed once
on a planted fault: a moved and a resized cell, a patch cell swapped for
another kind, a cell of no spare kind, and a hold margin of 75 ps, for which
the stage wired in 26 spare BUFx2 and routed clean.

The bank level ran the stage once on a planted one-line change (one NOR2
spare). No sign-off configuration of a bank ECO exists.

What was not run
================

The ECO's bench, gatesim, coverage, mutants, structure, crossings,
electrical, clocks and the other layout checks were not run, and DRC covered
the sign-off's 108 windows, 17 of them over the patch. The branch's RTL and
testbench patches do not land, so the repository cannot rebuild the
rehearsal; the next release will carry the change as its own patch. The 16
new registers are not scanned.
