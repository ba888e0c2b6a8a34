.. =============================================================================
.. interface.rst
.. Tobago-BPU ports, fields and ordering rules
.. =============================================================================

=====================
Tobago-BPU Interface
=====================

1 Top Ports
===========

1.1 Port List
-------------

tobago_bpu has the ports below. Every output is driven from a register, and no
combinational path runs from any input to any output. Multi-bit slot fields carry
slot s in bit s.

=================  ====  ===================  =====  =========================================
Port               Dir   Bits                 Edge   Description
=================  ====  ===================  =====  =========================================
clk                in    1                    south  functional clock, 850 MHz
scan_clk           in    1                    south  scan shift clock, 100 MHz, asynchronous
rst_n              in    1                    south  asynchronous reset, active low
test_mode          in    1                    south  1 selects scan_clk for every flop
scan_en            in    1                    south  scan shift enable
scan_in            in    TOP_SCAN_CHAINS      both   chain inputs, by half (below)
scan_out           out   TOP_SCAN_CHAINS      both   chain outputs, by half (below)
req_valid          in    1                    north  request valid
req_ready          out   1                    north  request ready (register)
req_addr_0         in    48                   north  fetch-block address of block 0
req_addr_1         in    48                   north  fetch-block address of block 1
pred_valid         out   1                    north  predictions valid, no back-pressure
pred_taken_0       out   4                    north  predicted taken per slot, block 0
pred_taken_1       out   4                    north  predicted taken per slot, block 1
pred_hit_0         out   4                    north  tagged provider per slot, block 0
pred_hit_1         out   4                    north  tagged provider per slot, block 1
pred_meta_0        out   96                   north  metadata of block 0 (section 3.2)
pred_meta_1        out   96                   north  metadata of block 1 (section 3.2)
upd_valid          in    1                    south  update valid
upd_ready          out   1                    south  update ready (register)
upd_data           in    160                  south  update packet (section 4)
status_valid       out   1                    south  status response valid, one-cycle pulse
status_data        out   32                   south  status response, 0 when status_valid is 0
=================  ====  ===================  =====  =========================================

TOP_SCAN_CHAINS is 4 x BANK_SCAN_CHAINS + SPINE_SCAN_CHAINS (100). The chains of
u_bank_0 take the lowest bits, followed by those of banks 1 to 3 and then the
spine's chains. From release 1.2 each chain's scan_in and scan_out bits stand on
the edge of the half where the chain lies: bits 0 to 18 (u_bank_0), 38 to 56
(u_bank_2) and 88 to 99 (the spine's northern chains) on the north edge, bits
19 to 37 (u_bank_1), 57 to 75 (u_bank_3) and 76 to 87 (the spine's southern
chains) on the south edge (specification, section 12.3). In release 1.1 every
scan bit stood on the south edge.

The hashes read bits [27:2] of req_addr_0 and bits [27:4] of req_addr_1. The
other address bits take no part in steering, indexing or tagging, so addresses
that differ only in them are not told apart.

1.2 Transfers
-------------

A transfer on the request or update channel happens at a rising edge of clk at
which valid and ready are both 1. Edge N is a rising edge of clk. A request
accepted at edge A is request A, and an update packet accepted at edge U is
update U. The input and output delays are given in the Tobago-BPU
specification, section 13.1.

2 Bank Ports
============

tobago_bank has the ports below. Every lookup, update, BIST and reset input is
registered at the bank boundary, and every output leaves from a register.
test_mode and scan_en reach the collars, the clock gates and the scan flops
without a port register. scan_in and scan_out are joined to the chains when they
are stitched after placement, and the RTL ties scan_out low.

=================  ====  ================  ============================================================
Port               Dir   Bits              Description
=================  ====  ================  ============================================================
clk                in    1                 clock (clk, or scan_clk in shift)
sync_rst_n         in    1                 synchronized reset, registered once in the bank
test_mode          in    1                 test mode
scan_en            in    1                 scan shift enable
scan_in            in    BANK_SCAN_CHAINS  chain inputs (19)
scan_out           out   BANK_SCAN_CHAINS  chain outputs (19)
lookup_valid       in    1                 lookup valid
lookup_row         in    48                rows of T1 to T6, T1 at [7:0]
lookup_tag         in    72                tags of T1 to T6, T1 at [11:0]
lookup_base_row    in    8                 base row
lookup_base_block  in    2                 base block
response_valid     out   1                 response of the lookup two edges after its port register
response_hit       out   24                table t slot s at [4(t-1)+s]
response_counter   out   72                table t slot s at [12(t-1)+3s+2:12(t-1)+3s]
response_base      out   8                 slot s at [2s+1:2s], counters of the addressed block
update_valid       in    1                 command valid
update_command     in    101               command (section 5)
credit_return      out   1                 pulse, one command left the queue
credit_claim       out   1                 pulse, the bank needs one cycle without lookups
bist_active        in    1                 collar select, the sequencer owns every macro
bist_write         in    1                 BIST write
bist_read          in    1                 BIST read
bist_address       in    8                 BIST row address
bist_data          in    1                 pattern bit, replicated over the word
bist_clear         in    1                 clears the fail flags
bist_fail          out   7                 sticky fail flag, macro 0 = T0, 1 to 6 = T1 to T6
=================  ====  ================  ============================================================

A lookup whose lookup_valid is sampled at edge X (edge A+2 for request A) gives
response_valid = 1 with its response registered at edge X+2 (A+4). In reset
response_valid is 0. The response of a tagged slot hits when the entry's tag
equals the lookup's tag of that table. response_counter carries every counter
whether it hits or not. A BIST operation registered at the bank port at edge X
is captured by the SRAM at edge X+1, and a read mismatch sets the fail flag at
edge X+2.

3 Predictions
=============

3.1 Timing
----------

Request A's predictions are registered at edge A+6 with pred_valid = 1, both
blocks together. pred_valid is 0 in every other cycle, and every other pred_*
output is then 0. pred_taken and pred_hit follow the selection of the
Tobago-BPU specification, section 4.3.

3.2 Metadata
------------

Each block's metadata has the fields below. It must be returned unchanged on the
update channel.

===========  ===========================================================================
Bits         Field
===========  ===========================================================================
[1:0]        bank of this block
[49:2]       row of T1 to T6, row of table t at [8t+1:8t-6]
[61:50]      provider table of slot s at [50+3s+2:50+3s], 0 for the base table
[65:62]      alternate prediction of slot s at [62+s]
[68:66]      allocation candidate table, 0 for none
[80:69]      allocation candidate tag, 0 when the candidate is 0
[86:81]      checkpoint index
[87]         checkpoint sequence bit
[88]         block within the request (0 or 1)
[89]         predicted bit of block 0 of the same request (OR of pred_taken_0)
[95:90]      reserved, 0
===========  ===========================================================================

4 Update Channel
================

4.1 Branch Update
-----------------

Types 0 and 1 carry a branch update with the fields below.

===========  ===========================================================================
Bits         Field
===========  ===========================================================================
[1:0]        type: 0 branch update, 1 with misprediction, 2 configuration, 3 status
[49:2]       block address
[145:50]     metadata as returned with the prediction
[149:146]    resolved slots, 1 when the slot holds a resolved branch
[153:150]    resolved direction per slot, 1 for taken
[155:154]    mispredicted slot m (type 1 only)
[159:156]    reserved
===========  ===========================================================================

Only bits [21:4] of the block address (upd_data[23:6]) are read, to find the
base row and block. The metadata's reserved bits (upd_data[145:140]) and the
reserved field are ignored. The policy applied to the tables and the history
repair of type 1 are given in the Tobago-BPU specification, sections 5.2 and 6.

4.2 Configuration Packet
------------------------

Type 2 has the fields below. Every other bit is ignored.

=====  =====================================================================
Bit    Field
=====  =====================================================================
[2]    write the table enables
[8:3]  enables of T1 to T6, T1 at [3]
[9]    start the useful-bit aging sweep
[10]   start BIST
=====  =====================================================================

4.3 Status Request
------------------

Type 3 selects a page in bits [3:2]. Every other bit is ignored. The response
appears on status_data with status_valid = 1 at edge S+2 for request S.

4.4 Status Pages
----------------

The four pages are given below. Counts saturate at 255.

====  =======  ==================================================================
Page  Bits     Field
====  =======  ==================================================================
0     [27:0]   BIST fail flag of macro bank x 7 + macro (macro 0 = T0, 1 to 6 =
               T1 to T6)
0     [28]     a BIST run has completed since reset
0     [29]     that BIST run passed (completed, no fail flag set)
0     [31:30]  0
1     [5:0]    table enables of T1 to T6
1     [7:6]    0
1     [15:8]   stale repair count
1     [23:16]  claim count
1     [31:24]  0
2     [7:0]    misprediction count (type 1 updates accepted), from release 1.5
2     [15:8]   no-allocation count (type 1 updates accepted whose candidate is 0,
               not 1 to 6, or disabled in the cycle of acceptance), from release 1.5
2     [31:16]  0
3     [31:0]   0
====  =======  ==================================================================

Reset clears every flag and count and sets the enables to 1.

4.5 Status Page 2 at the Ports
------------------------------

Page 2 is seen at the ports as below wherever an update meets another event.
Edges are numbered as in the Tobago-BPU specification (sections 8 and 10.2).

- Status request after an update. A type 3 request for page 2 accepted at edge
  S > U reports the update accepted at edge U. So a request accepted in the cycle
  right after the update (S = U+1), or two or three cycles after, includes it.
  Because the response shows the state of cycle S+1, the ports cannot tell an
  increment at edge U+1 from one at U+2.
- Held update. A type 1 packet held with upd_valid = 1 while upd_ready = 0 is
  accepted once, at the first edge at which upd_ready is 1, and counts once.
- Enable boundary. A configuration packet accepted at edge C writes the enables
  at edge C+2. A type 1 update accepted at edge C+1 or earlier is judged with the
  old enables, and one accepted at C+2 or later with the new ones.
- Saturation. The misprediction count stops at 255, and the no-allocation
  count keeps stepping until it stops at 255 too. The reverse order cannot
  occur, because every update that the no-allocation count takes also steps
  the misprediction count. A count at 255 stays there until reset.
- Reset. Reset clears both counts, including an update accepted at edges 1 to 3
  of the reset sequence, which is lost. A page 2 request held from the release
  is accepted at edge 260, the first edge at which a transfer can complete
  after reset, and reads 0.
- BIST. upd_ready is registered 0 at edge C+1 of the BIST configuration packet,
  so an update can still be accepted at edge C+1 and none after it until the
  run ends. Updates accepted up to edge C+1 are counted even when BIST discards
  their commands, and BIST never clears the counts.
- Other packet types. Type 0 updates, configuration and status packets never
  move either count.

5 Bank Command
==============

The spine sends one command per branch update and one per row of an aging sweep.
The command has 101 bits, with fields from the least significant bit as below.

=========  ================  ===============================================================
Bits       Field             Meaning
=========  ================  ===============================================================
[0]        alloc_direction   direction d of the allocation
[12:1]     alloc_tag         tag written by the allocation
[14:13]    alloc_slot        slot m of the allocation
[17:15]    alloc_table       table of the allocation, 0 for none
[41:18]    slots             slot s at [18+6s+5:18+6s], fields below
[42]       aging             clear every useful bit of T1 to T6 at the given rows
[44:43]    base_block        base block
[52:45]    base_row          base row
[100:53]   rows              row of T1 to T6, table t at [8t+52:8t+45]
=========  ================  ===============================================================

Each 6-bit slot field has the fields below.

=====  ===========  ===========================================================
Bit    Field        Meaning
=====  ===========  ===========================================================
[0]    alternate    alternate prediction from the metadata
[1]    direction    resolved direction
[4:2]  table_index  table to update, 0 for the base table
[5]    valid        the slot holds a resolved branch
=====  ===========  ===========================================================

A command touches the macro of every valid slot's table, the allocation table
when it is not 0, and T1 to T6 for an aging command. The spine sets alloc_table
to 0 for a type 0 update and when the candidate table is disabled. An aging
command has every row field set to the sweep row, no valid slot and no
allocation.

6 Ready Outputs
===============

The ready and valid outputs take the values below in each state. Edge numbers of
the reset rows count from the first edge that sees the new value of rst_n, as in
the Tobago-BPU specification, section 10.2.

==============================  =================  ================  ============
State                           req_ready          upd_ready         pred_valid,
                                                                     status_valid
==============================  =================  ================  ============
reset asserted (from edge 3)    0                  0                 0 from edge 4
initialization sweep            0 until edge 259   0 until edge 259  0
normal operation                1                  credit rule       as requested
claim (section 7.8)             0 for one cycle    unchanged         as requested
aging sweep                     1                  0                 as requested
BIST run                        0                  0                 0 after the
                                                                     last request
==============================  =================  ================  ============

The credit rule is that upd_ready is 1 only while every bank can take one more
command, counting every update already accepted (Tobago-BPU specification,
section 5.3). During aging, upd_ready is 0 from edge C+1 until the command of row
255 has been sent, after which the credit rule applies. During BIST both ready
outputs are 0 from edge C+1 until the run ends.

7 Ordering and Collisions
=========================

7.1 Lookup Against an Update of the Same Row
--------------------------------------------

Let the RMW read of an update's command for one macro be in P3 cycle c. A request
accepted at edge A has its P3 in cycle A+2 and reads each macro as follows.

==================================  ===================================================
Request's P3 cycle                  Row seen for that macro
==================================  ===================================================
before c, in c or in c+1            the row before the update
c+2 or later                        the merged row
==================================  ===================================================

A lookup in cycle c that reads the same row shares its SRAM read with the RMW read
and sees the row before the update. At the ports this gives the windows below
for update U.

- A request accepted at edge U+2 or earlier never sees update U.
- When the bank's queue is empty and no lookup of another row needs the macro,
  the command enters the queue head at edge U+3 and reads one macro a cycle,
  lowest-numbered first, so a command of one macro has c = U+3 and is seen by
  every request accepted at edge U+3 or later.
- When the command waits in the queue, c is later. The bank registers
  credit_return for the command at edge K = c+1 of its last macro, and every
  request accepted at edge K-1 or later sees every part of the update. Between
  edges U+3 and K-2 the order is free per macro, and once a request sees a macro's
  merged row every later request does too.

7.2 Two Updates to One Row
--------------------------

Two updates to the same entry or row both apply, in acceptance order. Both go to
the same bank, whose queue handles one head at a time, and a second RMW read of a
row waits for the first one's merged row. Updates to different banks are
independent, and their relative order is free.

7.3 RMW Read Against a Drain
----------------------------

A drain writes the buffered row that every read of that row would take anyway.
Whether an RMW read or a lookup meets the row in the buffer, in a clean row or
in the SRAM, before, during or after its drain, it reads the same value. The order
is free and has no visible outcome.

7.4 Repair Against Requests in Flight
-------------------------------------

For a type 1 update accepted at edge U, the outcomes are as below.

==================================  =====================================================
Requests accepted at                Outcome
==================================  =====================================================
edge U-5 or earlier                 history bits appended as usual, before the repair
edges U-4 to U+1 (squash window)    prediction returned, no history bits appended
edge U+2 or later                   repaired history and path history used
==================================  =====================================================

The repair loads the path history at edge U+2, in place of the path update of the
request accepted at edge U+1. prev1 still takes that request's req_addr_1.

7.5 Configuration Changes
-------------------------

For a configuration packet accepted at edge C, the enables are written at edge
C+2.

- Predictions registered at edge C+3 or later (requests accepted at edge C-3 or
  later) use the new enables, and earlier ones the old.
- Updates accepted at edge C+2 or later use them for the allocation check, and
  an update accepted at edge C+1 the old ones.
- An aging sweep's commands queue behind every command accepted before it, in
  each bank, and a lookup sees each aged row by the rule of section 7.1. A branch
  update accepted at edge C+1 of an aging packet is applied before every command
  of the sweep in its bank, so the sweep also clears the useful bits that it
  sets.
- A configuration packet accepted at edge C+1 of an aging packet: a BIST start
  runs at once and the sweep runs after it, so req_ready rises when the run ends
  and upd_ready only when the sweep ends; an aging start restarts the sweep at
  row 0.

7.6 BIST Start in Mid-Traffic
-----------------------------

For a BIST start accepted at edge C, the outcomes are as below.

- Requests accepted at edges up to C+1 return their predictions. Their counters
  are not defined when updates were pending at edge C.
- An update packet can still be accepted at edge C+1, because upd_ready is a
  register. Its command may be applied or discarded, its repair takes effect at
  edge C+3, a status request is answered at edge C+3, and a configuration
  packet's enables are written at edge C+3 while its aging and BIST bits are
  ignored.
- Each bank discards its queued commands, the commands that reach it while
  bist_active is 1, and its buffered writes, and returns no credit for them.
- The spine ignores credit_return from edge C+1 and reloads every credit count to
  COMMAND_QUEUE_DEPTH when the run ends. No queue overflows and no credit is lost.
- Every table holds zeros after the run.

7.7 Status Requests
-------------------

A status request accepted at edge S is answered at edge S+2 with the state as it
stands in cycle S+1, so every earlier packet's effect is included. Status
requests at consecutive edges give pulses at consecutive edges. No status request
can be accepted during aging or BIST, because upd_ready is 0.

7.8 Back-Pressure and Claims
----------------------------

upd_ready follows the credit rule of section 6. When a bank registers
credit_claim at edge K, the spine registers it at edge K+1 and req_ready is 0 from
edge K+2 to edge K+3. Claims from several banks in the same cycle give one low
cycle, and each such cycle increments the claim count. A bank claims after its
queue head has sent no RMW read for CLAIM_WAIT (32) cycles. Predictions never
wait for updates.

7.9 Reset in Mid-Traffic
------------------------

Edges are counted from the first edge that sees rst_n low (Tobago-BPU
specification, section 10.2). A status request accepted at edge 1 is still
answered at edge 3, and every other request or update accepted at edges 1 to 3
is lost. Predictions and status responses due at edge 4 or later are not
delivered, and queued commands and buffered writes are lost, because the sweep
that follows zeroes every table. Requests accepted at edge 260 after rst_n
rises, the first possible edge, behave as after any reset.

8 Integration Rules
===================

The unit that drives Tobago-BPU must keep the rules below. Outside them the
outcome is not defined.

- A prediction need not be updated. An update that is sent must be accepted
  before the 64th request after the predicted request is accepted, so that at
  most 63 requests lie between them, and one that cannot be accepted in time, as
  during an aging sweep or BIST, is dropped.
  The design detects a checkpoint that has been reused once (64 to 127 requests
  later), clears the history and counts a stale repair.
- The fetch unit sends the redirected request of a misprediction update accepted
  at edge U no earlier than edge U+2.
- rst_n is low for at least two clk cycles.
- The metadata is returned unchanged, and no update carries the metadata of a
  prediction returned before the last reset.
- test_mode and scan_en are 0 in functional operation and in BIST. scan_clk is
  held low while test_mode is 0, and clk is held low while test_mode is 1.
  test_mode changes only while both clocks are held low and no transfer is in
  progress, because the clock mux is built from plain gates.
- rst_n is pulsed after test mode, before functional operation. Lookups in test
  mode keep compactor words as clean rows (Tobago-BPU specification, sections 7.1
  and 9.3), and scan shift changes every flop.
- Reserved fields are driven with 0.
