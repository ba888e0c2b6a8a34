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
runs folder. Run 24 is the latest whole sign-off run at both levels, made by
make signoff from a clean checkout of commit 63e2899 (release 1.3) with the
sign-off's release bars, and both levels are signed off. Release 1.3 changed
the bank's outline and halos, both levels' repairs and the top's outline; the
RTL and testbench are those of release 1.1, so behavioural figures from
earlier runs hold unchanged, and layout figures are those of run 24 or of its
record run 23, whose build is the same.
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
edge. The pin counts of the block's abstract of run 24 are given below.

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
the south half. The pin counts of the bank's abstract of run 24 are given
below.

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
from one. The budgets are set against the mean clock arrival at the port
registers, with 35 ps setup uncertainty and 8 ps hold uncertainty. They assume a
BUFx4_ASAP7_75t_R driving each input and 5 fF on each output, and the minimum
delay of every port is 0. The budgets of the specification's limits are given
below, where the internal share is the period less the external delay and the
setup uncertainty.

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
and MY), because its pins always face the spine and every bank port meets a port
register on both sides. The budgets of signoff/tobago_bank.toml are given below.
The driver and load are those of the block's ports.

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
parasitics of both. In run 24 it found no negative slack at either corner. The
worst path across each bank instance's boundary is given below, setup at SS and
hold at FF. The bank's side of every path counts the SRAMs' clock pins from
their typical-only views, so the figures are estimates.

=========  ===================  ===================  ===================
Instance   Setup at SS          Hold at FF           Hold at FF
           func, bist           func, bist           shift
=========  ===================  ===================  ===================
u_bank_0   +255.4 ps            +53.5 ps             +53.5 ps
u_bank_1   +202.2 ps            +43.9 ps             +42.9 ps
u_bank_2   +270.2 ps            +52.5 ps             +52.5 ps
u_bank_3   +157.7 ps            +40.8 ps             +34.0 ps
=========  ===================  ===================  ===================

Every setup path runs from the spine's bank steering register
(u_hash.lookup_bank_block) to a lookup register of the bank. The functional
hold paths of u_bank_0 and u_bank_2 run from a bank's response counter to the
return crossbar (u_return_xbar.block_counter), and those of u_bank_1 and
u_bank_3 from a collar's BIST fail flag to the status register
(u_config.status_data). In shift the worst hold paths of u_bank_1 and u_bank_3
run from scan_in into the bank's chains, and the setup slack of every boundary
is above 5.3 ns. In run 21 (release 1.2) the setup figures were +94.8 to
+222.8 ps and the hold figures +37.6 to +96.8 ps; the hold repair of release
1.3 no longer pads these paths past what they need.

4.3 Timing Closure
------------------

The worst slack of each level's sign-off run and of the flat timing script is
given below. BIST gives the functional figures, except for the bank's setup
slack, which is +70.9 ps in BIST. The setup slack in shift is above 5.3 ns at
every level.

================================  ==========  ==========  ==========  ==========
Timing                            Setup, SS   Hold, SS    Hold, FF    Hold, FF
                                  func        func        func        shift
================================  ==========  ==========  ==========  ==========
bank, run 24 (estimate)           +70.4 ps    +27.9 ps    +13.4 ps    +13.4 ps
top, run 24                       +66.3 ps    +37.9 ps    +17.5 ps    +17.5 ps
flat, run 24 (estimate)           +48.3 ps    +26.9 ps    +12.6 ps    +12.6 ps
================================  ==========  ==========  ==========  ==========

The bank's rows and the flat ones count the SRAMs' clock pins, so they are
estimates. The bank's worst setup path ends at an SRAM's pins, both alone and
flat, and its worst hold path is a scan connection in the write-back buffer
(u_buffer.g_slot[4].clean_row to u_buffer.g_entry[0].row_q), which is also
the flat worst hold path, in u_bank_0. The bank's setup slack fell from
+90.5 ps in release 1.2: its routes across the macro columns are fuller on the
smaller outline (run record 22). The top's worst setup path is rst_n into
the reset synchronizer, which set_max_delay bounds to one period, and its worst
hold path a scan link between two registers of u_select. Flat, the worst path from the block's inputs has +20.1 ps of
hold slack at FF (+18.8 ps in shift), and the worst path across each bank
boundary has at least +34.0 ps.

Hold is repaired by class of path (run record 22). Inside the spine, to the
banks and on the scan links the repair at global route aims at 20 ps, because
detailed routing took at most 17 ps from such a path near the margin. Paths
from the block's inputs get 10 ps more, for flat timing, which counts the
port delays from the mean arrival of every register. Both levels read their
constraints once the parasitics are estimated, so that the port delays count
from a register of the estimated tree. The hold buffers of each level by class
of path are given below (make report-hold, build of run 24, release 1.2 in
brackets).

=====================  ================  ================
Class                  Bank              Spine
=====================  ================  ================
block input ports      747 (985)         874 (944)
bank boundaries        n/a               52 (247)
scan shift             713 (702)         1,699 (5,938)
functional             71 (41)           65 (1,819)
all                    1,531 (1,728)     2,690 (8,948)
standard cells         27,665 (27,979)   21,794 (27,919)
=====================  ================  ================

Standard cells count no taps or fillers. The spine's buffers on input paths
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
low in each mode (scan_clk in func and bist, clk in shift). The timing
constraints assume both.

5.2 Insertion Delay and Skew
----------------------------

The top's tree is balanced so that the banks' registers, counted through each
bank's own latency, arrive close to the spine's. The mean clock arrival at the
port registers, as the sign-off command measured it at each level, is given
below. It counts from the clock pin of the level, and the figures are those of
run 24 (release 1.2, run 21, in brackets).

==========================================  ===================  ===================  ===================
Figure                                      SS                   TT                   FF
==========================================  ===================  ===================  ===================
block, clk pin to port registers            488.5 ps (512.2)     342.1 ps (355.3)     259.2 ps (266.5)
block, scan_clk pin to port registers       488.2 ps (512.0)     341.5 ps (354.7)     258.5 ps (265.9)
bank, clk pin to port registers (estimate)  274.7 ps (281.3)     196.4 ps (202.9)     151.9 ps (158.0)
==========================================  ===================  ===================  ===================

The largest distance of a port register's arrival from the mean is 13.7 ps at
the top and 17.0 ps in the bank at SS, and 15.7 ps and 10.9 ps at FF, against
the sign-off command's limit of 58.8 ps. At every corner the top's farthest port
register is update_valid's, clocked before the mean. The largest clock slew at
a register is 38.0 ps at the top and 28.3 ps in the bank, at TT. The bank's
figures count the SRAMs' clock pins from their typical-only views and are
estimates. The top's insertion delay fell by about 24 ps at SS from release
1.2, with 6,125 fewer cells in the spine's rows (57.1% used against 64.5%).

Timed flat, with the final netlists and parasitics of both levels, the port
registers of each bank instance and of the spine see the insertion delay and
skew given below (make report-clocks, on the build of run 23). Arrival is the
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
u_bank_0 (estimate)      func, bist  464.7   481.3   16.6    251.9   264.3   12.4
u_bank_0 (estimate)      shift       466.1   482.7   16.6    252.2   264.6   12.4
u_bank_1 (estimate)      func, bist  465.2   481.8   16.6    250.0   262.4   12.4
u_bank_1 (estimate)      shift       466.6   483.2   16.6    250.3   262.7   12.4
u_bank_2 (estimate)      func, bist  464.8   481.4   16.6    252.1   264.5   12.4
u_bank_2 (estimate)      shift       466.2   482.8   16.6    252.4   264.8   12.4
u_bank_3 (estimate)      func, bist  465.5   482.1   16.6    250.3   262.7   12.4
u_bank_3 (estimate)      shift       466.9   483.5   16.6    250.5   262.9   12.4
spine, block ports       func, bist  486.4   497.6   11.2    249.2   270.8   21.6
spine, block ports       shift       487.8   499.0   11.2    249.5   271.1   21.6
spine, toward the banks  func, bist  483.8   498.8   15.0    249.2   270.7   21.5
spine, toward the banks  shift       485.2   500.2   15.0    249.5   271.0   21.5
every group (estimate)   func, bist  464.7   498.8   34.1    249.2   270.8   21.6
every group (estimate)   shift       466.1   500.2   34.1    249.5   271.1   21.6
=======================  ==========  ======  ======  ======  ======  ======  ======

Every bank instance sees the same skew, 16.6 ps at SS and 12.4 ps at FF (28.7
and 13.9 ps in release 1.2), from its own tree. Their mean arrivals differ by
up to 0.8 ps at SS and 2.1 ps at FF. The spread over every group, 34.1 ps at
SS (45.8 ps in release 1.2), bounds the nominal skew of any path across a bank
boundary. The spine's port registers spread over 21.6 ps at FF, between the
update port registers at the south end, clocked 5 ps before the spine's mean
(250.1 against 255.4 ps), and the request port registers at the north end,
6 ps after it (261.6 ps). Release 1.2 described the update port registers as
clocked 30 ps late. They were 6 ps early then too; the flow had chosen the
port delays' reference register before any parasitics, and the 30 ps were
that register's error and the derates (run record 22).

The budgets of section 4 count from the mean arrival at the port registers, so
the core's registers on these interfaces should see their clock edge when the
block's port registers do, which is 488.5 ps at SS after the edge at the block's
clk pin (run 24).

5.3 SLVT Share
--------------

The SLVT share of the standard cells in the final netlists of run 23 is given
below, counted by the same script with the Liberty areas. The bank is one
instance, and the top holds the spine and four banks. Taps and fillers are not
counted.

=====  =======  =====  =====  =========  ========  =====
Level  Cells    SLVT   Share  Area um2   SLVT um2  Share
=====  =======  =====  =====  =========  ========  =====
bank   27,665   471    1.7%   3,996.9    48.5      1.2%
spine  21,794   38     0.2%   3,267.2    4.0       0.1%
top    132,454  1,922  1.5%   19,254.9   198.0     1.0%
=====  =======  =====  =====  =========  ========  =====

Every level is far inside the specification's 25%. The spine holds 6,125
cells fewer than in release 1.2 (27,919), nearly all of them hold buffers
(section 4.3). The floorplan check counts SLVT at detailed placement, before
the clock tree and the repairs, where the share is higher (15.0% in the bank
and 4.8% in the spine on the build of run 23).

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
drops of run 24 are given below. They rest on the given SRAM power and are
estimates. The smaller block of release 1.3 keeps the spine's grid, and the
top's worst drop went from 1.03% (run 21) to 0.95%.

=====  =====  ========================  ========================
Level  Share  VDD drop (estimate)       VSS drop (estimate)
=====  =====  ========================  ========================
top    2%     0.95% (6.63 mV)           0.83% (5.83 mV)
bank   1%     0.37% (2.60 mV)           0.50% (3.52 mV)
=====  =====  ========================  ========================

Added per rail, the two levels read 1.32% on VDD and 1.33% on VSS against 3%
(run 24, estimate). Each sum adds the worst point of each level, so it bounds
the combined drop from above. The top's worst VDD point lies in u_bank_2 at
(117.6, 195.2) um and its worst VSS point in u_bank_1 at (80.4, 64.8) um. The
bank's worst VDD point lies at an input buffer near its north-east corner
(85.7, 128.3) um and its worst VSS point at the north end of the channel beside
T1 (18.6, 127.4) um.

7.2 Power Figures
-----------------

The power of run 24 comes from the activity of the testbench's sustained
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
one bank, other logic       4.1 mW                  sequential and combinational
spine                       8.3 mW                  top run, block less four banks
block, total                201.4 mW                spine and four banks
==========================  ======================  ==========================

The block used 946.6 nJ over the workload, and one bank 226.9 nJ (run 24,
estimate). In run 21 the block took 202.5 mW; the spine's hold buffers that
release 1.3 removed account for most of the difference.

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
4. Both ready outputs rise when the run ends. The testbench measured 2,576
   cycles from edge C to upd_ready (runs 13, 15 and 19), against the
   specification's limit of 3,500.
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
of its flops. The chain lengths from the stitch reports of the layouts of run 24
are given below.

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
the final netlists (make check-scan, run 24), and the testbench's scan run
(+test=scan) checks the block's function in test mode. The testbench's capture
run (+test=capture) checked 140 predictions through the compactors of all seven
macros of every bank on the final netlists (make check-capture-gate, run 24). No
test patterns are delivered.

10 Traffic Rules
================

The driving units must keep the rules of the Tobago-BPU interface, section 8.
The ones that bind the core's design are listed below.

- The update of a prediction is accepted before the 64th request after the
  predicted request is accepted.
- After a misprediction update accepted at edge U, the redirected request is
  offered no earlier than edge U+2.
- The metadata is returned unchanged, and no update refers to a prediction made
  before the last reset.
- Reserved fields are driven with 0.

Predictions have no back-pressure, so the fetch unit must take pred_valid in every
cycle. A status response is a one-cycle pulse and must be captured when it
appears. req_ready falls for one cycle at each claim, and for the whole of BIST
and of the reset and initialization sweep. upd_ready follows the banks' credits
and stays 0 for the whole of an aging sweep and of BIST.

11 Hand-Off Views
=================

make handoff builds both levels from RTL to GDS and copies their views to
build/handoff/. The views are listed below.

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
checkout had local changes, and the run given in HANDOFF_RUN. Run 24 built the
views from commit 63e2899 (release 1.3); their checksums are listed in run
record 23, and every view of both levels is new, since the bank's outline
changed. The netlists leave out taps and fillers.

The SPEF files of the three corners hold the same extraction, because the
platform has one set of extraction rules, so the corners differ in cell delay
alone. Each level's timing model of a corner is written in a session that
loads that corner alone, since with several corners loaded the fast model took
the slow clock-to-output. Both levels' timing models are written with
test_mode at 0, so they serve func and bist, and the block's model takes the
bank's model of the same corner. Shift, at 10 ns, is timed through them too
and checked flat by the project's script (run 24, section 4.3). Every timing
model rests on the SRAMs' typical-only views, which the constraints derate by
10%, so the timing models of both levels are estimates.

12 Sign-Off Status and Known Weaknesses
=======================================

The block is signed off at release 1.3. The results of run 24, make signoff
from a clean checkout of commit 63e2899 with the sign-off's release bars
(--release), are given below at each level. The sign-off command refuses
--record and --release in one run, so run 23, on commit 6093ed8 with the same
build inputs, wrote the 16 figures of the bank and 17 of the top to
runs/signoff.csv first, and run 24 compared its own with them. The bank's die
area is 11,188 um2 against the specification's 11,250 um2, and the top's
51,594 um2 against 51,800 um2.

=============  ============  ======  ==========================================
Level          Verdict       Passed  Open or failed
=============  ============  ======  ==========================================
tobago_bank    SIGNOFF PASS  29      none
tobago_bpu     SIGNOFF PASS  30      none
own checks     pass          7       none
=============  ============  ======  ==========================================

The own checks are scan shift, the four-state reset check, flat timing at both
corners, BIST through every partition, capture through every collar, and the
floorplan and scan rules at both levels, all on the final netlists. The top's
check of its hardened bank passed, because the bank's run gave PASS. Flat
timing gave +12.6 ps of hold slack at FF in every mode and +48.3 ps of setup
slack at SS (section 4.3, estimates). The sign-off samples DRC windows, 36 of
the bank's 126 and 108 of the top's 540; the draws with seeds 1 to 4 at each
level are listed in run record 23. The sign-off's pending list holds no item.
The known weaknesses are listed below.

- The bank's setup slack is +70.4 ps, against +90.5 ps in releases 1.1 and
  1.2. On the smaller outline the routes that cross the macro columns fill
  M6 over the middle column to 97.2% at global route (91.1% before), so the
  shorter wires gave no margin back (run record 22).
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
- A one-request loop with repairs inside it accepted 0.711 to 0.804 updates per
  cycle over seeds 1 to 10 (mean 0.770) with the held clean rows (run record
  21), against 0.709 to 0.821 on the RTL of run 15, so some seeds fall under
  the 0.75 of the sustained workload. The locked testbench cannot select this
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
