.. =============================================================================
.. integration.rst
.. Datasheet of the Tobago-BPU hard block for chip integration
.. =============================================================================

=============================
Tobago-BPU Integration Notes
=============================

1 Block
=======

Tobago-BPU is delivered as one hard block, tobago_bpu, with its four bank
partitions (tobago_bank, seven SRAM macros each) placed inside it. It runs on one
functional clock (clk, 850 MHz) and one scan clock (scan_clk, 100 MHz), has one
supply domain (VDD and VSS), and needs no test pins for memory BIST. Its ports
and every field seen at them are given in the Tobago-BPU interface document, and
its behaviour in the Tobago-BPU specification.

Figures in this document name the run that measured them, as numbered in the
runs folder. Run 27 is the latest whole sign-off run at both levels, made by
make signoff from a clean checkout of commit 455af7d (release 1.4) with the
sign-off's release bars, and both levels are signed off. Release 1.4 added
spare cells to both levels and the metal-only ECO stage on the outlines of
release 1.3; the RTL and testbench are those of release 1.1, so behavioural
figures from earlier runs hold unchanged, and layout figures are those of
run 27 or of its record run 26, whose layouts are the same.
Figures that rest on the SRAM models, which have typical-only views, or on the
SRAM power that the requirements give (4 mW per 256x64 macro, 2 mW per 256x32
macro) are marked as estimates.

2 Outline and Placement
=======================

2.1 Outline
-----------

The block is a rectangle with a north-south spine between two columns of banks.
Both outlines are fixed in the layout scripts (Tobago-BPU specification, section
12). Their sizes are given below. Release 1.3 cut the bank's macro halos to what
each side was measured to need, which took the bank from 89.424 x 132.300 um
(11,831 um2) to 85.968 x 130.140 um, and the gap between the banks of a column
from 0.756 to 0.228 um (run record 22). Release 1.2 had reduced the block from
208.872 x 272.700 um by closing that gap from 8.052 um and narrowing the spine
from 30.024 to 26.082 um (run records 20 and 21).

=========================  ======================  ============
Item                       Size                    Area
=========================  ======================  ============
block (tobago_bpu)         198.018 x 260.550 um    51,594 um2
bank (tobago_bank)         85.968 x 130.140 um     11,188 um2
spine                      26.082 um wide          n/a
gap between two banks      0.228 um high           n/a
=========================  ======================  ============

Inside a bank the macros stand in three columns against the west edge, with
halos of 1.08 um on their pin side, 0.216 um on their other sides that face
cells and 1.056 um at the columns' ends, and 0.96 um between the macros of a
column (specification, section 12.1). The halos are kept on the macro
instances of the bank's database and DEF.

2.2 Bank Placement
------------------

The banks of the west column are placed as drawn and those of the east column
are mirrored, so every bank's port edge faces the spine. Their placement is given
below, with the lower-left corner in block coordinates.

==========  ==========  ===========  ========================
Instance    Position    Orientation  Lower-left corner (um)
==========  ==========  ===========  ========================
u_bank_0    north-west  R0           (0.000, 130.368)
u_bank_1    south-west  R0           (0.000, 0.000)
u_bank_2    north-east  MY           (112.050, 130.368)
u_bank_3    south-east  MY           (112.050, 0.000)
==========  ==========  ===========  ========================

The spine spans x = 85.968 to 112.050 um. Standard cells sit in the spine only,
in rows that keep 1.08 um clear of the banks. The 0.228 um gaps between the
banks of a column hold no cells or rows; the block's M7 straps and its M8 and M9
mesh pass over them, and the banks' own edge shapes reach 0.023 um into them
from either side, which leaves 0.182 um between them.

3 Pins and Layers
=================

3.1 Block Pins
--------------

Every signal pin lies within the spine, from x = 86.468 to 111.550 um (0.5 um
from the banks), because the banks block M1 to M6 and the block has no
horizontal signal layer above them. Requests and predictions face the fetch unit
on the north edge, and updates, status, clocks and reset face branch resolution
on the south edge. Each chain's scan_in and scan_out bits stand on the edge of
the half where the chain lies (Tobago-BPU interface document, section 1.1):
bits 0 to 18, 38 to 56 and 88 to 99 north, the rest south, with scan_en,
scan_clk and test_mode south. In release 1.1 every test port stood on the south
edge. The pin counts of the block's abstract of run 27, the same as in release
1.3, are given below.

=====  ==============================================  =====  =====  =====
Edge   Ports                                           M5     M7     Pins
=====  ==============================================  =====  =====  =====
north  req_valid, req_ready, req_addr_0, req_addr_1,   226    181    407
       pred_valid, pred_taken_*, pred_hit_*,
       pred_meta_*, scan_in and scan_out of the
       north chains
south  upd_valid, upd_ready, upd_data, status_valid,   172    128    300
       status_data, clk, scan_clk, rst_n, test_mode,
       scan_en, scan_in and scan_out of the south
       chains
=====  ==============================================  =====  =====  =====

The supply pins are the block's M9 straps (VDD 31 shapes, VSS 31 shapes), 1.6 um
wide in VDD and VSS pairs at a pitch of 6.4 um, over the full height of the block.
The abstract also shows short VDD and VSS shapes on M8 at the east and west
edges, where the top's straps end.

The fetch unit's request and prediction registers should be placed close to the
north edge and branch resolution close to the south edge, because the port
budgets of section 4 leave the outside little time for wire.

3.2 Bank Pins
-------------

A bank has every signal pin on its port edge, which is the east edge as drawn
(x = 85.968 um) and faces the spine in both orientations. The lookup and response
ports take the north half of that edge, toward the fetch unit, and the rest take
the south half. The pin counts of the bank's abstract of run 27, the same as in
release 1.3, are given below.

======  =======================================================  =====  =====  =====
Half    Ports                                                    M4     M6     Pins
======  =======================================================  =====  =====  =====
north   lookup_*, response_*                                     152    84     236
south   update_*, credit_*, bist_*, clk, sync_rst_n, test_mode,  102    64     166
        scan_en, scan_in, scan_out
======  =======================================================  =====  =====  =====

A bank's supply pins are its M6 straps, 24 each of VDD and VSS (72 shapes each
in the abstract), which cross the whole bank, over the macros too.

3.3 Layers
----------

The use of each metal layer is listed below.

======  =========================================  ===============================================
Layer   Bank                                       Top
======  =========================================  ===============================================
M1      rails                                      rails in the spine
M2      rails, signals                             rails in the spine, signals
M3      signals                                    signals
M4      signals, clock, signal pins                signals, clock
M5      signals, clock, supply straps              signals, clock, supply straps, signal pins
M6      signals, clock, supply straps and pins     signals, clock, supply straps
M7      not used                                   signals, clock, signal pins, supply straps
M8      not used                                   supply mesh
M9      not used                                   supply mesh and supply pins
======  =========================================  ===============================================

The block's abstract marks every layer from M1 to M9 as occupied over the whole
outline, so the core routes no signal over the block.

4 Port Budgets
==============

4.1 Block Ports
---------------

Every block input meets a port register next to its pin, and every output leaves
from one. upd_valid, upd_data[1:0] (the type) and upd_data[51:50] (the
metadata's bank) also reach a register through logic: the update decode, the
per-bank select and the compare with the next credit counts into the upd_ready
register (run record 30 measured this cone as the worst update input path). The
budgets are set against the mean clock arrival at the port registers, with 35 ps
setup uncertainty and 8 ps hold uncertainty. They assume a BUFx4_ASAP7_75t_R
driving each input and 5 fF on each output, and the minimum delay of every port
is 0. The budgets of the specification's limits are given below, where the
internal share is the period less the external delay and the setup uncertainty.

=================================  =========  ===========  ========  ==========
Ports                              Direction  Modes        External  Internal
=================================  =========  ===========  ========  ==========
req_valid, req_addr_0, req_addr_1  input      func, bist   530 ps    611 ps
upd_valid, upd_data                input      func, bist   645 ps    496 ps
rst_n, scan_in                     input      func, bist   530 ps    611 ps
pred_*, req_ready                  output     func, bist   590 ps    551 ps
status_*, upd_ready                output     func, bist   470 ps    671 ps
scan_out                           output     func, bist   470 ps    671 ps
every data port                    both       shift        4.0 ns    5.965 ns
=================================  =========  ===========  ========  ==========

test_mode and scan_en are held by case analysis and take no budget. rst_n is
also bounded to one period into the reset synchronizer, and has no hold check.

4.2 Bank Ports
--------------

Each bank partition has one set of budgets, which holds in both orientations (R0
and MY), because its pins always face the spine and every timed bank port meets
a port register inside the bank. The budgets of signoff/tobago_bank.toml are
given below. The driver and load are those of the block's ports.

=============  =========  ===========  =========================  ==========
Ports          Direction  Modes        External                   Internal
=============  =========  ===========  =========================  ==========
every input    input      func, bist   55% of the period, 647 ps  494 ps
every output   output     func, bist   60% of the period, 706 ps  435 ps
every port     both       shift        4.0 ns                     5.965 ns
=============  =========  ===========  =========================  ==========

Inputs from the spine therefore arrive by 647 ps after the clock, and outputs
leave the bank by 470 ps (40% of the period). At the top the spine's side of
each boundary path is timed against the bank's timing model, and the project's
flat timing script times both levels together, with the final netlists and
parasitics of both. In run 27 it found no negative slack at either corner. The
worst path across each bank instance's boundary is given below, setup at SS and
hold at FF. The bank's side of every path counts the SRAMs' clock pins from
their typical-only views, so the figures are estimates.

=========  ===================  ===================  ===================
Instance   Setup at SS          Hold at FF           Hold at FF
           func, bist           func, bist           shift
=========  ===================  ===================  ===================
u_bank_0   +279.0 ps            +48.8 ps             +48.8 ps
u_bank_1   +182.7 ps            +48.9 ps             +33.9 ps
u_bank_2   +279.0 ps            +48.2 ps             +48.2 ps
u_bank_3   +172.2 ps            +47.4 ps             +32.6 ps
=========  ===================  ===================  ===================

The setup paths of u_bank_1 and u_bank_3 run from the spine's bank steering
register (u_hash.lookup_bank_block) to a lookup register of the bank, and
those of u_bank_0 and u_bank_2 from the bank's credit return to the update
port's ready register (u_update.upd_ready). The functional
hold paths of u_bank_0 and u_bank_2 run from a bank's response counter to the
return crossbar (u_return_xbar.block_counter), and those of u_bank_1 and
u_bank_3 from a collar's BIST fail flag to the status register
(u_config.status_data). In shift the worst hold paths of u_bank_1 and u_bank_3
run from scan_in into the bank's chains, and the setup slack of every boundary
is above 5.4 ns. In run 24 (release 1.3) the setup figures were +157.7 to
+270.2 ps and the hold figures +34.0 to +53.5 ps.

4.3 Timing Closure
------------------

The worst slack of each level's sign-off run and of the flat timing script is
given below. BIST gives the functional figures. The setup slack in shift is
above 5.4 ns at every level.

================================  ==========  ==========  ==========  ==========
Timing                            Setup, SS   Hold, SS    Hold, FF    Hold, FF
                                  func        func        func        shift
================================  ==========  ==========  ==========  ==========
bank, run 27 (estimate)           +73.9 ps    +43.7 ps    +15.0 ps    +15.0 ps
top, run 27                       +59.2 ps    +44.5 ps    +16.7 ps    +16.7 ps
flat, run 27 (estimate)           +54.1 ps    +43.0 ps    +15.7 ps    +15.7 ps
bank, run 24 (release 1.3)        +70.4 ps    +27.9 ps    +13.4 ps    +13.4 ps
top, run 24 (release 1.3)         +66.3 ps    +37.9 ps    +17.5 ps    +17.5 ps
flat, run 24 (release 1.3)        +48.3 ps    +26.9 ps    +12.6 ps    +12.6 ps
================================  ==========  ==========  ==========  ==========

The bank's rows and the flat ones count the SRAMs' clock pins, so they are
estimates. The bank's worst setup path in run 27 runs inside the write-back
buffer (u_buffer.g_entry[0].row_q to u_buffer.g_slot[0].held_word), and its
worst hold path is a scan connection of the BIST address register
(bist_address_q), which is also the flat worst hold path, in u_bank_1. The
bank's setup slack fell from +90.5 ps in release 1.2 to +70.4 ps in release
1.3, because its routes across the macro columns are fuller on the smaller
outline (run record 22), and is +73.9 ps with the spares of release 1.4.
The top's worst setup path is rst_n into the reset synchronizer, which set_max_delay bounds to one period. That bound
counts from the clock of the register that the port delays take as their
reference, so the path's slack moves with that register's clock (526 ps at SS
in run 27) and fell from +66.3 ps in release 1.3 though the spine's mean
arrival is the same (487.6 against 487.2 ps). The top's worst hold path is a
scan link between two registers of u_select. Flat, the worst path from the
block's inputs has +23.3 ps of hold slack at FF (+22.1 ps in shift), and the
worst path across each bank boundary has at least +32.6 ps.

Hold is repaired by class of path (run record 22). Inside the spine, to the
banks and on the scan links the repair at global route aims at 20 ps, because
detailed routing took at most 17 ps from such a path near the margin. Paths
from the block's inputs get 10 ps more, for flat timing, which counts the
port delays from the mean arrival of every register. Both levels read their
constraints once the parasitics are estimated, so that the port delays count
from a register of the estimated tree. The hold buffers of each level by class
of path are given below (make report-hold on the build of run 27, release 1.3
of run 24 in brackets).

=====================  ================  ================
Class                  Bank              Spine
=====================  ================  ================
block input ports      719 (747)         874 (874)
bank boundaries        n/a               43 (52)
scan shift             780 (713)         1,833 (1,699)
functional             33 (71)           54 (65)
all                    1,532 (1,531)     2,804 (2,690)
standard cells         29,057 (27,665)   22,931 (21,794)
=====================  ================  ================

Standard cells count no taps or fillers, and include the spares (552 in the
bank, 766 in the spine). The spine's buffers on input paths
carry the 10 ps of flat margin and the input buffer's share of the path,
about four cells an input. In release 1.2 the repair ran to 40 ps on every
path and padded ends that met that margin narrowly.

5 Clocking
==========

5.1 Clocks
----------

The block's clocks are given below. They are asynchronous to each other, and no
port uses a divided clock.

=========  =========  ===========  ==========  ==============  ==============
Clock      Frequency  Period       Modes       Setup           Hold
                                               uncertainty     uncertainty
=========  =========  ===========  ==========  ==============  ==============
clk        850 MHz    1,176 ps     func, bist  35 ps           8 ps
scan_clk   100 MHz    10 ns        shift       35 ps           8 ps
=========  =========  ===========  ==========  ==============  ==============

Both clocks enter on the south edge and meet in the clock mux (tobago_clock_mux),
which selects scan_clk while test_mode is 1. Its output is the only clock of the
block, and it drives one tree to every spine flop, every clock gate and the clk
pin of each bank. Each bank has its own tree behind its clk pin, with a clock
buffer of its own for each SRAM. The mux is built from plain gates, so test_mode
may change only while both clocks are held low, and the unused clock must be held
low (scan_clk while test_mode is 0, clk while it is 1). The timing
constraints assume both.

5.2 Insertion Delay and Skew
----------------------------

The top's tree is balanced so that the banks' registers, counted through each
bank's own latency, arrive close to the spine's. The mean clock arrival at the
port registers, as the sign-off command measured it at each level, is given
below. It counts from the clock pin of the level, and the figures are those of
run 26, whose layouts are those of run 27 (release 1.3, run 24, in brackets).

==========================================  ===================  ===================  ===================
Figure                                      SS                   TT                   FF
==========================================  ===================  ===================  ===================
block, clk pin to port registers            492.2 ps (488.5)     354.1 ps (342.1)     274.8 ps (259.2)
block, scan_clk pin to port registers       492.8 ps (488.2)     354.1 ps (341.5)     274.5 ps (258.5)
bank, clk pin to port registers (estimate)  272.2 ps (274.7)     194.7 ps (196.4)     151.0 ps (151.9)
==========================================  ===================  ===================  ===================

The largest distance of a port register's arrival from the mean is 18.8 ps at
the top and 17.4 ps in the bank at SS, and 9.8 ps and 10.3 ps at FF, against
the sign-off command's limit of 58.8 ps. The largest clock slew at a register
is 47.2 ps at the top, at a spare flop (spare_c07_flop_0), whose leaf reaches
it over the longest wire, and 31.2 ps in the bank, at TT, against 60 ps. The
bank's figures count the SRAMs' clock pins from their typical-only views and
are estimates. The spine's tree takes no buffer weaker than BUFx4 from release
1.4 (run record 25).

Timed flat, with the final netlists and parasitics of both levels, the port
registers of each bank instance and of the spine see the insertion delay and
skew given below (make report-clocks, on the build of run 26). Arrival is the
rising edge at each register's clock pin, counted from the block's clk pin
(scan_clk in shift), without the 5% derates. A bank instance's port registers
are the 308 flops of the first register stage behind its inputs and the last
before its outputs. The spine's are traced in the same way from the block's
ports (421 flops) and from the bank pins on the spine's side (534 flops). BIST
gives the functional figures exactly, because both modes take clk through the
same clock mux. The bank rows count the SRAMs' clock pins from their
typical-only views and are estimates.

=======================  ==========  ======  ======  ======  ======  ======  ======
Port registers           Modes       SS min  SS max  SS      FF min  FF max  FF
                                     ps      ps      skew    ps      ps      skew
=======================  ==========  ======  ======  ======  ======  ======  ======
u_bank_0 (estimate)      func, bist  469.9   498.3   28.3    259.7   276.5   16.8
u_bank_0 (estimate)      shift       470.2   498.5   28.3    259.3   276.1   16.8
u_bank_1 (estimate)      func, bist  479.6   508.0   28.3    261.3   278.1   16.8
u_bank_1 (estimate)      shift       479.9   508.2   28.3    260.9   277.7   16.8
u_bank_2 (estimate)      func, bist  469.7   498.0   28.3    259.4   276.2   16.8
u_bank_2 (estimate)      shift       469.9   498.3   28.3    259.0   275.8   16.8
u_bank_3 (estimate)      func, bist  479.8   508.1   28.3    261.4   278.2   16.8
u_bank_3 (estimate)      shift       480.0   508.4   28.3    261.1   277.9   16.8
spine, block ports       func, bist  477.5   504.9   27.5    268.2   280.4   12.2
spine, block ports       shift       477.7   505.2   27.5    267.9   280.1   12.2
spine, toward the banks  func, bist  477.4   505.1   27.7    268.6   282.3   13.7
spine, toward the banks  shift       477.7   505.4   27.7    268.3   281.9   13.7
every group (estimate)   func, bist  469.7   508.1   38.5    259.4   282.3   22.9
every group (estimate)   shift       469.9   508.4   38.5    259.0   281.9   22.9
=======================  ==========  ======  ======  ======  ======  ======  ======

Every bank instance sees the same skew, 28.3 ps at SS and 16.8 ps at FF (16.6
and 12.4 ps in release 1.3), from its own tree. The mean arrivals of the north
banks (u_bank_0, u_bank_2) and the south ones differ by 10 ps at SS and 1.6 ps
at FF, since the top's tree reaches their clock pins by different branches.
The spread over every group, 38.5 ps at SS (34.1 ps in release 1.3), bounds
the nominal skew of any path across a bank boundary.

The budgets of section 4 count from the mean arrival at the port registers, so
the core's registers on these interfaces should see their clock edge when the
block's port registers do, which is 492.2 ps at SS after the edge at the block's
clk pin (run 26).

5.3 SLVT Share
--------------

The SLVT share of the standard cells in the final netlists of run 26 (the
layouts of run 27) is given below, counted by the same script with the Liberty
areas. The bank is one instance, and the top holds the spine and four banks.
Taps and fillers are not counted; the spares are.

=====  =======  =====  =====  =========  ========  =====
Level  Cells    SLVT   Share  Area um2   SLVT um2  Share
=====  =======  =====  =====  =========  ========  =====
bank   29,057   303    1.0%   4,118.2    32.9      0.8%
spine  22,931   144    0.6%   3,396.5    15.0      0.4%
top    139,159  1,356  1.0%   19,869.3   146.5     0.7%
=====  =======  =====  =====  =========  ========  =====

Every level is far inside the specification's 25%. The floorplan check counts
SLVT at detailed placement, before the clock tree and the repairs, where the
share is higher (15.3% in the bank and 4.4% in the spine in run 26).

6 Reset
=======

rst_n is asynchronous, active low, and synchronized inside the block by two flops
(tobago_reset_sync). The spine and every bank take their reset from the same
register depth. The reset rules of the Tobago-BPU specification, section 10.2,
are summarized below, with edge 1 the first rising edge of clk at which the
synchronizer captures the new value of rst_n.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
minimum rst_n low time                 2 clk cycles
req_ready and upd_ready low            from edge 3 after rst_n falls
internal reset applied                 from edge 4 after rst_n falls
transfers at edges 1 to 3              accepted and lost
initialization sweep                   256 cycles, every table zeroed
ready outputs high                     registered at edge 259 after rst_n rises
first transfer                         edge 260 after rst_n rises
=====================================  ==========================================

The fetch unit and branch resolution need only wait for the ready outputs. A
reset of the clk domain is a reset of the whole block, and scan_clk carries no
state that needs a reset. The four-state reset check (make check-reset-x) found
no control output unknown after reset on the synthesized and final netlists of
both levels, and measured the ready edge at 259 on both netlists of the top
(runs 13, 15, 19 and 21). An access in the first cycle after reset is tested by the
testbench (+test=reset).

7 Power
=======

7.1 Feed Points and IR-Drop Share
---------------------------------

The block is one supply domain. The core's grid lands on the block's M9 straps,
which are its feed points. The top's mesh runs on M9 and M8 and reaches M7
straps over the whole block, which join the banks' M6 straps through vias. A
bank is fed over its own M6 straps. The specification's limit of 3% static IR
drop per rail is shared between the levels, because their drops add, and the
drop of the core's own grid above M9 is outside both shares. The shares and the
drops of run 26, whose layouts are those of run 27, are given below. They rest
on the given SRAM power and are estimates.

=====  =====  ========================  ========================
Level  Share  VDD drop (estimate)       VSS drop (estimate)
=====  =====  ========================  ========================
top    2%     0.95% (6.63 mV)           0.83% (5.84 mV)
bank   1%     0.34% (2.41 mV)           0.54% (3.77 mV)
=====  =====  ========================  ========================

Added per rail, the two levels read 1.29% on VDD and 1.37% on VSS against 3%
(run 26, estimate). Each sum adds the worst point of each level, so it bounds
the combined drop from above. The top's worst VDD point lies in u_bank_2 at
(117.6, 195.2) um and its worst VSS point in u_bank_1 at (80.4, 64.8) um. The
bank's worst VDD point lies at the macro T1 (8.4, 108.1) um and its worst VSS
point at a clock buffer at the north end of the channel beside T1 (19.5,
128.5) um.

7.2 Power Figures
-----------------

The power of run 26 comes from the activity of the testbench's sustained
workload (+test=workload, 4,701 ns of clk at 1,176 ps, 2.000 predictions per
cycle and 0.833 updates per cycle) at TT in func mode, without glitch power. The
macro power rests on the given SRAM power and the SRAM models' typical-only
views, so every figure below is an estimate.

==========================  ======================  ==========================
Part                        Power (estimate)        Notes
==========================  ======================  ==========================
one bank, total             48.3 mW                 bank run
one bank, macros            42.9 mW                 seven macros
one bank, clock network     1.2 mW
one bank, other logic       4.2 mW                  sequential and combinational
spine                       8.5 mW                  top run, block less four banks
block, total                201.8 mW                spine and four banks
==========================  ======================  ==========================

The block used 948.8 nJ over the workload, and one bank 227.2 nJ (run 26,
estimate), against 946.6 and 226.9 nJ in release 1.3. The spares take about
40 uW in a bank and 35 uW in the spine, nearly all of it the spare flops'
clock (section 12.1).

8 Memory BIST and Status
========================

BIST runs March C- on all 28 macros at once, at 850 MHz, and is started and read
through the update channel. It needs no test pin, and test_mode and scan_en stay
0. The procedure is as follows.

1. Wait until upd_ready is 1, and send a configuration packet (upd_data[1:0] = 2)
   with the BIST bit (upd_data[10]) set. The packet is accepted at edge C.
2. req_ready and upd_ready fall from edge C+1. Every request accepted before then
   still returns its prediction.
3. The sequencer waits for the lookups in flight, clears the fail flags and runs
   2,560 operations. The banks discard their queued commands and buffered writes.
4. Both ready outputs rise when the run ends, upd_ready only once an aging
   sweep started at edge C-1 has ended (Tobago-BPU interface, section 7.5). The
   testbench measured 2,576 cycles from edge C to upd_ready (runs 13, 15 and
   19), against the specification's limit of 3,500.
5. Send a status request (upd_data[1:0] = 3) for page 0 (upd_data[3:2] = 0). The
   response appears at edge S+2 for a request accepted at edge S.
6. Read the result from the response: bit 28 is set once a run has completed,
   bit 29 when it passed, and bit 7b+m of bits [27:0] is the fail flag of macro m
   (0 for T0, 1 to 6 for T1 to T6) of bank b.

Every table holds zeros after the run. An aging bit in the same packet is
ignored. Status page 1 gives the table enables, the stale repair count and the
claim count (Tobago-BPU interface, section 4.4). The testbench's BIST run
(+test=bist) starts BIST in mid-traffic, plants a stuck bit in one macro of one
bank and then in the base-table macro of every bank, and checks page 0 each time.

9 Scan
======

Every flop of the block is a scan flop on one of 100 chains, and no chain crosses
a partition boundary. Each bank has 19 chains and the spine 24. On the block's
ports, chain j of bank b is scan_in[19b+j] and scan_out[19b+j], and the spine's
chains take bits 76 to 99. The ports of the chains of u_bank_0 and u_bank_2 and
of the spine's chains 88 to 99 stand on the north edge, the rest on the south
edge (section 3.1); the spine's chains with north ports hold the northern half
of its flops. The chain lengths from the stitch reports of the layouts of run 27
are given below. The spare flops are on no chain (section 12.1).

==============================  ========================  ======  ==============
Chains                          Ports                     Flops   Flops in all
==============================  ========================  ======  ==============
bank b, chains 0, 10, 11        19b, 19b+10, 19b+11       175     525 per bank
bank b, other chains            19b+1 to 19b+18           174     2,784 per bank
spine                           76 to 88, 90, 91, 93,     173     3,287
                                95, 97, 98
spine                           89, 92, 94, 96, 99        172     860
block                           0 to 99                   n/a     17,383
==============================  ========================  ======  ==============

The longest chain holds 175 flops against the specification's limit of 200. Shift
runs with test_mode = 1, scan_en = 1, clk held low and scan_clk at 100 MHz, so a
full load takes 175 cycles (1.75 us). In test mode every macro's read data is
replaced by its collar's compactor word, so the logic around the macros is
controllable and observable by scan (Tobago-BPU specification, section 9.3).
Shift through all 100 chains of the block and the 19 of a bank was simulated on
the final netlists (make check-scan, run 27), and the testbench's scan run
(+test=scan) checks the block's function in test mode. The testbench's capture
run (+test=capture) checked 140 predictions through the compactors of all seven
macros of every bank on the final netlists (make check-capture-gate, run 27). No
test patterns are delivered. rst_n is pulsed after test mode, before functional
operation (Tobago-BPU interface, section 8).

10 Traffic Rules
================

The driving units must keep the rules of the Tobago-BPU interface, section 8.
The ones that bind the core's design are listed below.

- An update is accepted before the 64th request after the predicted request is
  accepted, or dropped; a prediction need not be updated.
- After a misprediction update accepted at edge U, the redirected request is
  offered no earlier than edge U+2.
- The metadata is returned unchanged, and no update refers to a prediction made
  before the last reset.
- Reserved fields are driven with 0.

Predictions have no back-pressure, so the fetch unit must take pred_valid in every
cycle. A status response is a one-cycle pulse and must be captured when it
appears. req_ready falls for one cycle at each claim, and for the whole of BIST
and of the reset and initialization sweep. upd_ready follows the banks' credits
and stays 0 for the whole of an aging sweep and of BIST. Updates that all touch
one macro of one bank are accepted at most one every two cycles after the first
four, because that macro takes no RMW read in the cycle after one (Tobago-BPU
specification, section 7.2).

11 Hand-Off Views
=================

make handoff builds both levels from RTL to GDS, applies the ECO of eco/ to the
top (section 12.3) and copies the views to build/handoff/. From release 1.5
the top's views are those of the ECO, and the bank's are release 1.4's. The
views are listed below.

=============================================  =========================================================
File                                           Content
=============================================  =========================================================
top/tobago_bpu.gds                             layout of the block, with the bank's layout merged in
top/tobago_bpu.lef                             abstract of the block, signal pins on M5 and M7
top/tobago_bpu_slow.lib, _typical, _fast       timing models of the block at SS, TT and FF, estimates
top/tobago_bpu_final.v                         final netlist of the top, banks as tobago_bank
top/tobago_bpu_slow.spef, _typical, _fast      parasitics of the top level, one file per corner
top/tobago_bpu_func.sdc, _bist, _shift         constraints by mode, as read after the clock tree
bank/tobago_bank.gds                           layout of the bank
bank/tobago_bank.lef                           abstract of the bank, signal pins on M4 and M6
bank/tobago_bank_slow.lib, _typical, _fast     timing models of the bank at SS, TT and FF, estimates
bank/tobago_bank_final.v                       final netlist of the bank
bank/tobago_bank_slow.spef, _typical, _fast    parasitics of the bank, one file per corner
bank/tobago_bank_func.sdc, _bist, _shift       constraints of the bank by mode
MANIFEST                                       commit, run and SHA-256 checksum of every view
=============================================  =========================================================

The MANIFEST names the commit that the views were built from, marked when the
checkout had local changes, the run given in HANDOFF_RUN, the ECO's patch and
the masks that it changes (M1 to M5 and V1 to V4; every other layer of the top
is release 1.4's).

Run 30 built the views of release 1.5 from commit f00ea01, and their checksums
are listed in run record 29. The bank's twelve views have run 27's checksums, and
of the top's the abstract is unchanged and the others are new. The netlists
leave out taps and fillers and hold the spares, the used ones included.

An ECO starts from release 1.4's routed databases and synthesized netlists
(build/bank/final.odb and synth.v, build/top/final.odb and synth.v), which are
not handed off but rebuilt from the checkout. The flow is deterministic at the
thread count that tools/tools.mk pins (4), and make check-base compares the
rebuilt base with the digests in eco/base_1.4.sha256, recorded from run 27's
build, before the ECO starts (section 12.3). Runs 26, 27, 29 and 30, each
built in a clean checkout, gave the same base, and runs 29 and 30 the same
ECO, checksum for checksum but for the dates in the top's merged GDS.

The SPEF files of the three corners hold the same extraction, because the
platform has one set of extraction rules, so the corners differ in cell delay
alone. Each level's timing model of a corner is written in a session that
loads that corner alone, since with several corners loaded the fast model took
the slow clock-to-output. Both levels' timing models are written with
test_mode at 0, so they serve func and bist, and the block's model takes the
bank's model of the same corner. Shift, at 10 ns, is timed through them too
and checked flat by the project's script (run 27, section 4.3). Every timing
model rests on the SRAMs' typical-only views, which the constraints derate by
10%, so the timing models of both levels are estimates.

12 Spare Cells and Metal-Only ECOs
==================================

12.1 Spare Cells
----------------

Both levels hold spare cells in their base layers from release 1.4, so that a
change of function can be made in metal alone on the base layers of any
release from 1.4 on. The clusters, their contents and the rules that keep them
are given in section 12.4 of the specification. The table gives them by level
as built in run 26 (estimates for power).

========================================  ==================  ==================
Figure                                    tobago_bank         tobago_bpu
========================================  ==================  ==================
clusters                                  24 basic            8 status, 18 basic
spare cells (ties included)               552                 766
spare flops                               48                  68
share of the level's standard cells       1.9%                3.3%
spare area                                64.4 um2            89.5 um2
largest reach from a register             16.0 um             15.3 um
95th percentile of the reach              13.2 um             11.7 um
fullest routing layer over a cluster      97.5% (M5)          80.7% (M5)
spare flops' clock, against their leaf    -1.2 to +1.8 ps     -2.3 to +1.9 ps
power of the spares                       40 uW               35 uW
========================================  ==================  ==================

The spare flops draw their clock's internal power (0.8 uW each), which is
nearly all of the spares' power; the gates and ties only leak. Every spare
flop is on the leaf of its nearest ungated register, so an ECO flop is timed
like its neighbours. The spine's share is above 3% because its eight status
clusters at the south end are sized for status page 2 (run record 25).

make report-spares checks the spares at both levels on the build: the kinds
and clusters, the reach of every register against 20 um, the ties of every
input and the open outputs, the final database and netlist against the
floorplan (every spare present, unchanged in cell, place and orientation, and
fixed), and the global-route use over each cluster against 100% of the
capacity that the router's adjustment leaves. make signoff runs it with the
other own checks. The pictures of both levels mark the clusters
(build/bank/bank_spares.png, build/top/top.png, build/top/spine.png).

12.2 ECO Stage
--------------

A change is written as a patch against the repository, which the stage applies
to a copy of the sources, so that the release's RTL and scripts stay as they
are and make rebuilds the base from them. It starts from a routed level of a
release build:

    make eco ECO_PATCH="CHANGE.patch" ECO_LEVEL=top ECO_BASE=build

The stage works in build/eco_top (or build/eco_bank) and runs these steps.

1. The patched copy is synthesized with the release's synthesis script. This
   is the ECO netlist.
2. The ECO netlist is compared with the base's synthesized netlist, register
   by register, by function. New registers and changed next states are the
   points of the change. The patch is the logic between those points and nets
   of the base that compute the same function (taps). A changed register
   whose old next state implies the new one keeps its old D net and takes
   only the difference through an OR.
3. The patch is mapped onto the spare kinds alone, with no clock gate, several
   times with different kinds barred. The mapping that the fewest clusters
   near the patch can hold is kept and proved equal to the ECO netlist by a
   miter of the base netlist with the patch.
4. The router reads the base's routed database, puts each patch cell on the
   free spare of its kind nearest its pins and improves the choice by moves
   and swaps, cuts the ties, connects the pins, moves the changed registers'
   D pins, and destroys and reroutes only the touched nets. Every touched net
   is held to M2 to M5 (ECO_TOP_LAYER) by a layer range of its own, and a
   tapped net that runs above M5 in the base is replaced by the buffered copy
   of its signal, at or below M5, whose driver is nearest the patch. Hold is
   checked at the patch's ends, and a spare BUFx2 is wired in where an end
   would miss. No cell is added, removed, resized or moved, and the stage
   fails if any instance differs from the base in name, cell, place,
   orientation or status.
5. Timing views, parasitics, timing reports and the GDS are written by the
   release's own scripts.

signoff/tobago_bpu_eco.toml is the sign-off configuration of an ECO at the
top, with the specification's limits of the release. Its [frozen] table
compares the result with the base's routed DEF and keeps the base layers, the
pins, the outline, the ports and the clock tree, and every layer from V5 up.
M1 to M5 and V1 to V4 change, since the router rewires the touched nets from
their pin access up. Its goals bound the cells added, removed, resized and
moved to 0 and the rerouted nets to 200.

An ECO flop uses a spare flop, whose SI and SE stay tied, so it is not
scanned and is listed with its ECO. Spare flops run on the ungated clock, so
an ECO register with an enable takes it in gates.

The stage was rehearsed on status page 2 on the candidate build of release
1.4 (run record 25), and release 1.5 makes that change (section 12.3).

12.3 Release 1.5: Status Page 2
-------------------------------

Release 1.5 is status page 2 (Tobago-BPU specification, section 8.5) made as a
metal-only ECO on the base layers of release 1.4. The RTL, testbench, model,
constraints and flow scripts of release 1.4 are kept unchanged, and the change
of RTL, model and tests is the patch eco/status_page_2.patch. make signoff runs
the steps below from a clean checkout.

1. make bank top rebuilds release 1.4's base of both levels.
2. make check-base compares the rebuilt base with the digests of run 27's
   build in eco/base_1.4.sha256 (components, die and rows, pins, power grid,
   routing and other DEF statements, final netlist, at each level). A
   difference fails the release.
3. make eco applies the patch to a copy of the sources in build/eco_top/source
   and runs the ECO stage (section 12.2) on build/top.
4. make handoff copies the bank's views and the ECO's top views.
5. The sign-off runs on signoff/tobago_bank.toml, signoff/tobago_bpu.toml
   (the base) and signoff/tobago_bpu_eco.toml (the ECO), each in full.
6. The own checks run on the base (make check-scan and the others) and on the
   ECO's top (make check-eco-own).

To apply a patch to another base, point ECO_BASE at that base's build folder
(which holds bank/ and top/) and name the patch:

    make eco ECO_BASE=DIR ECO_PATCH=eco/CHANGE.patch

ECO_TOP_LAYER (M5) is the highest layer that the change's nets may use.

The ECO takes 123 spares in the eight status clusters c00 and c02 to c07, as
given below with the share of each kind that those clusters hold. No kind
takes more than half.

=======  ====  ===============  =====
Kind     Used  Status clusters  Share
=======  ====  ===============  =====
flop     16    32               50%
or2      28    64               44%
inv1     21    48               44%
oai21    20    40               50%
aoi21    16    40               40%
and2     10    32               31%
nand2    4     8                50%
nor2     3     8                38%
inv2     2     8                25%
oai22    2     8                25%
xnor2    1     8                13%
=======  ====  ===============  =====

After the ECO, 591 spares of the spine are free (52 flops), 21 of the 26
clusters still hold every kind, and c04 and c05 hold 9 free cells each. The
inventory by kind and cluster is written by make report-spares-eco
(build/checks_own/eco/spares_top.rpt, sections 8 and 9). The largest distance
from a register to a cluster that still holds every kind is 22.95 um, above
the 20 um of the specification's spare grid, so a next change at the spine's
south end will reach further.

The ECO's 16 registers, the two counts, sit on spare flops (named
spare_cNN_flop_K) and are not scanned. They are 0.38% of the top's 4,163 flops
after the ECO. A stuck-at fault in them or in the 107 gates that feed them is
seen only by a functional test that reads page 2.

=========================  ==========================================
Register                   Spare flops (prefix spare dropped)
=========================  ==========================================
mispredict_count[7:0]      c04_flop_1, c02_flop_2, c02_flop_3,
                           c05_flop_1, c05_flop_2, c05_flop_0,
                           c04_flop_2, c07_flop_0 (bits 0 to 7)
dropped_count[7:0]         c03_flop_2, c03_flop_3, c03_flop_0,
                           c03_flop_1, c05_flop_3, c04_flop_3,
                           c02_flop_1, c02_flop_0 (bits 0 to 7)
=========================  ==========================================

13 The 1 GHz Speed Grade
========================

Tobago-BPU is also built as a 1 GHz speed grade, a second implementation of
release 1.5's function, status page 2 included, with clk at 1,000 ps in func and
bist (Tobago-BPU specification, section 14). The grade keeps the module names,
outlines, pins, modes and clock structure of release 1.5, and its scan_clk stays
at 100 MHz. Each grade's views are built into a folder of their own, as given
below.

=======  ===================  ==================  =======================================
Grade    Views                Built by            Sign-off configurations
=======  ===================  ==================  =======================================
850 MHz  build/handoff        make handoff        tobago_bank, tobago_bpu, tobago_bpu_eco
1 GHz    build/handoff_1ghz   make handoff-grade  tobago_bank_1ghz, tobago_bpu_1ghz
=======  ===================  ==================  =======================================

Each folder holds the views of section 11 and a MANIFEST with the SHA-256
checksum of every view. The first lines of the grade's MANIFEST name the grade
and its clocks, then the commit and the run that built the views. The grade's
constraints of each mode (tobago_bank_func.sdc, _bist and _shift, and the same
for tobago_bpu) carry the 1 GHz budgets. The grade's top is built with status
page 2 in its RTL and has no metal-only ECO.

Both grades share module names, outlines and pins, so the views of one grade
can be read in place of the other's without an error. A top must take the bank
views and the sign-off run of its own grade, and the checksums in each MANIFEST
tell the two grades' views apart.

The grade's port budgets are given in the Tobago-BPU specification, section
14.2 for the block and section 14.3 for the banks. Each external delay keeps
the share of the period that the 850 MHz budget of section 4.1 gives, because
the fetch unit and branch resolution run on the same 1 GHz clock.

14 Sign-Off Status and Known Weaknesses
=======================================

The block is signed off at release 1.6, at 850 MHz (release 1.5's build) and
as the 1 GHz grade (section 13). Run 33, make signoff from a clean checkout of
commit 3710782 with the sign-off's release bars (--release), gave the results
below for each configuration. The last three sign-offs and the own checks ran
by hand in the same build with the recipe's own commands, because the make at
the loaded machine's pace would not have ended within the working session (run
record 32). The sign-off command refuses --record and --release in one run, so
run 29 (commit 8bc3b00) wrote the 850 MHz figures to runs/signoff.csv and run 32
(commit 688f717) the grade's, each with the same build inputs, and run 33
compared its own with them. Both grades have dies of 11,188 um2 for the bank
and 51,594 um2 for the top, against the specification's 11,250 and 51,800 um2.

=================  ============  ======  ====================
Configuration      Verdict       Passed  Open or failed
=================  ============  ======  ====================
tobago_bank        SIGNOFF PASS  29      none
tobago_bpu         SIGNOFF PASS  30      none
tobago_bpu_eco     SIGNOFF PASS  31      none
tobago_bank_1ghz   SIGNOFF PASS  29      none
tobago_bpu_1ghz    SIGNOFF PASS  30      none
own checks         pass          9       none
own checks, 1 GHz  pass          9       none
=================  ============  ======  ====================

The own checks at 850 MHz are the base check against release 1.4, and scan
shift, the four-state reset check, flat timing at both corners, BIST through
every partition, capture through every collar, the floorplan and scan rules
and the spare report, on the final netlists and databases of the base and of
the ECO's top. Flat timing gave +15.7 ps of hold slack at FF in every mode and
+54.1 ps of setup slack at SS on both tops. The grade's own checks are the
same, on its final netlists and databases, with the SLVT share of both final
netlists in place of the base check. Flat timing gave +14.6 ps of hold and +44.1 ps of setup at 1 GHz
(section 4.3, estimates). The sign-off samples DRC windows, 36 of the bank's
126 and 108 of the top's 540. Draws with seeds 1 to 6 on the ECO's top cover
every window that holds an ECO wire (run record 29). The grade's bank was drawn
with seeds 1 to 3 (76 of 126 windows), and its top has the sign-off's sample
alone (run record 32). The sign-off's pending list holds no item. The known
weaknesses are listed below.

- The ECO's setup slack is +55.7 ps, 3.5 ps below the base's +59.2 ps, which
  is below release 1.3's +66.3 ps. The worst path is the reset input's
  maximum delay, which counts from the clock of the register that the port
  delays take as their reference (section 4.3); the ECO's wires moved that
  choice to a register clocked 3.5 ps later (run record 28).
- The ECO changes M1 to M5 and V1 to V4, and its 16 flops are not scanned
  (section 12.3). No sign-off configuration exists for an ECO of the bank.
- The page 2 cases of the testbench run at the end of six of its twelve runs,
  because the sign-off takes twelve runs at most. An increment of the page 2
  counts at edge U+2 instead of U+1 cannot be seen at the ports.
- The spine's spares are 3.3% of its cells, above the 3% usually planned,
  because the status clusters carry the kinds that status page 2 needs twice
  over, and the bank's clusters lie under global-route use of up to 97.5% of
  the capacity that the router's adjustment leaves (run record 25).
- The ASAP7 tie cells carry markers of two rules that the sign-off does not
  judge, LIG.LISD.S.7 and V0.S.1, in their own layouts (ten in each tie cell,
  the same in every one drawn), so every cluster has them.
- The bank's setup slack is +73.9 ps, against +90.5 ps in releases 1.1 and
  1.2. On the smaller outline of release 1.3 the routes that cross the macro
  columns fill M6 over the middle column to 97.2% at global route (run record
  22).
- The mutant checks caught 28 of 30 and 17 of 20 mutants in the bank (93.3%
  and 85%, against 85% and 70%) and 28 of 30 and 19 of 20 at the top (93.3%
  and 95%). The bank's survivors are a reset term of the flush that the reset
  sweep hides, a macro's memory enable stuck at 1, whose extra reads nothing
  takes, and the test-mode condition of the compactor's capture. The top's are
  the clear term of a lookup read from memory, which no port can see, because
  a flush and a lookup never meet outside the first reset cycle, an inverted
  age bit between two buffer entries, and a miss count whose inverted bit still
  reaches 7 at the eighth miss (run records 16, 19, 21 and 23).
- The testbench does not see a macro that holds its clean rows while the
  queue head does not need it, which costs lookups but no result, nor a
  drain-row bit stuck at the value that the buffer run's rows give that bit.
- A claim at a loop's start remains possible while the history of T5 or T6
  fills and their rows change in every cycle. One of 240 workload seeds from
  61 to 300 gave one (run record 16). A claim is the specification's bound in
  that case (section 7.4 of the specification).
- A one-request loop with repairs inside it (the testbench's loop run with
  repairs left on: 24 older updates outstanding at entry, then 800 cycles of one
  request, type 1 updates at least 12 cycles apart, 14 to 18 repairs a run)
  accepted 0.711 to 0.804 updates per cycle over seeds 1 to 10 (mean 0.770)
  with the held clean rows (run record 21), against 0.709 to 0.821 on the RTL
  of run 15, so some seeds fall under the 0.75 of the sustained workload.
  0.711 is not the floor of such loops. Of 159 loops of this kind with 14 to
  18 repairs, drawn by a loop generator outside this testbench, 35 (about one
  in five) fell under 0.75, and the lowest accepted 0.650 with upd_ready at 0
  in 271 of its 800 cycles (mean 0.780). The rate depends on the tables that
  a loop's allocations reach and on how often its history changes, not on the
  repair count alone. The locked testbench cannot select this
  case: its loop run turns repairs off, and no plusarg turns them on, so it was
  measured with a scratch copy that leaves them on, as in run 11. The locked
  testbench's own loop run, without repairs, gave 0.816 to 0.830 (mean 0.825)
  on the same seeds. The cause is explained in run record 11: an
  update that allocates needs two RMW reads, and a change of the loop's history
  makes the lookups read the tagged macros for up to 96 cycles, during which
  commands for those macros wait and upd_ready falls. No fix was tried.
- An aging sweep holds upd_ready at 0 until its last row is sent. Each bank
  sends one RMW read a cycle and the sweep reads six macros at each of 256 rows,
  so it takes at least 1,536 cycles, and longer under lookup traffic. No run
  records its length.
- The SRAM models have typical-only views, so every figure that rests on them
  (bank timing, flat timing, the timing models of both levels, power, IR drop)
  is an estimate.
- make handoff builds no scan test patterns (section 9).
