.. =============================================================================
.. integration.rst
.. Notes for integrating Tobago-BPU into the core
.. =============================================================================

=============================
Tobago-BPU Integration Notes
=============================

1 Placement in the Core
=======================

Tobago-BPU is delivered as one hard block, tobago_bpu, with the four banks placed
inside it. The block is about 198 by 280 um (Tobago-BPU specification, section
12.2). Its pins lie within the 30 um span of the spine at the centre of the north
and south edges, on M5 and M7.

The edges carry the groups below.

=====  ==========================================================================
Edge   Ports
=====  ==========================================================================
north  req_valid, req_ready, req_addr_0, req_addr_1, pred_* (toward fetch)
south  upd_valid, upd_ready, upd_data, status_valid, status_data (toward branch
       resolution), clk, scan_clk, rst_n, test_mode, scan_en, scan_in, scan_out
=====  ==========================================================================

The core should place the fetch unit's request and prediction registers close
to the north edge and branch resolution close to the south edge, because the
port budgets assume short wires on both sides.

2 Clocks
========

clk runs at 850 MHz and scan_clk at 100 MHz, asynchronous to clk. Both enter on
the south edge. The block's clock tree is balanced to its port registers, and
the budgets of Tobago-BPU specification, section 13.1 are given against the mean
clock arrival at those registers. The core's clock must reach the clk pin with
the latency that the core's timing model of the block assumes. No port uses a
divided clock.

3 Reset
=======

rst_n is asynchronous and is synchronized inside the block. It must be low for at
least two clk cycles. req_ready and upd_ready fall within three edges of rst_n
falling. They are registered high at the 259th edge after rst_n rises, once the
initialization sweep has zeroed every table (Tobago-BPU specification, section
10.2). The fetch unit and branch resolution
need only wait for the ready outputs.

4 Traffic Rules
===============

The driving units must keep these rules (Tobago-BPU interface, section 8):

- The update of a prediction is accepted before the 64th request after the
  predicted request is accepted.
- After a misprediction update accepted at edge U, the redirected request is
  offered no earlier than edge U+2.
- The metadata is returned unchanged, and no update refers to a prediction made
  before the last reset.

Predictions have no back-pressure, so the fetch unit must take pred_valid in every
cycle. A status response is a one-cycle pulse and must be captured when it
appears.

5 Test
======

test_mode selects scan_clk for every flop and scan_en enables shift. Both are 0
in functional operation and in BIST. The scan ports hold 4 x BANK_SCAN_CHAINS +
SPINE_SCAN_CHAINS chains, with the banks' chains in the low bits, and each chain
holds at most 200 flops. Shift runs at 100 MHz with 4 ns of each port's 10 ns
period given to the outside.

BIST is started by a configuration packet and reported on status page 0, with one
fail flag per macro, a done bit and a pass bit. It needs no test pins and runs at
850 MHz.

6 Power
=======

Each bank's grid ends in M6 straps, which are its power pins. The top's power mesh
runs on M8 and M9 and reaches the banks' straps through stacked vias. The core
connects to the block's M8 and M9 mesh. The static IR-drop share inside the block
is 2% at the top and 1% in each bank (Tobago-BPU specification, section 13.3), and
the core's own grid must keep the drop at the block's pins within the rest of its
budget.

7 Hand-Off Views
================

The views below are built from the signed-off database of the block and of the
bank.

===========  ===============================================================
View         Content
===========  ===============================================================
GDS          merged layout of the top and the four banks
LEF          abstract of the block with pins and M8 and M9 power
Liberty      timing model of the block at SS 0.63 V 100 C and at FF
netlist      flat gate-level netlist with the macros as instances
SPEF         extracted parasitics of the top and of the bank
SDC          constraints of the func, bist and shift modes
===========  ===============================================================

Figures that rest on the SRAM models are estimates, because the macros are
abstract models of the kit.
