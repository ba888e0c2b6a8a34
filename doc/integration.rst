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
runs folder. Run 15 is the latest whole sign-off run at both levels, made by
make signoff from a clean checkout of commit bfd3f15 with the figures recorded.
Its bank layout is bit-identical to that of run 13 (commit 4eede42), and its top
was rebuilt with the hold repair at global route raised to 30 ps, which put in
7,333 hold buffers. Bank figures that did not change cite runs 13 and 15.
Figures that rest on the SRAM models, which have typical-only views, or on the
SRAM power that the requirements give (4 mW per 256x64 macro, 2 mW per 256x32
macro) are marked as estimates.

2 Outline and Placement
=======================

2.1 Outline
-----------

The block is a rectangle with a north-south spine between two columns of banks.
Both outlines are fixed in the layout scripts (Tobago-BPU specification, section
12). Their sizes are given below.

=========================  ======================  ============
Item                       Size                    Area
=========================  ======================  ============
block (tobago_bpu)         208.872 x 272.700 um    56,960 um2
bank (tobago_bank)         89.424 x 132.300 um     11,831 um2
spine                      30.024 um wide          n/a
channel between two banks  8.052 um high           n/a
=========================  ======================  ============

2.2 Bank Placement
------------------

The banks of the west column are placed as drawn and those of the east column
are mirrored, so every bank's port edge faces the spine. Their placement is given
below, with the lower-left corner in block coordinates.

==========  ==========  ===========  ========================
Instance    Position    Orientation  Lower-left corner (um)
==========  ==========  ===========  ========================
u_bank_0    north-west  R0           (0.000, 140.352)
u_bank_1    south-west  R0           (0.000, 0.000)
u_bank_2    north-east  MY           (119.448, 140.352)
u_bank_3    south-east  MY           (119.448, 0.000)
==========  ==========  ===========  ========================

The spine spans x = 89.424 to 119.448 um. Standard cells sit in the spine only,
in rows that keep 1.08 um clear of the banks. The channels between the banks are
plain channels and hold no cells.

3 Pins and Layers
=================

3.1 Block Pins
--------------

Every signal pin lies within the spine's rows, from x = 90.504 to 118.368 um,
because the banks block M1 to M6 and the block has no horizontal signal layer
above them. Requests and predictions face the fetch unit on the north edge, and
updates, status, clocks, reset and test ports face branch resolution on the south
edge. The pin counts of the block's abstract of runs 13 and 15, which are the
same, are given below.

=====  ==============================================  =====  =====  =====
Edge   Ports                                           M5     M7     Pins
=====  ==============================================  =====  =====  =====
north  req_valid, req_ready, req_addr_0, req_addr_1,   175    132    307
       pred_valid, pred_taken_*, pred_hit_*,
       pred_meta_*
south  upd_valid, upd_ready, upd_data, status_valid,   223    177    400
       status_data, clk, scan_clk, rst_n, test_mode,
       scan_en, scan_in, scan_out
=====  ==============================================  =====  =====  =====

The supply pins are the block's M9 straps (VDD 32 shapes, VSS 33 shapes), 1.6 um
wide in VDD and VSS pairs at a pitch of 6.4 um, over the full height of the block.
The abstract also shows short VDD and VSS shapes on M8 and M6 at the east and
west edges, where the top's straps end.

The fetch unit's request and prediction registers should be placed close to the
north edge and branch resolution close to the south edge, because the port
budgets of section 4 leave the outside little time for wire.

3.2 Bank Pins
-------------

A bank has every signal pin on its port edge, which is the east edge as drawn
(x = 89.38 um) and faces the spine in both orientations. The lookup and response
ports take the north half of that edge, toward the fetch unit, and the rest take
the south half. The pin counts of the bank's abstract of runs 13 and 15 are
given below.

======  =======================================================  =====  =====  =====
Half    Ports                                                    M4     M6     Pins
======  =======================================================  =====  =====  =====
north   lookup_*, response_*                                     146    90     236
south   update_*, credit_*, bist_*, clk, sync_rst_n, test_mode,  113    53     166
        scan_en, scan_in, scan_out
======  =======================================================  =====  =====  =====

A bank's supply pins are its M6 straps, 25 each of VDD and VSS (75 shapes each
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
parasitics of both. In run 15 it found no negative slack at either corner. The
worst path across each bank instance's boundary is given below, setup at SS and
hold at FF. The bank's side of every path counts the SRAMs' clock pins from
their typical-only views, so the figures are estimates.

=========  ===================  ===================  ===================
Instance   Setup at SS          Hold at FF           Hold at FF
           func, bist           func, bist           shift
=========  ===================  ===================  ===================
u_bank_0   +210.7 ps            +85.1 ps             +61.2 ps
u_bank_1   +177.4 ps            +71.9 ps             +24.9 ps
u_bank_2   +149.1 ps            +88.7 ps             +49.9 ps
u_bank_3   +173.4 ps            +84.3 ps             +25.4 ps
=========  ===================  ===================  ===================

Every setup path runs from the spine's bank steering register
(u_hash.lookup_bank_block) to a lookup register of the bank. The functional
hold paths of u_bank_0 and u_bank_2 run from the spine's lookup valid register
into the bank, and those of u_bank_1 and u_bank_3 from a collar's BIST fail
flag to the status register (u_config.status_data). In shift the worst hold
paths run from scan_in into a bank's chains, and the setup slack of every
boundary is above 5.3 ns.

4.3 Timing Closure
------------------

The worst slack of each level's sign-off run and of the flat timing script is
given below. BIST gives the functional figures, except for the bank's setup
slack, which is +100.9 ps in BIST. The setup slack in shift is above 5.3 ns at
every level.

================================  ==========  ==========  ==========  ==========
Timing                            Setup, SS   Hold, SS    Hold, FF    Hold, FF
                                  func        func        func        shift
================================  ==========  ==========  ==========  ==========
bank, runs 13 and 15 (estimate)   +74.1 ps    +25.8 ps    +13.1 ps    +13.1 ps
top, run 15                       +47.1 ps    +38.1 ps    +14.4 ps    +13.1 ps
flat, run 15 (estimate)           +51.8 ps    +20.0 ps    +5.6 ps     +4.3 ps
================================  ==========  ==========  ==========  ==========

The bank's rows and the flat ones count the SRAMs' clock pins, and their worst
setup paths end at an SRAM's write data pin (in u_bank_3 for the flat one), so
they are estimates. The top's worst paths stay in the spine, with rst_n into the
reset synchronizer for setup and scan_in[91] into u_select for hold. In run 13
the top's worst hold slack was +3.1 ps, and the flat script's -1.3 ps in func
and -2.6 ps in shift, at FF.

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
below. It counts from the clock pin of the level. The block's figures are those
of run 15, and the bank's are those of runs 13 and 15, which agree.

==========================================  =========  =========  =========
Figure                                      SS         TT         FF
==========================================  =========  =========  =========
block, clk pin to port registers            502.7 ps   360.3 ps   279.4 ps
block, scan_clk pin to port registers       504.8 ps   361.3 ps   279.9 ps
bank, clk pin to port registers (estimate)  262.3 ps   182.8 ps   138.8 ps
==========================================  =========  =========  =========

The clock skew is 22.1 ps at the top and 36.1 ps in the bank. The largest
distance of a port register's arrival from the mean is 9.3 ps at the top and
13.8 ps in the bank at SS, and 22.7 ps in the bank at FF. The largest clock slew
at a register is 38.1 ps at the top and 26.4 ps in the bank, at TT. The bank's
figures count the SRAMs' clock pins from their typical-only views and are
estimates.

Timed flat, with the final netlists and parasitics of both levels, the port
registers of each bank instance and of the spine see the insertion delay and
skew given below (make report-clocks, run 15). Arrival is the rising edge at
each register's clock pin, counted from the block's clk pin (scan_clk in shift),
without the 5% derates. A bank instance's port registers are the 308 flops of
the first register stage behind its inputs and the last before its outputs. The
spine's are traced in the same way from the block's ports (421 flops) and from
the bank pins on the spine's side (534 flops). BIST gives the functional
figures exactly, because both modes take clk through the same clock mux. The
bank rows count the SRAMs' clock pins from their typical-only views and are
estimates.

=======================  ==========  ======  ======  ======  ======  ======  ======
Port registers           Modes       SS min  SS max  SS      FF min  FF max  FF
                                     ps      ps      skew    ps      ps      skew
=======================  ==========  ======  ======  ======  ======  ======  ======
u_bank_0 (estimate)      func, bist  479.9   499.9   20.0    268.7   290.5   21.8
u_bank_0 (estimate)      shift       483.6   503.6   20.0    270.0   291.8   21.8
u_bank_1 (estimate)      func, bist  474.5   494.5   20.0    269.2   291.1   21.8
u_bank_1 (estimate)      shift       478.2   498.2   20.0    270.5   292.4   21.8
u_bank_2 (estimate)      func, bist  479.7   499.7   20.0    268.5   290.4   21.8
u_bank_2 (estimate)      shift       483.4   503.4   20.0    269.8   291.7   21.8
u_bank_3 (estimate)      func, bist  474.3   494.2   20.0    269.0   290.9   21.8
u_bank_3 (estimate)      shift       478.0   497.9   20.0    270.3   292.2   21.8
spine, block ports       func, bist  498.2   508.9   10.7    276.1   286.0   9.9
spine, block ports       shift       501.9   512.6   10.7    277.4   287.3   9.9
spine, toward the banks  func, bist  496.7   508.4   11.6    272.2   285.0   12.8
spine, toward the banks  shift       500.4   512.1   11.6    273.5   286.3   12.8
every group (estimate)   func, bist  474.3   508.9   34.6    268.5   291.1   22.5
every group (estimate)   shift       478.0   512.6   34.6    269.8   292.4   22.5
=======================  ==========  ======  ======  ======  ======  ======  ======

The mirrored pair (u_bank_2 and u_bank_3) sees the same tree as the other pair,
within 0.3 ps. At SS the north banks (u_bank_0 and u_bank_2) arrive 5.4 to 5.5
ps after the south banks, and at FF within 1 ps of them. The spread over every
group, 34.6 ps at SS, bounds the nominal skew of any path across a bank
boundary. The bank's own tree is unchanged since run 13, so the banks' rows
moved with the top's tree alone, by at most 0.5 ps.

The budgets of section 4 count from the mean arrival at the port registers, so
the core's registers on these interfaces should see their clock edge when the
block's port registers do, which is 502.7 ps at SS after the edge at the block's
clk pin (run 15).

5.3 SLVT Share
--------------

The SLVT share of the standard cells in the final netlists of run 15 is given
below, counted by the same script with the Liberty areas. The bank is one
instance, and the top holds the spine and four banks. Taps and fillers are not
counted.

=====  =======  =====  =====  =========  ========  =====
Level  Cells    SLVT   Share  Area um2   SLVT um2  Share
=====  =======  =====  =====  =========  ========  =====
bank   27,810   544    2.0%   4,074.1    60.4      1.5%
spine  27,703   195    0.7%   3,808.1    16.6      0.4%
top    138,943  2,371  1.7%   20,104.5   258.0     1.3%
=====  =======  =====  =====  =========  ========  =====

Every level is far inside the specification's 25%. The bank's row is that of
run 13 as well. The spine holds 7,333 hold buffers against 4,580 in run 13,
which accounts for its 2,753 more cells (286.5 um2), and its SLVT count did not
change.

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
(runs 13 and 15). An access in the first cycle after reset is tested by the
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
drops are given below, for the top from run 15 and for the bank from runs 13
and 15. The drops rest on the given SRAM power and are estimates.

=====  =====  ========================  ========================
Level  Share  VDD drop (estimate)       VSS drop (estimate)
=====  =====  ========================  ========================
top    2%     1.02% (7.12 mV)           0.59% (4.11 mV)
bank   1%     0.49% (3.45 mV)           0.47% (3.27 mV)
=====  =====  ========================  ========================

Added per rail, the two levels read 1.510% on VDD and 1.055% on VSS against 3%
(run 15, estimate). Each sum adds the worst point of each level, so it bounds
the combined drop from above. The top's worst VDD point lies in u_bank_1 and
did not move from run 13. Its worst VSS point, at the same clock buffer in the
spine, rose from 3.85 mV in run 13.

7.2 Power Figures
-----------------

The power of run 15 comes from the activity of the testbench's sustained
workload (+test=workload, 4,701 ns of clk at 1,176 ps, 1.999 predictions per
cycle and 0.834 updates per cycle) at TT in func mode, without glitch power. The
macro power rests on the given SRAM power and the SRAM models' typical-only
views, so every figure below is an estimate.

==========================  ======================  ==========================
Part                        Power (estimate)        Notes
==========================  ======================  ==========================
one bank, total             48.2 mW                 runs 13 and 15, bank
one bank, macros            42.9 mW                 seven macros
one bank, clock network     1.2 mW
one bank, other logic       4.0 mW                  sequential and combinational
spine                       9.7 mW                  run 15, top
block, total                202.3 mW                spine and four banks
==========================  ======================  ==========================

The block used 950.9 nJ over the workload (run 15, estimate). In run 13 the
spine took 9.1 mW and the block 201.8 mW. The 0.5 mW added since lies in the
spine's combinational logic, which holds the hold buffers.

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
   cycles from edge C to upd_ready (runs 13 and 15), against the specification's
   limit of 3,500.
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
chains take bits 76 to 99. The chain lengths from the stitch reports of the
layouts of runs 13 and 15, which are the same, are given below.

==============================  ========================  ======  ==============
Chains                          Ports                     Flops   Flops in all
==============================  ========================  ======  ==============
bank b, chain 0                 19b                       174     174 per bank
bank b, chains 1 to 18          19b+1 to 19b+18           173     3,114 per bank
spine                           76 to 94                  173     3,287
spine                           95 to 99                  172     860
block                           0 to 99                   n/a     17,299
==============================  ========================  ======  ==============

The longest chain holds 174 flops against the specification's limit of 200. Shift
runs with test_mode = 1, scan_en = 1, clk held low and scan_clk at 100 MHz, so a
full load takes 174 cycles (1.74 us). In test mode every macro's read data is
replaced by its collar's compactor word, so the logic around the macros is
controllable and observable by scan (Tobago-BPU specification, section 9.3).
Shift through all 100 chains of the block and the 19 of a bank was simulated on
the final netlists (make check-scan, run 15), and the testbench's scan run
(+test=scan) checks the block's function in test mode. The testbench's capture
run (+test=capture) checked 140 predictions through the compactors of all seven
macros of every bank on the final netlists (make check-capture-gate, run 15). No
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
checkout had local changes, and the run given in HANDOFF_RUN. Run 15 built the
views from commit bfd3f15. Its bank views and the block's abstract have the same
checksums as those of run 13. The block's layout, netlist, parasitics and timing
models changed with the hold buffers, and its constraints only in the register
that the port delays take as their reference pin. The netlists leave out taps
and fillers.

The SPEF files of the three corners hold the same extraction, because the
platform has one set of extraction rules, so the corners differ in cell delay
alone. In run 15 the top's fast SPEF differs from the other two only in the last
digit and the node numbers of a few coupling capacitances. Both levels' timing
models are written with test_mode at 0, so they serve func and bist, and the
block's model takes the bank's model of the same corner. Shift, at 10 ns, is
timed through them too and checked flat by the project's script (run 15,
section 4.3). Every timing model rests on the SRAMs' typical-only views, which
the constraints derate by 10%, so the timing models of both levels are
estimates.

12 Known Weaknesses and Open Items
==================================

The block is not signed off, because the top's sign-off run is not PASS. The
results of run 15 at each level are given below. The run was made with
--record, so the sign-off command wrote 16 figures of the bank and 17 of the top
to runs/signoff.csv and did not compare them, and later runs are compared with
that file.

=============  ============  ======  ==========================================
Level          Verdict       Passed  Open or failed
=============  ============  ======  ==========================================
tobago_bank    SIGNOFF PASS  28      none
tobago_bpu     SIGNOFF OPEN  28      goals (bench_predictions_per_cycle 1.999)
own checks     pass          7       none
=============  ============  ======  ==========================================

The own checks are scan shift, the four-state reset check, flat timing at both
corners, BIST through every partition, capture through every collar, and the
floorplan and scan rules at both levels, all on the final netlists. The top's
check of its hardened bank passed, because the bank's run gave PASS. Flat
timing, which failed hold at FF in run 13, gave +5.6 ps of hold slack at FF in
func and bist and +4.3 ps in shift, and +51.8 ps of setup slack at SS
(section 4.3, estimates). Its worst hold path runs from scan_in[91] through a
hold buffer to a spine register (u_select.stage[5][57]). The open items of
signoff/pending and the other known weaknesses are listed below.

- The sustained workload gave 1.999 predictions per cycle against the
  specification's 2.0, with 0.834 updates per cycle (runs 13 and 15). Its
  one-request loop has one claim (bank 1, T5, edges 2238 to 2275). While the
  loop's history is still settling, the lookups read eight different T5 rows in
  37 consecutive cycles, so the queue head's RMW read of row 71 waits past the
  32-cycle claim bound of the specification, section 7.4. The buffer is empty
  then, so the drain order takes no part. Over workload seeds 1 to 60 of one
  local build, the oldest-first drain gave no claim and the lowest-first drain
  three (run 14).
- The mutant checks of run 15 used the testbench of commit bfd3f15, with the
  directed buffer, clean-row, loop and capture cases of commit 3a890f9. The bank
  caught 28 of 30 and 17 of 20 mutants (93.3% and 85%, against 85% and 70%) and
  the top 26 of 30 and 20 of 20 (86.7% and 100%), so both checks passed. The
  top's four survivors sit in the write-back buffer of banks 2 and 3 (drain row,
  clear term of a held read, age matrix, lookup match). The bank's five sit in
  the reset term of the flush, a macro's memory enable and the test-mode
  condition of the compactor's capture.
- The write-back buffer now drains each macro's oldest entry first, as section
  7.1 of the specification states (run 14, runs/14_drain_order.rst). The
  buffer-run case on macro 6, which had been taken out as unexplained, failed
  for the same cause and now passes.
- A one-request loop with repairs inside it accepts 0.709 to 0.821 updates per
  cycle over seeds 1 to 10, so some seeds fall under the 0.75 of the sustained
  workload. The cause is explained in run 11 (runs/11_loop_repairs.rst): an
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
