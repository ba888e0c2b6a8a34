.. =============================================================================
.. 20_outline.rst
.. Release 1.2 outline: measurement of release 1.1, choice and trials
.. =============================================================================

==================================================
Run 20: The top's outline for release 1.2
==================================================

The specification's limit on the top's die area went from 56,960 um2 (the
outline of RTL freeze, 208.872 x 272.700 um) to 54,400 um2. The bank, its
outline, its GDS and its sign-off stay as released, and the RTL and the
testbench do not change. This record gives the measurement of release 1.1, the
choice of the new outline with its reasons, and the trials at global route and
after routing. The release run of the chosen outline is run 21.

Measurement of release 1.1
==========================

A clean build of 7130229 (both levels to GDS) was measured with
``make report-outline`` (scripts/outline_dump.tcl and scripts/outline_usage.py).
It routes the top's database after its repair at global route again with the
flow's layers, and counts the wires that cross each gcell edge (0.57 um gcells)
against the tracks that cross it and are free of supply wires and of the banks'
blockages. Track blocking is approximate (a track counts as blocked where a
supply wire or blockage comes within the layer's spacing plus half its width).
The router's own summary of the same route is given beside it.

Global-route use per layer, in the spine (89.424 to 119.448 um) and over the
banks:

=====  ==========  ===============  ==========
Layer  Spine use   Fullest edge     Over banks
=====  ==========  ===============  ==========
M2     9.9%        67%              0.0%
M3     39.3%       92%              0.3%
M4     19.0%       83%              0.8%
M5     39.1%       92%              0.3%
M6     13.5%       88%              0.8%
M7     39.4%       89%              0.0%
=====  ==========  ===============  ==========

No gcell edge was over its free tracks. The router's summary gave its tightest
spot at (112.9, 184.7) to (115.1, 187.0) um at 115% of what detailed routing
fills with ease, with 1.4% of the die above 100%. Over the whole die the router
counts 34.5% of M3, 34.1% of M5 and 5.9% of M7; the M7 figure is low because
M7 over the banks is free and unused. A wire can reach M7 over a bank only from
M6 or M8, and a bank blocks M6 while M8 carries the power mesh, so the top cannot
use that room.

Along the spine's height the use follows the banks' port clusters. A bank's
402 signal pins stand in three groups along its east edge: 60 at 0 to 10 um
from its south edge, 240 at 60 to 80 um and 38 at 120 to 130 um. The vertical
layers carry the traffic between the north and the south banks and the two
edges: 28 to 45% of the free tracks of M3, M5 and M7 in most 10 um bands, and
60 to 72% from 150 to 200 um, between the north banks' southern port group
(140 to 150 um) and their main group (200 to 220 um). The horizontal layers
stay under 26% outside the port groups.

Pins at the edges (307 north, 400 south, of which 200 were scan_in and
scan_out), against the tracks of the spine at each edge that supply wires leave
free (the M7 straps stop 0.75 um short of the edges, some M5 straps reach
them):

=====  =====  ====  ======  ====  =========
Edge   Layer  Pins  Tracks  Free  Pins/free
=====  =====  ====  ======  ====  =========
north  M5     175   626     608   29%
north  M7     132   470     470   28%
south  M5     223   626     606   37%
south  M7     177   470     470   38%
=====  =====  ====  ======  ====  =========

The pin placer takes every second track by default, so the south edge used
about three quarters of its places. 76 of the 200 test ports served the chains
of the two north banks, and the twelve northern spine chains had both ends at
the south edge too: 100 long nets ran up the spine to the north half.

Rows: 3,176.4 um2 of cells after placement over the rows' 7,598.5 um2 (41.8%,
floorplan check), 3,676.2 um2 (52.0% of the rows' own area) after routing.

The 8.052 um channel between the banks of each column held no cell and no row.
It held a pair of the top's M6 straps, 17 M7 straps, M8 and M9 mesh, and a few
global routes (14 on M2, 12 on M3, 16 on M4, 9 on M5, 14 on M6, 6 on M7 in the
west channel, fewer in the east), all of them turning at the spine's edge and
none going to a bank, whose ports all face the spine. In the GDS the channel
held 51.6 um2 of M6, 39.7 um2 of M7 and small pieces of M2 to M5; the banks'
own shapes reach 0.023 um past their outlines into it.

Choice
======

Bank gap. The banks' outermost shapes reach 0.023 um past their north and
south edges (rails, implants and M5 strap ends, bank GDS), and its n-wells
stop 0.135 um inside them. The channel needs no wire. A bank's
y position stays on the 0.192 um grid that keeps its M4 and M6 pins on the top's
tracks, and the die height stays a whole number of rows. The gap is 0.756 um
(north banks at y = 133.056 um): a gap of 0.564 um gives the same 983 rows, so
0.756 costs no area and leaves 0.71 um between the banks' shapes; 0.372 or
0.18 um would save one or two rows (0.27 um each).

Spine width. With 983 rows (265.41 um) the die may be 204.966 um wide, which
leaves a spine of 26.118 um; in whole sites that is 483 (26.082 um), and the die
is 204.930 x 265.410 um, 54,390 um2. The spine keeps 87% of release 1.1's
tracks. At release 1.1's demand the busiest band would reach about 81% on the
vertical layers, which the router can spread, and the rows would start near 54%.

Test ports. The specification fixes only the request and prediction pins (north)
and the update, configuration and status pins (south). The test ports now go to
the half where their chain lies: scan_in and scan_out 0 to 18 (u_bank_0), 38 to
56 (u_bank_2) and 88 to 99 (the twelve spine chains that the stitch gives the
northern bands) on the north edge, the rest with scan_en, scan_clk and
test_mode on the south edge. That removes the 100 long scan nets from the
spine's middle, and leaves 407 pins north and 300 south.

Crossbar and return registers. The north banks move down 7.3 um, and their port
groups with them; the placer's port regions keep the request and prediction
registers at the north end and the update registers at the south end, and the
crossbar and return registers are left to timing-driven placement as before.

Fallback, kept for a failed candidate: a 0.18 um gap (north banks at
132.480 um, 981 rows, 264.870 um) and a 491-site spine (26.514 um), 205.362 x
264.870 um, 54,394 um2: 1.7% more spine tracks for a gap with 0.134 um between
the banks' shapes. It was not run, because the candidate met every figure.

Trials
======

Each trial ran the top from its floorplan on the release's bank views, with 8
threads. Figures are from the flow's own timing unless marked sign-off.

Trial A, 6473282 with the hold margin of release 1.1 (30 ps). The pin placer
first stopped (PPL-0111): the rows' span, 1.08 um in from each bank, gave the
north edge 384 places for 407 pins. The pins were allowed the spine between
the banks less 0.5 um (25.08 um), which gave 884 places for 707 pins: 232 on M5
and 175 on M7 north (44% and 43% of the free tracks), 169 and 131 south.

- Global route: no overflow; the router's tightest spot 119% at (95.8, 144.8)
  um, 1.7% of the die above 100%. Spine use 42.8% (M3), 42.3% (M5) and 43.1%
  (M7); the busiest band moved to 130 to 160 um, where the north banks' southern
  port group and the south banks' northern one meet (71 to 80%). Fullest edge
  92%, none over.
- Rows 63.1% after the repairs at global route (release 1.1: 52.0%).
- Timing at global route: setup +0.7 ps on rst_n, whose path counts from the
  mean clock arrival, which the denser tree put 18 ps later (506.7 against
  488.4 ps); the worst register path +17.8 ps (u_history, 99 ps of skew against
  it); hold +29.4 ps.
- Routed: no routing violation; setup +50.1 ps (release 1.1: +30.6 ps), hold
  +18.0 ps at FF in shift (release 1.1: +24.0 ps), IR 1.16% by the flow's own
  analysis.
- Sign-off, timing and layout groups alone (--only): setup +38.9 ps, hold
  +20.0 ps, both on the update inputs' paths into their port registers
  (upd_data[9] to update_data[9]: the register's clock arrives 30 ps after the
  mean that the port delays count from).

Trial A2, a tree with at most 15 sinks a cluster (release 1.1's leaves had 15,
trial A's 18.5): 469 tree cells against 251, latency 544 ps against 527, setup
-13.3 ps at global route. Rejected; the tree setting was not kept.

Trial A3, hold repaired to 36 ps at global route: 34.4 ps at global route,
+21.8 ps routed. Detailed routing took 12.6 ps.

Trial A4, hold repaired to 40 ps (commit 6473282): +39.7 ps at global route,
routed setup +47.5 ps and hold +25.0 ps (shift, FF) and +26.1 ps (func, FF),
no routing violation. 15,029 buffers and inverters (1,122 um2) against 13,379
(1,033 um2) in release 1.1; rows 64.5%. This outline went to the release run.

Spine use of trial A4 at global route: M2 11.0%, M3 43.2%, M4 21.6%, M5 42.7%,
M6 14.7%, M7 43.3%, fullest edge 92%, none over. The channels now hold 17 M7
straps, one M8 strap (67.6 um2 of M8, the channel's full area) and M9 mesh,
no global route, no cell; in the GDS the banks' edge shapes, 3.7 um2 of M7 and
the mesh. The maps of release 1.1 and of the release run are
20_usage_1_1.png and 21_usage.png (one panel a layer, M2 to M7 from the left,
the spine with eight gcells of the banks on each side; white is unused, green
to yellow to red is the use of the fuller edge of a gcell up to 100%, magenta
over it, grey is no free track).

What was not run: the fallback outline; a sweep of the hold margin (36 and 40 ps
only, each from the loss that the routed trial before it measured).
