.. =============================================================================
.. 31_grade_closure.rst
.. Record 31, closure of the 1 GHz grade
.. =============================================================================

==========================================
Record 31: Closure of the 1 GHz Grade
==========================================

The grade closed in three steps, each a full build of both levels from
synthesis to GDS in the grade's folder (make grade-top, about 13 minutes at 4
threads). No RTL patch of the grade's own was needed, so the grade's RTL is
release 1.4's with status page 2 applied, and the write-back depth stays at
15 entries. Each step was judged at placement with the tree stood in (make
report-path-classes-placed) and confirmed on the routed levels with
propagated clocks (make report-path-classes), as run record 30 plans.

Steps
=====

Step 1 ran the release's flow unchanged with the grade's constraints, so
synthesis and every repair worked against 1,000 ps. Synthesis kept the area
(bank 7,708 against 7,671 um2), and the floorplan check read a starting
utilization of 57.82% on the fixed outline, 0.18 points under the limit of
58%. Every bank class met after routing, and in the top only the reset input
failed, as the record of the measured start foretold: its path is input delay
plus the spine's insertion. The stand-in at placement, with release 1.5's
tree (insertion 300 ps in the bank and 500 ps in the spine, OCV and skew 55
and 31 ps), read the reset path at -49.7 ps, and the routed top read -46.3 ps.

Step 2 built both clock trees of SLVT buffers of BUFx4 and up. The banks'
internal latency fell from about 275 to 196 ps at SS and the spine's mean
arrival from 500 to 420 ps, because the spine is balanced against the banks.
The reset path rose to +46.0 ps and everything met, the update inputs
last at +22.0 ps.

Step 3 barred SLVT cells in timing-driven placement and in the port buffers
and repair of detailed placement. Those buffers had taken the bank's SLVT
share at detailed placement from 11% out of synthesis to 19.1%, which the
floorplan check counts against the 25% limit. With LVT and RVT buffers there,
the check read 2.4%. The later repairs chose their own cells, SLVT among
them, and both levels came out faster: +44.1 ps in the bank and +87.0 ps in
the top, in the layout tool's own timing. Step 3 is the grade's build.

=======================================  ==============  ==============  ==============
Figure, SS setup and FF hold             Step 1          Step 2          Step 3
=======================================  ==============  ==============  ==============
bank, placed, tree stood in (func)       +20.8 ps        +30.8 ps        +44.8 ps
bank, behind the tree                    +40.5 ps        +33.9 ps        +51.1 ps
bank, global route                       +12.7 ps        +23.0 ps        +29.2 ps
bank, routed, func / bist                +27.7 / +39.8   +36.4 / +24.2   +44.1 / +47.1
bank, routed hold at FF                  +13.9 ps        +11.8 ps        +14.6 ps
top, placed, reset with tree stood in    -49.7 ps        +34.3 ps        +28.9 ps
top, behind the tree                     -51.4 ps        +39.8 ps        +94.4 ps
top, global route                        -73.1 ps        +8.0 ps         +51.2 ps
top, routed                              -46.3 ps        +22.0 ps        +87.0 ps
top, routed hold at FF                   +17.6 ps        +11.8 ps        +17.2 ps
SLVT at detailed placement, bank         19.1%           19.1%           2.4%
SLVT in the final netlist, bank / spine  9.4% / 2.1%     6.0% / 3.1%     11.2% / 1.8%
=======================================  ==============  ==============  ==============

The placed figures of steps 1 and 2 come from the same placement, judged
with each step's own stand-in. The placed bank figure is the worst class of
func, whose P3 cone binds; bist reads 48.2 ps at step 3.

By Path Class
=============

The table gives the worst slack of each class on the routed step 3 against
the measured start (run record 30), setup at SS in func and hold at FF in any
mode, shift included. No endpoint of any class fails in func, bist or shift
at either corner, alone or flat.

=================================  =====  ===============  ================  ==========
Path class                         Level  Start, func      Step 3, func      Step 3 hold
=================================  =====  ===============  ================  ==========
bank, P3 match into held_word      bank   -120.4 ps (830)  +56.2 ps          +18.0 ps
bank, SRAM read to a register      bank   -4.4 ps (5)      +106.1 ps         n/a
bank, registers into SRAM pins     bank   -121.9 ps (455)  +49.5 ps          +36.3 ps
bank, boundary in                  bank   +86.9 ps         +148.2 ps         +15.8 ps
bank, boundary out                 bank   -5.2 ps (2)      +60.3 ps          +37.6 ps
bank, other                        bank   -113.1 ps (454)  +44.1 ps          +14.6 ps
spine to bank                      flat   -3.8 ps (1)      +121.2 ps         +72.8 ps
bank to spine                      flat   +138.9 ps        +136.0 ps         +42.2 ps
spine, crossbars                   top    +764.4 ps        +788.7 ps         +19.2 ps
spine, hash                        top    -62.4 ps (8)     +104.2 ps         +19.1 ps
spine, history                     top    -75.0 ps (110)   +87.0 ps          +17.8 ps
spine, selection                   top    -17.9 ps (3)     +156.3 ps         +18.0 ps
update inputs                      top    -12.6 ps (1)     +93.2 ps          +23.7 ps
request inputs                     top    +178.6 ps        +213.2 ps         +33.1 ps
prediction outputs, req_ready      top    +174.1 ps        +204.0 ps         +46.4 ps
status outputs, upd_ready          top    +314.3 ps        +305.1 ps         +54.4 ps
rst_n                              top    -32.3 ps (1)     +100.3 ps         n/a
rst_n                              flat   -24.7 ps (1)     +106.2 ps         n/a
=================================  =====  ===============  ================  ==========

The bank's P3 cone gained about 165 ps. Synthesis against 1,000 ps and the
repairs took its logic from 853 ps in 16 cells to about 670 ps, and the SLVT
tree cut the tree's cost (launch late against capture early, less the common
path) from 56 to about 47 ps. Bist binds the bank at +47.6 ps on the P3 match.
Shift meets by over 5.5 ns, and its worst hold is +14.6 ps in the bank.

Clock Tree
==========

make report-clocks on both builds gives the arrival at the port registers of
each group, without derates.

=====================  ======================  ======================
Figure                 Release 1.5             Grade, step 3
=====================  ======================  ======================
SS, bank 0             469.9 to 498.3 ps       357.2 to 376.6 ps
SS, spine              477.5 to 504.9 ps       362.2 to 384.0 ps
SS, skew of all        38.5 ps                 27.8 ps
FF, bank 0             259.7 to 276.5 ps       215.1 to 228.4 ps
FF, spine              268.2 to 280.4 ps       217.8 to 227.9 ps
FF, skew of all        22.9 ps                 14.7 ps
=====================  ======================  ======================

SLVT Cells
==========

make check-slvt counts each final netlist. The bank holds 3,206 SLVT cells of
28,526 (11.2%) and the spine 406 of 22,299 (1.8%), 9.7% of the whole block.

==========================  ===============  ===============
Role                        Bank, SLVT       Spine, SLVT
==========================  ===============  ===============
clock tree                  498 of 498       258 of 258
repair buffers              772 of 3,843     60 of 2,805
logic rebuilt by repair     329 of 894       15 of 165
logic from synthesis        1,607 of 17,741  71 of 11,103
port and hold buffers       0 of 1,674       2 of 2,895
registers, gates, spares    0 of 3,876       0 of 5,073
==========================  ===============  ===============

Half of the bank's SLVT cells are synthesis's logic on the P3 cone, which
the repairs kept, and a quarter are repair buffers on it. Hold buffers take
none.

What Failed or Was Not Run
==========================

Step 1's top failed on the reset input alone. A sign-off run of step 2's
bank (slack, electrical and the rest but power, IR and record) passed with
+46.3 ps; its power and IR checks did not run, because the grade's bench runs
carry +period_ns and the configuration named the workload run without it,
which step 3's configuration corrects. The sign-off of step 2's top was
stopped for step 3. Useful skew was not tried, and no RTL change was needed.
