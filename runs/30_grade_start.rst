.. =============================================================================
.. 30_grade_start.rst
.. Record 30, the 1 GHz grade's measured start and plan
.. =============================================================================

=====================================================
Record 30: 1 GHz Grade, Measured Start and Plan
=====================================================

Release 1.5's routed base was rebuilt from commit 49046ed in an empty build
folder at 4 threads, and make check-base found all 14 items equal to release
1.4's digests, so the databases timed here are release 1.5's bank and base
top. They were timed with the grade's constraints (grade/1ghz/constraints,
clk at 1,000 ps) by make report-path-classes (scripts/path_classes.tcl):
each level alone with its own extracted parasitics, and both levels linked
flat with the parasitics of both, setup at SS and hold at FF in func and
bist, with propagated clocks. Every endpoint falls in one path class, and each
class gives its worst slack, its count of failing endpoints and a breakdown of
its worst path. Shift mode is not in the table, because the shift clock stays
at 10 ns.

Start by Path Class
===================

The table gives the worst setup slack in func (failing endpoints in
brackets) and the worst hold slack of either mode. Bank rows are the bank
alone, port and spine rows the top alone with the banks' timing views, and the
boundary rows of the top are also given flat.

=================================  =====  ================  ================  ==========
Path class                         Level  func setup        bist setup        hold, FF
=================================  =====  ================  ================  ==========
bank, P3 match into held_word      bank   -120.4 ps (830)   -132.9 ps (832)   +18.3 ps
bank, SRAM read to a register      bank   -4.4 ps (5)       -5.2 ps (8)       n/a
bank, registers into SRAM pins     bank   -121.9 ps (455)   -23.1 ps (1)      +37.5 ps
bank, boundary in                  bank   +86.9 ps          +86.9 ps          +19.9 ps
bank, boundary out                 bank   -5.2 ps (2)       -5.2 ps (2)       +36.2 ps
bank, other                        bank   -113.1 ps (454)   -132.8 ps (553)   +15.7 ps
spine to bank                      top    -3.7 ps (1)       -3.7 ps (1)       +82.9 ps
spine to bank                      flat   -3.8 ps (1)       -3.8 ps (1)       +83.0 ps
bank to spine                      top    +112.3 ps         +112.3 ps         +37.1 ps
bank to spine                      flat   +138.9 ps         +138.9 ps         +47.4 ps
spine, crossbars                   top    +764.4 ps         +764.4 ps         +18.4 ps
spine, hash                        top    -62.4 ps (8)      -62.4 ps (8)      +18.1 ps
spine, history                     top    -75.0 ps (110)    -75.0 ps (110)    +18.8 ps
spine, selection                   top    -17.9 ps (3)      -17.9 ps (3)      +17.1 ps
spine, update                      top    +85.1 ps          +85.1 ps          +20.1 ps
spine, configuration and BIST      top    +131.9 ps         +131.9 ps         +19.5 ps
update inputs                      top    -12.6 ps (1)      -12.6 ps (1)      +29.3 ps
request inputs                     top    +178.6 ps         +178.6 ps         +35.5 ps
prediction outputs, req_ready      top    +174.1 ps         +174.1 ps         +36.9 ps
status outputs, upd_ready          top    +314.3 ps         +314.3 ps         +39.9 ps
scan ports                         top    +2.6 ps           +2.6 ps           +31.9 ps
rst_n                              top    -32.3 ps (1)      -32.3 ps (1)      n/a
rst_n                              flat   -24.7 ps (1)      -24.7 ps (1)      n/a
=================================  =====  ================  ================  ==========

Flat timing puts the same bank paths at the same slack in each copy (3,320
failing P3 endpoints over the four banks). Hold does not depend on the
period, so release 1.5's layout reads +15.7 ps or more at FF; a new tree and
new repairs change it, and each step of the grade is judged against a hold
floor of its own (run record 31).

The breakdown of the worst func path of each failing class follows. Launch
and capture are the clock arrivals at SS with the 5% derates, late at launch
and early at capture, and the difference less the common-path credit is what
the tree costs the path.

=================================  ==============  ==============  ==========================  =======================
Path class                         Launch clock    Capture clock   Start                       Logic and wire
=================================  ==============  ==============  ==========================  =======================
bank, P3 match into held_word      314.2 ps        243.4 ps        row_q, 129.8 ps             16 cells 853.2, wire 26.5
bank, registers into SRAM pins     301.7 ps        255.9 ps        macro_q, 103.3 ps           17 cells 852.9, wire 50.2
bank, other                        309.1 ps        249.5 ps        macro_q, 83.6 ps            20 cells 912.9, wire 19.5
bank, SRAM read to a register      299.9 ps        250.8 ps        SRAM clock to out 239.8 ps  11 cells 631.7, wire 33.0
spine, history                     530.3 ps        454.7 ps        121.6 ps                    12 cells 822.5, wire 40.5
spine, hash                        530.4 ps        455.0 ps        93.9 ps                     13 cells 861.1, wire 17.3
update inputs                      522.4 ps        433.5 ps        input delay 549 ps          12 cells 293.8, wire 3.6
rst_n                              532 ps (ref.)   ignored         input delay 451 ps          1 cell 19.6
=================================  ==============  ==============  ==========================  =======================

The bank's failing classes are one cone. The write-back buffer's entry
registers (row_q, macro_q) feed the P3 match of every slot, which selects
held_word and drives the macros' address, enable and write-data pins through
the collar, so the P3 match, the SRAM pins and most of "bank, other" (the age
order and valid bits behind the same match) fail together by 113 to 122 ps.
Their logic is 16 to 20 cells, 850 to 910 ps at SS, and the tree costs them
about 55 ps (71 ps of launch against capture, 15 ps of it given back). On the
SRAM pins' path the 46 ps between launch and capture is this OCV too: without
derates the macros' clocks arrive at 272 to 286 ps and the registers that
drive them at 267 to 287 ps, so the macros are not clocked early. The SRAM
read has 240 ps of clock to output and 632 ps of logic and meets within 5 ps.

In the spine the history and hash paths fail by 62 to 75 ps. Their clocks
arrive at 530 ps, late, and at 455 ps, early, because the spine's tree is
balanced against the banks' internal latency (about 275 ps behind the banks'
clk pins at about 205 ps): its 10 levels of RVT buffers take about 430 ps
after the clock mux. The tree costs these paths about 31 ps.

The reset input fails by 32 ps alone and by 25 ps flat. Its path is the
reference register's clock arrival (532 ps, late), the input delay of 451 ps
and a 20 ps input buffer, against one period less the synchronizer's setup
(970 ps), so logic and cell speed do not move it. Only a spine that is
clocked earlier closes it, which means a shorter tree in the spine and in the
banks, because the spine is balanced against the banks.

The port groups meet by far more than the estimates of the plan, which took
release 1.4's next port path: requests +178.6 ps, predictions +174.1 ps,
status +314.3 ps. The update inputs' worst path is upd_valid into upd_ready
(12 cells, 294 ps) and misses by 12.6 ps. The boundary meets in both
directions but for one lookup tag path (-3.7 ps) into bank 3.

Closure Plan
============

The levers are applied in this order, each judged at placement and again
after the tree with propagated clocks, and at the end by these same classes
on the routed grade (make report-path-classes CLASS_ROOT=build/1ghz/out).

===============================  ===========================================  ==================
Path class                       Lever                                        Gain expected
===============================  ===========================================  ==================
bank, P3 match, SRAM pins,       synthesis against 1,000 ps, then repair       120 to 140 ps
bank, other                      with every Vt, SLVT on the failing cones
bank, SRAM read                  the same repair; macros stay on the          5 to 30 ps
                                 register tree
bank, boundary out               repair behind the tree                       5 to 20 ps
spine, history, hash, selection  synthesis against 1,000 ps and repair        75 to 100 ps
update inputs                    repair on upd_valid to upd_ready             15 to 30 ps
rst_n                            SLVT clock buffers in both trees, which      about 100 ps
                                 lowers the banks' latency and the spine
                                 balanced against it
spine to bank                    the same repair                              5 to 20 ps
===============================  ===========================================  ==================

Synthesis maps against the grade's clock with the release's script, which
already keeps release 1.5's area (7,708 against 7,671 um2 for the bank). The
floorplan check reads a starting utilization of 57.82% against release 1.5's
57.22%, which leaves 11 um2 (about 30 scan flops) under its limit of 58%, so
the speed is gained after the start by sizing, buffering and threshold swaps,
and any RTL patch of the grade must state its area against that headroom. The repairs at placement and
behind the tree take any Vt. The planned SLVT share is at most 15% in each
final netlist and under 20% at detailed placement, where the floorplan check
counts it, so that 5 points of the 25% limit stay for repair after the tree
and for hold at FF. Release 1.5's bank reads 15.25% at detailed placement
from port and repair buffers. Hold at FF is repaired by class as in release
1.4, and SLVT cells are counted in it, because their hold margin is smaller.

Useful skew is held back. A later clock at the held_word registers would
borrow from P4, whose SRAM read path has under 5 ps, and macros clocked late
would do the same. The macros are never clocked early, because the P3 match
drives their pins. A write-back depth of 8 (within the 8 to 24 of the
requirements) is no fallback on this outline: at about 17,100 cells against
21,900 it would take the starting utilization to under 50%, outside the 56%
within two points, and it removes one select level of the P3 match only. If
the P3 cone does not close with these levers, an RTL patch that moves logic
between stages is the next step, with its area stated, and a smaller depth
would need a new outline.

What Was Not Run
================

The ECO's top was not timed: the grade is built from release 1.4's RTL with
page 2 applied as ordinary logic, and the base top is what it replaces. Shift
mode and TT were not timed on the start; the class report of the grade's
steps times shift at both corners (run record 31).
