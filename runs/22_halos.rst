.. =============================================================================
.. 22_halos.rst
.. Release 1.3: bank halos, spine hold repair and trials
.. =============================================================================

==================================================
Run 22: Bank halos and the spine's hold repair
==================================================

The specification's limits on die area went from 11,831 to 11,250 um2 for the
bank and from 54,400 to 51,800 um2 for the top. The RTL and the testbench do
not change. This record gives the measurement of release 1.2, the choice of
the bank's halos side by side and of the top's outline, the cause and repair
of the spine's hold buffers, and the trials at global route and after routing.
The record and release runs of the chosen layout are runs 23 and 24.

Measurement of release 1.2
==========================

The build of run 21 (commit 6473282) was measured with ``make report-halo``
(scripts/halo_dump.tcl and scripts/halo_usage.py) and ``make report-hold``
(scripts/hold_classes.tcl, scripts/hold_slack.tcl and scripts/hold_report.py),
both added in b78cc56. The first reads the bank's routed database and routes
its database after the repair at global route again; the second counts each
level's hold buffers by the class of their chain and times every endpoint
under 120 ps of hold slack at the fast corner, at global route and routed.

Macro sides
-----------

Both macro kinds carry their signal pins on M4 at one edge (east after MY),
0.024 um square, over almost their whole height, and an obstruction over the
whole macro on M1 to M4. The table gives the pins and the routes that leave
them in release 1.2.

=========================================  ================  ================
Figure                                     256x64 (six)      256x32 (one)
=========================================  ================  ================
signal pins, y span                        139, 0.048-41.69  75, 0.048-41.45
pin spacing, M4 tracks                     6 or 19           11 or 27
first cut off the pin, median / p95 / max  0.78 / 3.6 / 9.6  0.91 / 5.7 / 5.8
first cut down (V3) / up (V4)              553 / 281         48 / 27
=========================================  ================  ================

The router brings a pin's M4 wire to its first cut within about 0.9 um of the
edge for half the pins, and every route runs over cells past that, since the
cells block only M1 and part of M2. Global-route use in the 2.16 um halo on the
pin side was below that of the channel beyond it: 75.5% against 83.4% on M3
and 76.7% against 84.4% on M5 beside the 256x64 macros, 92.9% against 94.5%
and 91.1% against 95.8% beside the 256x32.

The least gap between a macro's obstruction and a cell that keeps the spacing
rules is 0.018 um across the rows (the cells' M1 rails, one site) and 0.027 um
along them. Rows ended 2.17 to 2.21 um from every side that faces cells, each
with an end cap (TAPCELL_ASAP7_75t_R, 0.108 um); the farthest cell from a tap
was 22.0 um away, against the 30 um rule. The bank's M5 straps cross the
macros at a 5.4 um pitch and take their M4 supply bars with 165 (256x64) or
110 (256x32) cuts for each net.

A column's ends and the gaps between its macros are the only places where M2
and M4 cross a column (report-halo, section 4.1). The table gives the
global-route use of the middle column (T4 to T6), which every route from the
west channel to the east crosses.

===========================  ==============  ==============  ==============
Strip of the middle column   M2              M4              M6
===========================  ==============  ==============  ==============
south end (2.16 um)          49.2%           49.8%           78.1%
gaps (0.96 um each)          98.6%, 99.8%    90.3%, 97.4%    94.4%, 95.9%
north end (2.22 um)          69.1%           70.1%           77.7%
over the macros              blocked         blocked         91.1%
===========================  ==============  ==============  ==============

The column at the bank's west edge has no channel beyond it and carries M6 at
44.4% over its macros; over T0 M6 ran at 89.2%.

Hold buffers by class
---------------------

The table counts the hold buffers of each level by the class of their chain
(report-hold, section 1).

=====================  ===========  ==========
Class                  bank cells   top cells
=====================  ===========  ==========
block input ports      985          944
bank boundaries        n/a          247
scan shift             702          5,938
functional             41           1,819
total                  1,728        8,948
=====================  ===========  ==========

Two thirds of the spine's hold buffers were on scan links. A link between two
flops under one clock leaf has 23 ps of hold slack with no buffer (clock to
output 41 ps, hold 10 ps and 8 ps of uncertainty), and the repair to 40 ps,
with laypnr's default padding of ends that meet the margin narrowly, put one
or two buffers on nearly every link. Detailed routing took at most 9.4 ps from
a scan link and 8.9 ps from a functional path that sat near the margin (95th
percentiles 1.6 and 2.0 ps).

Cause of the 40 ps margin
-------------------------

Run 21 put the top's hold path on the update inputs, whose port registers
seemed clocked 30 ps after the mean. The port registers are not late: at FF
they are clocked at 256 ps against a mean of 263 ps over the spine's
registers. The port delays count from the register whose clock arrival lies
nearest the mean, chosen when the constraints are read. The flow read them
before any parasitics, so the choice was made on bare cell delays, and with
the estimated wires that register was clocked about 17 ps after the mean. The
repair at global route then saw 42.1 ps of hold on upd_data[1] into its port
register, where the constraints read again on the same database gave 24.8 ps,
as sign-off did. The 40 ps margin on every path had made up for this.

Both levels now read their mode constraints again once the parasitics are
estimated (0e7284a), at the clock stage and at global route. The top repairs
hold by class: 20 ps for the paths inside the spine and to the banks, and
10 ps more on paths from the block's inputs, by a minimum input delay lowered
in the repair session alone. Flat timing on trial T1 read the worst input path
at 30.6 ps against 33.6 ps for the top alone. laypnr's padding of ends that
meet the margin is turned off at the top, in the tool hook (21a97a3). The
buffer limit of 60% is no longer set.

Choice
======

The choice was written down before the first trial, from the figures above.

* Pin side: 1.08 um (20 sites), which holds the median first cut.
* Pinless side facing a channel: 0.216 um (4 sites), four times the spacing.
* Gap inside a column: 0.96 um as before, kept clear as a whole.
* Column ends: none, since no row or cell lies there.
* T0's north and south sides, which face rows: 0.27 um (one row).
* Channels: 6.48 um of rows as before. At 56% the channel widths only move
  free area between the channels and the east strip.

Fallback: the ends at half of release 1.2 (1.08 um), then the pinless sides at
1.08 um. At the top the gap between the banks of a column stays on the
0.192 um grid, and the spine's width follows from its busiest band, the pins
per edge and the rows after the repairs, measured on the new bank.

Trials
======

Trials ran in scratch worktrees at four threads, each bank trial from the
floorplan to global route or to the routed views, each top trial from the
floorplan to the routed top. Timing is the flow's own unless marked sign-off.

B1, no space at the column ends (86.832 x 127.980 um, 11,113 um2): global
route left 640 gcell edges over their adjusted capacity (release 1.2: 187),
all with free tracks, and setup at global route fell to +28.4 ps (+59.4 ps).
M6 over the middle column's macros ran at 99 to 103% from y = 0 to 46 um,
where release 1.2 had 87 to 94%: the routes that crossed at the column ends
had moved to M6. The ends carry routes after all, so the fallback was taken.

B2, 1.08 um at the ends (85.968 x 130.140 um): 553 edges over, setup at
global route +36.7 ps, but detailed routing stopped (DRT-0073): 909 macro pins
off the M4 tracks, since 1.08 um is not a multiple of the 0.048 um pitch.

B3, 1.056 um at the ends (22 M4 tracks), same outline: routed with no
violation, setup +50.3 ps and hold +13.8 ps at FF (release 1.2 by the same
report: +69.8 and +11.7 ps).

B4, B3 with the constraints read after the parasitics (the bank of the
release): setup +48.3 ps, hold +12.6 ps, 27,665 cells (27,979), 1,531 hold
buffers (1,728), no routing violation. Sign-off, timing and layout groups
alone (--only): all passed, setup +70.4 ps and hold +13.4 ps (release 1.1 and
1.2: +90.5 and +11.0 ps), IR drop 0.37% VDD and 0.50% VSS (0.41%) against the
bank's 1% share. The shorter wires did not give back the setup margin, since
the same cells now route over 5.4% less area.

On B4 the middle column's end strips (1.056 and 1.164 um) carry M2 at 96.6%
and 76.5% and M4 at 95.7% and 76.0%, its gaps 98.6 to 101.2% on M2, and M6
over its macros 97.2% (release 1.2: 91.1%), over T0 98.4% (89.2%). The
crossings are the bank's tightest resource now, which is where the setup
margin went.

The top trials ran on B4's views with the new hold repair. The banks of a
column stand 0.228 um apart, the least gap on the 0.192 um grid that keeps
their outermost shapes 0.182 um apart, more than the widest spacing rule of
their layers (0.072 um). The die is 965 rows (260.550 um) high.

E1 and E2 ran on release 1.2's banks to size the repair. E1, internal paths at
20 ps with the default padding: 26,114 spine cells at global route. E2, the
same without padding: 21,669 cells, routed hold +17.5 ps and setup +49.6 ps.

===================  ===========  ===========  ===========
Figure               T1           T2           T3
===================  ===========  ===========  ===========
spine                26.082 um    24.516 um    26.082 um
input margin         +20 ps       +10 ps       +10 ps
die area             51,594 um2   51,187 um2   51,594 um2
setup, routed        +74.9 ps     +22.0 ps     +71.8 ps
hold, routed (FF)    +17.8 ps     +14.9 ps     +17.8 ps
spine cells          21,944       22,088       21,794
hold buffers         2,840        n/a          2,690
rows used            57.3%        61.8%        57.1%
IR drop VDD / VSS    0.89/0.92%   1.21/1.11%   0.89/0.92%
routing violations   0            0            0
===================  ===========  ===========  ===========

Spine width
-----------

On T1 the spine's global routes took 42% of the free M3, M5 and M7 tracks,
and 73 to 80% in its busiest band (130 to 160 um), with the fullest edge at
92%. The north edge's 407 pins took 43 to 44% of the free M5 and M7 tracks,
and the rows were 57.3% used. Pins and rows would allow a spine near 20 um.
T2 at 24.516 um put the busiest band at 78 to 84% with full edges on M3 and M7
(T1: none full, 92% at most), and the clock tree grew deeper (mean arrival
531.5 against 487.2 ps at SS), which took 53 ps from the reset input's bounded
path. The spine stays at 483 sites
(26.082 um): its width is set by the busiest band.

T3 is the release's layout. Sign-off, timing and layout groups alone (--only)
on T3: setup +66.3 ps, hold +17.5 ps, die_area_um2 51,594, all passed.

Hold buffers of T3 by class: 874 on block input ports, 52 on bank boundaries,
1,699 on scan links, 65 functional (2,690 in all).

What was not run
================

The trials' DRC and LVS were not run; the sign-off --only runs covered timing
and layout. Flat timing ran on T1 only.
