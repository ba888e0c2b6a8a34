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
runs folder. Run 08 is the first whole sign-off run at both levels, on the
layouts of commit 654fce2. Figures that rest on the SRAM models, which have
typical-only views, or on the SRAM power that the requirements give (4 mW per
256x64 macro, 2 mW per 256x32 macro) are marked as estimates.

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
edge. The pin counts of the layouts of run 08 are given below.

=====  ==============================================  =====  =====  =====
Edge   Ports                                           M5     M7     Pins
=====  ==============================================  =====  =====  =====
north  req_valid, req_ready, req_addr_0, req_addr_1,   168    139    307
       pred_valid, pred_taken_*, pred_hit_*,
       pred_meta_*
south  upd_valid, upd_ready, upd_data, status_valid,   226    174    400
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
the south half. The pin counts of the bank's layout of run 08 are given below.

======  =======================================================  =====  =====  =====
Half    Ports                                                    M4     M6     Pins
======  =======================================================  =====  =====  =====
north   lookup_*, response_*                                     149    87     236
south   update_*, credit_*, bist_*, clk, sync_rst_n, test_mode,  109    57     166
        scan_en, scan_in, scan_out
======  =======================================================  =====  =====  =====

A bank's supply pins are its M6 straps (75 shapes each of VDD and VSS), which
cross the whole bank, over the macros too.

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
flat timing script times both levels together (run 07, +21.6 ps setup at SS and
+5.2 ps hold at FF).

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
bank's own latency, arrive close to the spine's. The figures of run 08 are given
below. The arrival is the mean clock arrival at the port registers, counted from
the clk pin of the level.

==========================================  =========  =========  =========
Figure (run 08)                             SS         TT         FF
==========================================  =========  =========  =========
block, clk pin to port registers            519.8 ps   367.3 ps   280.7 ps
block, scan_clk pin to port registers       518.6 ps   365.8 ps   279.1 ps
bank, clk pin to port registers (estimate)  268.5 ps   187.6 ps   142.2 ps
==========================================  =========  =========  =========

The clock skew is 15 ps at the top and 37 ps in the bank, and the skew of the port
registers about their mean arrival is 6.6 ps at the top and 23.0 ps in the bank,
at SS (run 08). The largest clock slew at a register is 37.3 ps at the top and
28.2 ps in the bank, at TT (run 08). The bank's figures count the SRAMs' clock
pins from their typical-only views and are estimates.

The budgets of section 4 count from the mean arrival at the port registers, so
the core's registers on these interfaces should see their clock edge when the
block's port registers do, which is 519.8 ps at SS after the edge at the block's
clk pin (run 08).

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
state that needs a reset. The ready edge was measured at 259 by the four-state
reset check on the synthesized and routed netlists of both levels (make
check-reset-x, layouts of run 08), and an access in the first cycle after reset
is tested by the testbench (+test=reset).

7 Power
=======

7.1 Feed Points and IR-Drop Share
---------------------------------

The block is one supply domain. The core's grid lands on the block's M9 straps,
which are its feed points. The top's mesh runs on M9 and M8 and reaches M7
straps over the whole block, which join the banks' M6 straps through vias. A
bank is fed over its own M6 straps. The specification's limit of 3% static IR
drop per rail is shared between the levels, because their drops add, and the
drop of the core's own grid above M9 is outside both shares. The shares and the drops of run
08 are given below. The drops rest on the given SRAM power and are estimates.

=====  =====  ========================  ========================
Level  Share  VDD drop (estimate)       VSS drop (estimate)
=====  =====  ========================  ========================
top    2%     1.02% (7.14 mV)           0.58% (4.09 mV)
bank   1%     0.43% (3.01 mV)           0.58% (4.07 mV)
=====  =====  ========================  ========================

Added per rail, the two levels read 1.45% on VDD and 1.16% on VSS against 3%
(run 08, estimate). Each sum adds the worst point of each level, so it bounds
the combined drop from above.

7.2 Power Figures
-----------------

The power of run 08 comes from the activity of the testbench's sustained workload
(+test=workload, 4,701 ns of clk at 1,176 ps, two predictions per cycle and 0.861
updates per cycle) at TT in func mode, without glitch power. The macro power
rests on the given SRAM power and the SRAM models' typical-only views, so every
figure below is an estimate.

==========================  ======================  ==========================
Part                        Power (estimate)        Notes
==========================  ======================  ==========================
one bank, total             48.3 mW                 run 08, bank
one bank, macros            42.9 mW                 seven macros
one bank, clock network     1.2 mW
one bank, other logic       4.2 mW                  sequential and combinational
spine                       9.4 mW                  run 08, top
block, total                202.7 mW                spine and four banks
==========================  ======================  ==========================

The block used 952.9 nJ over the workload (run 08, estimate).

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
   cycles from edge C to upd_ready (run 08), against the specification's limit of
   3,500.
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
layouts of run 08 are given below.

==============================  ========================  ======  ==============
Chains                          Ports                     Flops   Flops in all
==============================  ========================  ======  ==============
bank b, chains 0 and 10 to 18   19b and 19b+10 to 19b+18  168     1,680 per bank
bank b, chains 1 to 9           19b+1 to 19b+9            167     1,503 per bank
spine                           76 to 94                  173     3,287
spine                           95 to 99                  172     860
block                           0 to 99                   n/a     16,879
==============================  ========================  ======  ==============

The longest chain holds 173 flops against the specification's limit of 200. Shift
runs with test_mode = 1, scan_en = 1, clk held low and scan_clk at 100 MHz, so a
full load takes 173 cycles (1.73 us). In test mode every macro's read data is
replaced by its collar's compactor word, so the logic around the macros is
controllable and observable by scan (Tobago-BPU specification, section 9.3).
Shift through all 100 chains was simulated on the routed netlists (make
check-scan, layouts of run 08), and the testbench's scan run (+test=scan) checks
the block's function in test mode. No test patterns are delivered.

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

==========================================  =====================================================
File                                        Content
==========================================  =====================================================
top/tobago_bpu.gds                          layout of the block, with the bank's layout merged in
top/tobago_bpu.lef                          abstract of the block, signal pins on M5 and M7
top/tobago_bpu_final.v                      routed netlist of the top, banks as tobago_bank
top/tobago_bpu_slow.spef, _fast.spef        parasitics of the top level
top/tobago_bpu_func.sdc, _bist, _shift      constraints by mode, as read after the clock tree
bank/tobago_bank.gds                        layout of the bank
bank/tobago_bank.lef                        abstract of the bank, signal pins on M4 and M6
bank/tobago_bank_final.v                    routed netlist of the bank
bank/tobago_bank_slow.lib, _typical, _fast  timing models of the bank at SS, TT and FF
bank/tobago_bank_slow.spef, _fast.spef      parasitics of the bank
bank/tobago_bank_func.sdc, _bist, _shift    constraints of the bank by mode
==========================================  =====================================================

The netlists leave out taps and fillers. Both corners' parasitics come from the
kit's single set of extraction rules. The bank's timing models are written with
test_mode at 0, so they serve func and bist. Shift, at 10 ns, is timed through
them too and checked flat by the project's script (run 07). The bank's timing
models rest on the SRAMs' typical-only views, which the constraints derate by
10%, so the bank's timing is an estimate. No timing model of the whole block is
built, so the block is timed from its netlists, parasitics and the bank's
models.

12 Known Weaknesses and Open Items
==================================

The block is not signed off. Run 08 gave SIGNOFF FAIL at both levels (the bank
passed 25 checks and the top 27), and the open items stand in signoff/pending.
They are listed below.

- The bank's mutant check caught 18 of 30 and 13 of 20 mutants, against 85% and
  70% (run 09). The survivors sit in the write-back buffer's drain, bypass and
  clean-row logic and in the scan compactor. The top's check passes with 26 of
  30 and 20 of 20 (run 09).
- The bank's gate-level runs all stopped on the spine's credit_bounded assertion
  from a random start (run 08). The assertions are now armed only once a reset
  has been seen, and the check has not run since.
- The record check fails at both levels, because no runs/signoff.csv has been
  written. The top's check of its hardened bank fails while the bank's own run
  fails.
- The write-back buffer drains each macro's lowest-numbered entry, where the
  specification (section 7.1) says oldest first. Data cannot differ, because a
  row has one buffered copy, but the order moves claims and timing.
- A buffer-run case on macro 6 left bank 3 claiming two cycles where the
  testbench expected none. The case was taken out of the run for macro 6, and its
  cause is not confirmed.
- A one-request loop with mispredictions inside it accepted 0.714 updates per
  cycle on one seed (run 02), under the 0.75 of the sustained workload, because
  each repair moves the tagged rows away from the macros' clean rows.
- An aging sweep holds upd_ready at 0 until its last row is sent. Each bank
  sends one RMW read a cycle and the sweep reads six macros at each of 256 rows,
  so it takes at least 1,536 cycles, and longer under lookup traffic. No run
  records its length.
- The SRAM models have typical-only views, so every figure that rests on them
  (bank timing, power, IR drop) is an estimate.
- make handoff builds no timing model of the whole block and no scan test
  patterns (sections 9 and 11).
- Hold at FF has 5.2 ps of margin when both levels are timed flat (run 07).
