.. =============================================================================
.. specification.rst
.. Tobago-BPU architecture, behaviour and physical plan
.. =============================================================================

==========================
Tobago-BPU Specification
==========================

1 Design
========

Tobago-BPU is the branch direction predictor of the server core's front end. It
accepts one request per cycle carrying two fetch-block addresses and returns two
predictions of four branch slots each, registered exactly six cycles after the
request. It is a TAGE predictor with six tagged tables of geometric history
length (T1 to T6) and a base table (T0). Every table is interleaved across four
banks, and all seven rows that one block reads lie in one bank. The two blocks of
a request are always steered to different banks, so a single-ported bank serves
at most one lookup per cycle. Updates from branch resolution are read-modify-writes
(RMW) that use the macro cycles no lookup needs.

Interleaved single-ported banks are used instead of mirrored arrays or dual-ported
cells because they cost the least area for two accesses per cycle, as
"Functional Principles of Cache Memory" (section on multiporting) explains.
Steering the pair of blocks to different banks removes the bank conflict that the
same section names as the cost of interleaving.

The design is implemented in ASAP7 with the kit's fakeram macros and is signed off
at SS 0.63 V 100 C with 5% OCV, with hold also checked at FF. It has two levels.
tobago_bank is a hardened partition placed four times (u_bank_0 to u_bank_3).
tobago_bpu is the top and holds the spine logic flat with the four bank instances.
The ports and every field seen at them are given in the Tobago-BPU interface
document.

1.1 Units
---------

Each unit is one module. The spine units sit flat in the top.

=======  ==========================  =====================================================
Level    Module                      Function
=======  ==========================  =====================================================
top      tobago_bpu                  ports, port registers, bank instances
spine    tobago_history              global history buffer, path history, folds, checkpoints
spine    tobago_hash                 bank steering, row index and tag hashes of both blocks
spine    tobago_request_xbar         lookups and update commands to their banks
spine    tobago_return_xbar          bank responses back to their blocks
spine    tobago_select               provider and alternate selection, metadata
spine    tobago_update               update decode, bank commands, repair, credits
spine    tobago_config               configuration decode, table enables, aging, status
spine    tobago_bist                 March C- sequencer and initialization sweep
spine    tobago_reset_sync           reset synchronizer wrapper
spine    tobago_clock_mux            functional or scan clock select wrapper
spine    tobago_clock_gate           clock gate wrapper of the kit cell
bank     tobago_bank                 bank ports, port registers, macro scheduling
bank     tobago_memory_collar        per macro: BIST mux and compare, scan observe
bank     tobago_sram_256x64          wrapper of fakeram_256x64 (tagged tables)
bank     tobago_sram_256x32          wrapper of fakeram7_256x32 (base table)
bank     tobago_tag_compare          tag compare of the four slots of one table
bank     tobago_writeback_buffer     write-back buffer, bypass match, clean rows
bank     tobago_rmw                  command queue and row merge
=======  ==========================  =====================================================

1.2 Parameters
--------------

The main parameters are defined once, in tobago_pkg, for the whole RTL.

===================  =============  ==============================================
Parameter            Value          Meaning
===================  =============  ==============================================
ADDR_BITS            48             fetch-block address width
META_BITS            96             metadata per block
UPDATE_BITS          160            update channel width
STATUS_BITS          32             status response width
BANKS                4              bank partitions
TABLES               6              tagged tables T1 to T6
MACROS               7              macros per bank (T0 and T1 to T6)
SLOTS                4              branch slots per block
ROW_BITS             8              row index width (256 rows)
TAG_BITS             12             tag width
COUNTER_BITS         3              tagged counter width
BASE_COUNTER_BITS    2              base counter width
HISTORY_LENGTH       6 to 192       history length of T1 to T6 (section 3.2)
HISTORY_BUFFER       384            global history buffer length
PATH_BITS            16             path history width
CHECKPOINTS          64             repair checkpoints
WRITEBACK_DEPTH      15 (8 to 24)   write-back buffer entries per bank
COMMAND_QUEUE_DEPTH  4              update commands queued per bank
CLAIM_WAIT           32             cycles before a waiting command claims a cycle
HOLD_WAIT            8              cycles of waiting before the clean rows are held
BANK_SCAN_CHAINS     19             scan chains per bank (section 11.2)
SPINE_SCAN_CHAINS    24             scan chains of the spine (section 11.2)
TOP_SCAN_CHAINS      100            scan ports of the top (4 x 19 + 24)
===================  =============  ==============================================

Throughout this document edge N is a rising edge of clk, and cycle N is the clock
period that begins at edge N. A request accepted at edge A is request A. Bit
ranges are written [msb:lsb].

1.3 RTL Freeze
--------------

The RTL is frozen at commit bef0e17, the first RTL that reached GDS at both
levels. After it, an RTL change needs a reason from a report, a review or a
failing test, and its commit states that reason.

2 Prediction Pipeline
=====================

2.1 Stages
----------

A request is accepted at edge A into the request register (P0). Its two
predictions are registered at the outputs at edge A+6 with pred_valid set. The
pipeline never stalls and has no back-pressure from the outputs. The stages are
listed below.

=====  =======  ==============  ===================================================
Stage  Cycle    Place           Work, registered at the end of the cycle
=====  =======  ==============  ===================================================
P0     edge A   spine, north    request register
P1     A        spine           path history, folds, steering, rows and tags of
                                both blocks, checkpoint allocation (edge A+1)
P2     A+1      spine to bank   request crossbar into the bank lookup register
                                (edge A+2)
P3     A+2      bank            macro scheduling, bypass match, address through the
                                collar, SRAM capture at edge A+3
P4     A+3      bank            SRAM data, bypass mux, tag compare, bank response
                                register (edge A+4)
P5     A+4      bank to spine   return crossbar into the spine (edge A+5)
P6     A+5      spine, north    selection, prediction and metadata at the outputs
                                (edge A+6), history bits appended at edge A+6
=====  =======  ==============  ===================================================

Two predictions leave in every cycle in which a request was accepted six cycles
earlier. pred_valid is 0 in every other cycle, and the other prediction outputs
are then 0.

2.2 Request Acceptance
----------------------

req_ready is a register. It is 1 in normal operation and falls only during reset
and the initialization sweep (section 10), during BIST (section 9) and for one
cycle after each claim (section 7.4). Aging and a full update queue never hold
req_ready low. The ready outputs in every state are listed in the Tobago-BPU
interface document, section 6.

3 History and Hashes
====================

3.1 Global History
------------------

The global history is a 384-bit circular buffer h[0..383] with a 9-bit head
pointer (0 to 383). A bit is appended by writing h[head] and then setting head to
(head+1) mod 384. The bit of age i is h[(head-1-i) mod 384], and age 0 is the
newest bit.

Every request that is not squashed appends two bits at edge A+6, first b0 (the OR
of pred_taken_0) and then b1 (the OR of pred_taken_1), so b1 ends at age 0. The
buffer keeps 384 bits because the longest history (192 bits) of the oldest
repairable request must survive 64 younger requests of two bits each (320 bits).

A request accepted at edge B therefore sees the bits of every non-squashed
request accepted at or before edge B-6, and none later, because its P1 runs in
cycle B and the appends of request B-6 happen at edge B.

3.2 Folded History
------------------

The folds are computed in P1 from the registered buffer and head pointer. They
keep no state of their own. For tagged table t with history length L and a fold
of width W, bit j of the fold is the XOR of every history bit of age i with
0 <= i < L and (i mod W) = j. Fold bits with no such i are 0.

Each table uses three folds: the index fold I_t (W = 8), and the tag folds C_t
(W = 12) and D_t (W = 11). The history lengths and the path history byte that
enters each row index are listed below.

=====  =================  =============
Table  History length L   Path bits
=====  =================  =============
T1     6                  p[7:0]
T2     12                 p[15:8]
T3     24                 p[7:0]
T4     48                 p[15:8]
T5     96                 p[7:0]
T6     192                p[15:8]
=====  =================  =============

3.3 Path History and Previous Address
-------------------------------------

The path history p is a 16-bit register. At edge A+1 it is shifted as below::

    p = {p[13:0], a1[5:4] ^ a0[3:2]}

Here a0 and a1 are req_addr_0 and req_addr_1 of request A. Request A's P1 uses
the value of p before its own update. The register prev1 holds req_addr_1 of the
last accepted request and is also written at edge A+1. Both reset to 0.

3.4 Bank Steering
-----------------

Block 0 goes to bank_0 and block 1 to bank_1, computed in P1 from prev1 and p as
they stand before request A's own update::

    bank_0 = prev1[5:4] ^ prev1[9:8] ^ p[1:0] ^ p[5:4]
    d      = a0[7:6] ^ a0[11:10], replaced by 2'b01 when it is 0
    bank_1 = bank_0 ^ d

Because d is never 0, the two blocks of a request never share a bank. Steering
depends on the code path alone, so a loop sends every request to the same pair of
banks (section 7 keeps updates moving in that case).

3.5 Row Index and Tag
---------------------

The rows and tags of a block with address a (a0 for block 0, a1 for block 1) are
computed as below::

    row_t  = a[11:4] ^ a[19:12] ^ I_t ^ (t odd ? p[7:0] : p[15:8])    t = 1..6
    tag_t  = a[15:4] ^ a[27:16] ^ C_t ^ {D_t, 1'b0}                    t = 1..6
    base row   = a[13:6] ^ a[21:14]
    base block = a[5:4]

4 Tables and Prediction
=======================

4.1 Memories
------------

Each bank holds six fakeram_256x64 macros (T1 to T6) and one fakeram7_256x32
macro (T0), so the design has 28 macros. The macros have no write mask, and every
change of an entry is a read-modify-write of its whole row.

4.2 Row Formats
---------------

A tagged row holds one 16-bit entry per slot, with the entry of slot s at bits
[16s+15:16s]. The entry fields are given below.

=======  =======  ==============================================
Field    Bits     Meaning
=======  =======  ==============================================
tag      [11:0]   partial tag
counter  [14:12]  3-bit direction counter, taken when counter >= 4
useful   [15]     useful bit
=======  =======  ==============================================

A base row holds four blocks of four 2-bit counters. The counter of block k and
slot s lies at bits [8k+2s+1:8k+2s] and predicts taken when it is 2 or more.

A tagged entry has no valid bit. It hits when its tag equals tag_t, and a zeroed
entry hits for tag 0.

4.3 Selection
-------------

Selection runs in P6 for each block and slot s. A table t (1 to 6) hits when it is
enabled and its entry's tag equals tag_t. The provider is the highest hitting
table, or 0 (the base table) when none hits. The alternate is the next-highest
hitting table, or 0.

- pred_taken[s] is the prediction of the provider (counter bit 2 of a tagged
  entry, bit 1 of a base counter).
- pred_hit[s] is 1 when the provider is not 0.
- The metadata keeps the provider of slot s and the prediction of the alternate
  (the base counter's bit 1 when the alternate is 0).
- The allocation candidate is the lowest enabled table above the largest provider
  of the four slots, or 0 when there is none. Its tag is tag_t of that table for
  this block, and 0 when the candidate is 0.

Table enables are applied in P6 with the value held in cycle A+5. The metadata
layout is given in the Tobago-BPU interface document, section 3.2. It carries
everything that the update needs, so no history is looked up again at update
time.

5 Updates
=========

5.1 Update Channel
------------------

The 160-bit update channel carries four packet types: branch update, branch
update with misprediction, configuration and status request. Their layouts are
given in the Tobago-BPU interface document, section 4. A packet is accepted at
edge U into the update register. A branch update becomes exactly one command to
the bank named by its metadata, and type 1 also repairs the history (section 6).
Configuration and status packets send no command.

5.2 Branch Update Policy
------------------------

For each slot s with its resolved bit set, with d the resolved direction and p
the provider from the metadata:

- p = 0: the base counter (base row and block of the update's block address,
  slot s) steps toward d and saturates at 0 and 3.
- p > 0: the counter of entry (table p, row_p from the metadata, slot s) steps
  toward d and saturates at 0 and 7. When bit 2 of the counter as read by the RMW
  differs from the alternate prediction in the metadata, the useful bit is set to
  1 if that counter bit equals d and to 0 otherwise. Otherwise the useful bit is
  kept.

The step and the useful rule apply whether or not the table is enabled.

A branch update with misprediction (type 1) also allocates at the mispredicted
slot m, with d = dir[m], when the allocation candidate a in the metadata is not 0
and table a is enabled in cycle U. The entry (table a, row_a, slot m) is replaced
by {tag = allocation tag, counter = 4 if d else 3, useful = 0} when its useful bit
is 0. Otherwise only its useful bit is cleared. Slots whose resolved bit is 0 are
not changed, except slot m by the allocation. Because the candidate lies above
every slot's provider, the allocation never touches an entry that a counter step
of the same update touches.

The useful rule and the allocation depend on the entry as read by the RMW, so the
bank applies them when it merges the row. The spine's command carries, per slot,
the table, the direction and the alternate prediction (Tobago-BPU interface,
section 5). A branch update that resolves no slot and allocates nothing still
sends a command, and the bank returns its credit without a macro access.

5.3 Credits
-----------

The spine keeps one credit count per bank, reset to COMMAND_QUEUE_DEPTH. It
decrements the count when it sends a command to the bank and increments it on the
bank's credit_return pulse. upd_ready is 1 only while every bank's count, less the
commands already accepted for it and not yet sent, is at least 1, and while no
initialization sweep, aging sweep or BIST runs. Because the bank of a packet is
not known before it is accepted, upd_ready requires room in every bank, including
for configuration and status packets.

6 History Repair
================

6.1 Checkpoints
---------------

The repair buffer holds 64 checkpoints, one per accepted request, allocated in
order in P1. A 7-bit sequence counter starts at 0 after reset and increments for
every accepted request, squashed or not. Request A takes entry k = sequence mod
64 and the sequence bit q = sequence[6], and both go into its metadata. Entry k
holds:

- the path history after request A's own shift, written at edge A+1, also when
  a repair's load at that edge replaces the shift (request U+1 of repair U)
- the head pointer before request A's two bits, written at edge A+6 (for a
  squashed request, the head held before edge A+6, ahead of a repair's load at
  that edge)
- the sequence bit q, written at edge A+1

The entries have no reset. An update that carries metadata of a prediction
returned before the last reset is outside the integration rules (Tobago-BPU
interface, section 8).

6.2 Repair
----------

A type 1 update accepted at edge U reads entry k and compares its sequence bit
with q from the metadata.

- Match: at edge U+2 the head pointer and the path history are loaded from the
  entry. Then, in order, b0 from the metadata is appended when the block bit is 1
  (block 1 was mispredicted), and dir[m] is appended. One or two bits are appended
  in all.
- Mismatch (stale checkpoint): at edge U+2 every history bit, the head pointer
  and the path history are cleared to 0, and the stale repair count of status
  page 1 increments, saturating at 255.

prev1 is never changed by a repair. The repair's load of the path history at edge
U+2 takes precedence over the path update of a request accepted at edge U+1, and
prev1 still takes that request's req_addr_1. Repairs never hold req_ready or
upd_ready low.

6.3 Squash
----------

Every request accepted at or before edge U+1 that has not appended its bits by
edge U+1 appends none. These are the requests accepted at edges U-4 to U+1. They
still return their predictions, computed with the history as it stood. Requests
accepted at edge U+2 or later see the repaired history and path. Two repairs
accepted at consecutive edges each take effect two edges later, in order, and the
later one decides the final state.

7 Bank Scheduling and Visibility
================================

7.1 Write-Back Buffer and Clean Rows
------------------------------------

Each bank holds a write-back buffer of WRITEBACK_DEPTH row writes, each with its
macro, row and data (64 bits, or 32 for T0). A lookup or an RMW read of a
(macro, row) takes the youngest buffered copy of that row. The buffer drains into
the SRAM oldest first per macro, by the order in which the entries were
allocated, passing over an entry that an RMW read is rewriting in that cycle. A
second write to a buffered row merges into its entry and keeps the entry's age. A
drain writes the same data that a read would take from the buffer, so a drain
never changes the value that any read returns.

An RMW read of a buffered row leaves the macro's SRAM port free, so the entry
that holds the row may drain in the cycle c of the read. The read's merge then
writes the entry again at edge c+2, and the entry keeps its age and drains again,
ahead of every younger entry of its macro. An entry is passed over in one cycle
for each write merged into it, and in each such cycle at most one younger entry
of its macro drains first. At its allocation at most WRITEBACK_DEPTH - 1 entries
of its macro are older, and each of them drains once, and once more for each of
its drains that a merge writes again. An entry into which k writes merge after
its allocation therefore drains at the latest at its macro's
(WRITEBACK_DEPTH + k + r)-th drain after its allocation, where r counts the
drains of older entries of its macro in that time that a merge writes again; r
is at most the number of the macro's RMW reads in that time. Drains need free
cycles, so the wait in cycles is bounded only while the queue head waits for the
buffer, which leads to a claim (section 7.4) within 32 cycles. While lookups
hold a macro and no command waits, its entries stay buffered, and every read of
their rows takes them from the buffer.

Each macro also keeps two clean rows, the last two distinct rows that lookups
read on it from the SRAM or the buffer, each with its row index. A lookup of
another row replaces an empty clean row, or else the one used least recently. A
lookup or an RMW read of a clean row takes the clean copy and needs no SRAM
access, so a loop of one or two requests leaves its macros free after its first
pass. A buffered copy of the row is taken in preference to a clean row. A clean
row is dropped when a write to that row enters the buffer, and every clean row is
dropped at reset and when bist_active rises.

While the queue head has waited HOLD_WAIT (8) or more consecutive cycles
without an RMW read, a lookup that misses both clean rows of a macro that the
head still needs replaces the least recently used one and leaves it least
recently used, so the other clean row is held while lookups miss. The eighth
such miss in a row still becomes the most recently used, which gives up a held
row that the lookups no longer read. A short change in a loop's predicted
outcomes moves through the folded history and repeats the same rows of a
long-history table with a period of at most 8 lookups (the width of the index
fold), which two clean rows in strict recency order miss every time. The held
row hits once in each period. A command of update U that enters the queue head
at edge U+3 (section 7.3) under lookups with a period of p rows therefore reads
at the latest in cycle U+2+HOLD_WAIT+p, well before the claim bound.

7.2 Macro Priority
------------------

Every macro is scheduled on its own in each P3 cycle for lookups and drains,
and a bank sends at most one RMW read per cycle, so that at most one merged row
enters the buffer at each edge. The priority is:

1. the lookup's read, which is not needed when the row is buffered or is a
   clean row
2. the queue head's RMW read, to the lowest-numbered macro that the head still
   needs and whose lookup leaves it free, which shares the lookup's read when
   both address the same row and needs no access when the row is buffered or is
   a clean row
3. the drain of a buffered write for that macro (every macro can drain in the
   same cycle)

Only the queue head sends RMW reads, so the commands of one bank are applied in
acceptance order. An RMW read in P3 cycle c has its data in cycle c+1, where the
merge runs, and the merged row enters the buffer at edge c+2. A macro that takes
an RMW read in cycle c takes none in cycle c+1, whatever the row, so a second RMW
read of the same (macro, row) merges with the buffered result and no update is
lost. A command leaves the queue in the cycle of its last RMW read (c), and the
bank registers credit_return at edge c+1, one edge before the last merged row
enters the buffer; the spine adds the pulse to the bank's count in cycle c+1.
When the buffer is full, RMW reads wait for a drain.

7.3 Visibility
--------------

A lookup whose P3 is in cycle c+2 or later sees the merged row of an RMW read in
P3 cycle c. A lookup whose P3 is in cycle c or c+1 sees the row as it was before
that update. With an idle bank (empty queue and no lookup of another row on the
macro) the command of an update accepted at edge U reaches the bank's port
register at edge U+2, enters the queue head at edge U+3, and its first RMW read
is in cycle c = U+3. A command that touches one macro is then seen by requests
accepted at edge U+3 or later, and one that touches n macros by requests
accepted at edge U+n+2 or later. The outcomes at the ports are listed in the Tobago-BPU interface
document, section 7.

7.4 Claims
----------

When the queue head has sent no RMW read for CLAIM_WAIT (32) consecutive cycles,
the bank pulses credit_claim once. The spine holds req_ready low for exactly one
cycle, which gives every bank a P3 cycle with no lookup. The bank does not claim
again for the same head until that cycle has passed. In a full buffer the free
cycle drains a buffered write, and in that way every bank keeps making progress
under any lookup pattern.

If credit_claim is registered by the bank at edge K, the spine registers it at
edge K+1 and req_ready is 0 from edge K+2 to edge K+3. Claims from several banks
in the same cycle give one low cycle. The claim count of status page 1 counts the
cycles in which req_ready was held low for a claim, saturating at 255. The count
moves at edge K+2, at which its low cycle begins, so a status request accepted at
edge S counts a low cycle that begins at edge S+1.

The claims bound the progress of a bank. Let R be the most macros that one
command touches: 6 for an aging command, 5 for a branch update (four providers
and the allocation). A queue head that has sent no RMW read for CLAIM_WAIT
cycles claims in the last of them, and its bank's P3 cycle without a lookup is
the sixth cycle after that one. Every macro is open to the head then, so it
reads unless the buffer is full. A full buffer drains at least one entry in that
cycle, because with no lookup and no RMW read wanted every macro with a buffered
write drains, and only RMW reads fill the buffer; the head then reads in the
free cycle of its next claim, CLAIM_WAIT cycles later. Under any lookup pattern,
each RMW read of a bank therefore comes at most T = 2 x CLAIM_WAIT + 6 = 70
cycles after the bank's previous RMW read, or after its queue head arrived. This
holds for any WRITEBACK_DEPTH: a full buffer costs one claim more, and the depth
sets only how soon it fills. The credits leave at most COMMAND_QUEUE_DEPTH - 1
commands ahead of a command, each with at most R reads left. Hence, with R = 6
(and with R = 5 while no aging command is queued):

- Every command is applied, its last merged row in the buffer, within
  N = COMMAND_QUEUE_DEPTH x R x T + 2 = 1,682 cycles (1,402) of the edge at
  which it reaches its bank's port register.
- Outside reset, the initialization sweep, aging and BIST, upd_ready is 0 for at
  most M = R x T + 1 = 421 consecutive cycles (351). It is 0 then only while a
  bank has no credit to spare, and no update is accepted until that bank's
  oldest command, its queue head by the first low edge, has made at most R
  reads and returned its credit.

N and M are bounds derived from these rules, not measured figures. For
comparison, run record 11 traced a low run of 37 cycles in a loop that claimed.

8 Configuration, Aging and Status
=================================

8.1 Table Enables
-----------------

The six table enables reset to 1. A configuration packet accepted at edge C with
its write bit set writes the enables at edge C+2. Predictions registered at edge
C+3 or later use them, and updates accepted at edge C+2 or later use them for the
allocation check. A disabled table neither provides nor receives an allocation,
but its counters and useful bits are still updated.

8.2 Aging
---------

A configuration packet accepted at edge C with the aging bit set starts a sweep
that clears every useful bit of T1 to T6 in every bank. The sweep sends one aging
command per row, rows 0 to 255 in order, to all four banks in the same cycle, and
a command is sent only when every bank has a credit. Each command is an RMW of the
six tagged macros at that row, through the same queue and buffer as updates.
upd_ready is 0 from edge C+1 until the command of row 255 has been sent. req_ready
is not affected, apart from claims.

8.3 Status
----------

A status request accepted at edge S gives status_valid = 1 with status_data at
edge S+2 for exactly one cycle. The response holds the state as it stands in cycle
S+1, so it includes the effect of every earlier packet. The pages are given in the
Tobago-BPU interface document, section 4.4.

8.4 One Packet With Several Starts
----------------------------------

A configuration packet may set the enable write, aging and BIST bits together. The
enables are always written. When the BIST bit is set, BIST runs and the aging bit
is ignored, because BIST leaves every useful bit at 0.

8.5 Update Counts
-----------------

From release 1.5, status page 2 holds two counts of the branch updates with
misprediction (type 1). Release 1.5 adds them to the routed base of release 1.4
as a metal-only ECO (section 12.5), and page 2 reads 0 in release 1.4.

==========================  =======  ======================================================
Count                       Bits     Increments for every type 1 update accepted at edge U
==========================  =======  ======================================================
misprediction count         [7:0]    always
no-allocation count         [15:8]   when its allocation candidate is not one of 1 to 6, or
                                     the candidate's table is disabled in cycle U
==========================  =======  ======================================================

Bits [31:16] of page 2 are 0. An update is accepted when upd_valid and upd_ready
are both 1 at a rising edge. Each count increments at edge U+1, saturates at 255
and is cleared by reset alone. The no-allocation count follows the same decision
that sets the command's alloc_table (section 5.2), so an update counted there
sends a command with alloc_table = 0, and every other type 1 update sends its
candidate. A candidate of 7 is never returned by a prediction, and an update
that carries one allocates nothing and is counted. The counts do not depend on the bank's later outcome, such as a
useful bit that turns the allocation into a clear, or a command that BIST
discards.

The cases in which an update meets a status request, a held channel, an enable
write, saturation, reset or BIST are given, as seen at the ports, in the
Tobago-BPU interface document, section 4.5.

9 Memory BIST and Initialization
================================

9.1 March C-
------------

BIST runs March C- on all 28 macros at once. The sequencer broadcasts one
operation per cycle to every bank, and the pattern bit is replicated over the
word. The elements are given below, with addresses 0 to 255.

=======  =========  ===========  ==========
Element  Order      Operations   Cycles
=======  =========  ===========  ==========
M0       up         w0           256
M1       up         r0, w1       512
M2       up         r1, w0       512
M3       down       r0, w1       512
M4       down       r1, w0       512
M5       up         r0           256
=======  =========  ===========  ==========

The run takes 2,560 operations. A BIST operation registered at the bank port at
edge X is captured by the SRAM at edge X+1. A read's data is compared with the
pattern in cycle X+1, and a mismatch sets the macro's sticky fail flag at edge
X+2.

9.2 BIST Run
------------

A configuration packet with the BIST bit set, accepted at edge C, starts a run.

1. req_ready and upd_ready are 0 from edge C+1.
2. The sequencer waits until every lookup in flight has left the banks.
3. It pulses bist_clear to clear the fail flags and sets bist_active, which gives
   the sequencer every macro through the collars.
4. Every bank discards its queued commands, the commands that arrive while
   bist_active is 1, and its buffered writes. No credit is returned for them.
5. The 2,560 operations run.
6. bist_active is cleared, every credit count is reloaded to COMMAND_QUEUE_DEPTH,
   and both ready outputs rise, upd_ready only once an aging sweep that was
   started at edge C-1 has ended (Tobago-BPU interface, section 7.5).

The spine ignores credit_return from edge C+1 until the reload, so no count can
exceed the queue depth and none is lost. Every request accepted before the ready
outputs fall returns its prediction. Predictions made while updates were pending
may use counters in any state. Every table holds zeros after the run, the done bit
of status page 0 is set, and the pass bit is set when no fail flag is set.

The bench measures bist_cycles, the number of cycles from edge C to the first edge
at which upd_ready is 1 again. It is expected at about 2,570 and must be at most
3,500, the specification's limit.

9.3 Collar
----------

Each macro has a tobago_memory_collar. The bist_active register selects the SRAM
address, write enable, write data and chip enable from the sequencer or from the
bank's scheduler. The collar compares a BIST read's data with the replicated
pattern in the cycle after the SRAM captures it and sets the sticky fail flag on a
mismatch. bist_clear clears the flag.

For scan, an 8-bit compactor register observes the pins that the SRAM receives,
after the select. They form one vector of W + 10 bits, {chip enable, write
enable, address, write data}, with the write data in bits 0 to W-1, where W is
the macro's width (64 for T1 to T6, 32 for T0). Bit i of the vector is XORed
into compactor bit i mod 8. Because W is a multiple of 8, each pin feeds the
compactor bit given below.

==================  ===========  =============
Pin                 Vector bit   Compactor bit
==================  ===========  =============
write data bit j    j            j mod 8
address bit a       W + a        a
write enable        W + 8        0
chip enable         W + 9        1
==================  ===========  =============

The word is therefore the XOR of the write data's bytes and the address, with
write enable added into bit 0 and chip enable into bit 1. The compactor loads
it at every rising clock edge while test_mode is 1, holds it while test_mode is
0, and has no reset. While test_mode is 1, bit j of the read data seen by the
logic is compactor bit j mod 8, so the word is replicated W/8 times. In that way
the logic on both sides of the macro is controllable and observable by scan. In
the netlist the compactor's flops are scan flops like every other, so they shift
while scan_en is 1 and load the word at a capture edge.

While bist_active is 0, the write-data pins carry the row of the macro's next
drain in every cycle, whether it drains or not and also in a read cycle: its
oldest buffered row (passing over an entry that is being rewritten in that
cycle), or 0 when it has none.

9.4 Initialization Sweep
------------------------

After the internal reset releases, the sequencer writes zeros to every row of
every macro, one row per cycle for 256 cycles, with bist_active high. Both ready
outputs then rise together. The sweep performs no read and leaves every fail flag
at 0.

10 Clocks and Reset
===================

10.1 Clocks
-----------

clk runs at 850 MHz (1,176 ps). scan_clk runs at 100 MHz and is asynchronous to
clk. tobago_clock_mux selects scan_clk while test_mode is 1, and its output clocks
every flop and every macro of the spine and of all four banks. test_mode is static
in every mode. The design has exactly one functional clock domain, and no signal
crosses between clk and scan_clk in operation.

10.2 Reset
----------

rst_n is asynchronous and must be low for at least two clk cycles.
tobago_reset_sync synchronizes it with two flops into sync_rst_n. The spine
registers sync_rst_n once more, and each bank registers its own sync_rst_n port
once, so every flop of the design takes its reset from the same register depth.
No flop has an asynchronous reset, because the kit's scan flop has none.

The req_ready and upd_ready registers are the one exception. They are cleared by
sync_rst_n itself, one stage ahead of every other flop, so that they are already
0 in the cycle in which the internal reset is asserted and no transfer completes
while the logic behind the port is in reset.

Let edge 1 be the first rising edge of clk at which the synchronizer's first stage
captures the new value of rst_n.

- Assertion: the internal reset is asserted after edge 3, and every flop loads its
  reset value at edge 4 and later. req_ready and upd_ready are 0 from edge 3. A
  status request accepted at edge 1 is still answered at edge 3, with the state of
  cycle 2. Every other transfer completed at edges 1 to 3 is accepted and then
  lost, and no prediction or status response due at edge 4 or later is
  delivered.
- Release: the internal reset is released after edge 3. The initialization sweep
  then runs for 256 cycles, and req_ready and upd_ready rise together at edge 259.
  The first transfer can complete at edge 260.

The reset latency is therefore 3 cycles. The ready outputs are registered high
at exactly the 259th rising edge of clk after rst_n rises, counting the first
edge that sees rst_n high as the first. The reset bench measures this count and
offers an access in the first cycle in which the ready outputs are 1.

A reset of the clk domain is a reset of the whole block, because clk is the only
functional clock domain. scan_clk carries no state of its own and needs no reset.
Reset clears the history buffer, head pointer, path history, prev1, the sequence
counter, the queues, the write-back buffers, the clean rows, the fail flags and
the done and pass bits, the stale repair and claim counts, and sets the table
enables to 1 and every credit count to COMMAND_QUEUE_DEPTH. The tables are zeroed
by the sweep. The checkpoint entries are not reset (section 6.1).

11 Modes, Scan and Clock Gates
==============================

11.1 Modes
----------

Sign-off times three modes. Each sets test_mode and scan_en by case analysis. The
collar select is left free in func, so its switch at the start and end of BIST and
of the sweep is timed at 850 MHz, and it is held at BIST in bist.

=====  =========  =======  ==============  ========  ========
Mode   test_mode  scan_en  Collar select   Clock     Period
=====  =========  =======  ==============  ========  ========
func   0          0        free            clk       1.176 ns
bist   0          0        BIST            clk       1.176 ns
shift  1          1        free            scan_clk  10 ns
=====  =========  =======  ==============  ========  ========

In shift the bank's clk port carries scan_clk, and the bank's shift constraints
name that clock scan_clk.

11.2 Scan
---------

Scan flops are swapped in after the floorplan and stitched by location after the
first global placement. Each partition has its own chains, and no chain leaves its
partition. The chain counts BANK_SCAN_CHAINS and SPINE_SCAN_CHAINS are set at the
first synthesis so that no chain holds more than 180 flops, which leaves margin to
the specification's limit of 200. The flow's synthesis, which keeps every register
by name, gave 3,183 flops per bank (19 chains of at most 168) and 4,147 in the
spine (24 chains of at most 173). scan_in and scan_out of each level are declared
in the RTL with the outputs tied low. The top's scan ports carry the four banks'
chains first (bank 0 in the lowest bits) and the spine's chains last. Each test
port stands on the edge of the half where its chain lies (section 12.3).

11.3 Clock Gates
----------------

Clock gates sit behind tobago_clock_gate on the write-back buffer entries, the
checkpoint entries and the BIST sequencer. The gate's test enable is scan_en, so
every gated flop shifts in shift mode.

12 Floorplan
============

12.1 Bank Outline
-----------------

The bank is drawn as a west bank with every port on its east edge. Lookup and
response pins take the north half of that edge, and update, BIST, reset and scan
pins take the south half. The macros stand in three columns against the west edge
with their pins facing east: T1 to T3 at the far edge, T4 to T6 next, and T0
nearest the logic. Each column's collars and tag compares sit in the channel east
of it, and the write-back buffer, queue and port registers fill the strip along
the east edge.

Starting utilization is the standard-cell area after the scan swap, before the
clock tree and repair, over the core area outside the macros and their halos. The
specification's target is 56%. The macros of a column stand 0.96 um apart, and
the channels between the columns hold 6.48 um of rows. The halos differ by side,
from what each side was measured to need in release 1.2 (run record 22):

==========================================  ========  =========================================
Side                                        Halo      Need
==========================================  ========  =========================================
pin side (east)                             1.08 um   first cut off half the pins within 0.9 um
pinless side facing a channel (west)        0.216 um  cells' rails 0.018 um from the blockage
gap inside a column                         0.96 um   M2 and M4 cross the column there
column ends at the north and south edges    1.056 um  M2 and M4 cross the column there
T0's north and south sides                  0.27 um   one row, against 0.027 um of spacing
==========================================  ========  =========================================

A column's gaps and ends are the only places where M2 and M4 cross it, so they
are kept clear of rows. With no space at the ends, M6 over the middle column
filled to 100% at global route. The end halo is 22 M4 tracks, so the macros'
pins stay on the M4 grid. Rows are cut at each halo side by side, and the
halos are kept on the macro instances.

The outline is the one that 56% starting utilization gives with these halos,
and it is fixed at 85.968 x 130.140 um (11,188 um2). Its derivation from the
synthesized netlist of the frozen RTL (release 1.2 onward) is given below.

====================================================  =====================
Item                                                  Value
====================================================  =====================
column of three tagged macros with end halos          130.032 um
bank height, whole rows of 0.27 um (482)              130.140 um
standard-cell area after the scan swap                3,440.7 um2
macros, six of 16.72 x 42 um, one of 8.36 x 42 um     4,564.6 um2
macro keep-out with halos, clipped to the outline     5,068.0 um2
width at 56%, (3,440.7 / 0.56 + 5,068.0) / 130.14     86.15 um
bank width, nearest multiple of 0.432 um              85.968 um
bank outline                                          85.968 x 130.140 um
bank area                                             11,188 um2
free core (11,188 less 5,068.0)                       6,119.9 um2
starting utilization (3,440.7 / 6,119.9)              56.2%
over the core less the macros alone                   51.9%
====================================================  =====================

Release 1.2 had 89.424 x 132.300 um (11,831 um2) with a 2.16 um halo on every
side, whose keep-out of 5,868.8 um2 held 1,304 um2 more out of use; over the
core less the macros alone it started at 47.4% with the same cell area.

The layout script of the bank (flow/bank/floorplan.tcl) sets this outline as
fixed values, so a change of synthesis settings moves the starting utilization
and not the outline. The script stops when the macro columns no longer fit, and
its floorplan report gives the starting utilization that results. The floorplan
check (check-floorplan-bank) measures the same figure on the placed bank from
the halos on the macro instances, and fails outside 56% plus or minus 2 points,
or on a macro without a halo. The rounding of the width to the 0.432 um grid
alone moves the figure by up to 0.6 points. The sign-off command's utilization
counts the macros and reads higher; the project's own check measures the
figure defined here.

12.2 Die and Spine
------------------

The die is a north-south spine between two columns of banks. u_bank_0 (north-west)
and u_bank_1 (south-west) are placed R0. u_bank_2 (north-east) and u_bank_3
(south-east) are their mirror images (MY), so every bank's port edge faces the
spine. The die is two bank widths and the spine wide, and two bank heights and
the gap between them high. Release 1.3 fixes it at 198.018 x 260.550 um
(51,594 um2, within the specification's 51,800 um2), derived below. Release 1.2
had 204.930 x 265.410 um (54,390 um2) with a 0.756 um gap, and release 1.1
208.872 x 272.700 um (56,960 um2). The measurements behind the changes and
their trials are in run records 20 and 22.

====================================================  =====================
Item                                                  Value
====================================================  =====================
spine width, 483 sites of 0.054 um                    26.082 um
die width (85.968 + 26.082 + 85.968)                  198.018 um
north banks, on the 0.192 um grid                     y = 130.368 um
gap between the two banks of a side                   0.228 um (at most 10)
two bank heights and the gap                          260.508 um
die height, whole rows of 0.27 um (965)               260.550 um
die                                                   198.018 x 260.550 um
die area                                              51,594 um2
====================================================  =====================

The gap between the two banks of a side needs no wire, because every bank port
faces the spine. The banks' outermost shapes reach 0.023 um past their outlines,
so 0.228 um leaves 0.182 um between them, more than the widest spacing rule of
their layers (0.072 um). It is the least gap on the 0.192 um grid (which keeps
the banks' M4 and M6 pins on the top's tracks) that does so.

The layout script of the top (flow/top/floorplan.tcl) sets this outline as fixed
values and stops when the banks no longer fit it. Its floorplan report gives the
bank outline, the spine width and the gap that result.

The spine's width is set by its busiest band, where the banks' port groups meet
near the die's middle. The vertical layers carry every wire between the north
and the south banks and the two edges, and over the banks only M7 is free, which
the top cannot reach there (a bank blocks M6, and M8 carries power). At 26.082 um
the global routes take 42% of the free tracks of M3, M5 and M7 in the spine and
73 to 79% in the band from 130 to 160 um, where one M7 edge is full. At
24.516 um the band's use rose to 78 to 84%, with full edges on M3 and M7, and
the clock tree grew 44 ps deeper (run record 22). The pins
(43 to 44% of the free tracks on the north edge) and the rows (57% after
routing) would allow a narrower spine. The rows keep 1.08 um clear of the
banks' port edges. The request register and the prediction registers sit at the
north end of the spine, the update register at the south end, and the crossbars
and return registers are placed by timing. The gaps between banks hold no cells
or rows; the top's M7, M8 and M9 power straps pass over them.

12.3 Pins and Layers
--------------------

Banks block M1 to M6, and the top has no horizontal signal layer above M6 (M7 is
vertical). Every top pin therefore lies on the north or south edge within the
spine, at least 0.5 um from the banks, on M5 and M7. The north edge carries
req_* and pred_* (307 pins) and the test ports of the chains in the north half;
the south edge carries upd_*, status_*, clk, scan_clk, rst_n, test_mode, scan_en
and the test ports of the chains in the south half:

=============================================  ==========  =====
Test ports                                     Chains of   Edge
=============================================  ==========  =====
scan_in[0:18], scan_out[0:18]                  u_bank_0    north
scan_in[19:37], scan_out[19:37]                u_bank_1    south
scan_in[38:56], scan_out[38:56]                u_bank_2    north
scan_in[57:75], scan_out[57:75]                u_bank_3    south
scan_in[76:87], scan_out[76:87]                spine       south
scan_in[88:99], scan_out[88:99]                spine       north
scan_en, scan_clk, test_mode                   all         south
=============================================  ==========  =====

The spine's chains are stitched by location after placement, and the stitch
matches its bands of flops to the ports from south to north, so the twelve
chains with north ports take the northern half of the spine's flops. This gives
407 pins on the north edge and 300 on the south, against 307 and 400 in release
1.1, where every test port stood on the south edge and 100 scan nets ran the
spine's length. Pins take every second track; the north edge has 442 places on
M5 and M7 that the grid leaves free.

Banks route on M2 to M6. The top routes signals up to M7, and M8 and M9 carry the
top's power mesh. A bank's grid ends in M6 straps that are its power pins, and the
top joins them with stacked vias from M8.

12.4 Spare Cells
----------------

Both levels hold spare cells in their base layers, so that a change of
function after the base layers are made can be made in metal alone. Spares
stand in clusters placed with the floorplan, fixed, before any other cell is
placed. A cluster of the basic kind holds the cells below; the clusters at the
spine's south end, beside the update, configuration and status logic, are
richer in the kinds that the next planned change needs (status page 2, which
uses 16 flops and 108 gates of the kinds OR2 29, INV 21, OAI21 20, AOI21 17,
AND2 14, OAI22 3, NOR2 2, NAND2 1 and XOR2 1; run record 25).

=======  ==========================  =====  ======
Kind     Cell                        Basic  Status
=======  ==========================  =====  ======
inv1     INVx1_ASAP7_75t_R           2      6
inv2     INVx2_ASAP7_75t_R           1      1
buf2     BUFx2_ASAP7_75t_R           3      2
buf4     BUFx4_ASAP7_75t_R           1      1
nand2    NAND2x1_ASAP7_75t_R         2      1
nor2     NOR2x1_ASAP7_75t_R          2      1
and2     AND2x2_ASAP7_75t_R          1      4
or2      OR2x2_ASAP7_75t_R           1      8
aoi21    AOI21x1_ASAP7_75t_R         1      5
oai21    OAI21x1_ASAP7_75t_R         1      5
aoi22    AOI22x1_ASAP7_75t_R         1      1
oai22    OAI22x1_ASAP7_75t_R         1      1
xor2     XOR2x1_ASAP7_75t_R          1      1
xnor2    XNOR2x1_ASAP7_75t_R         1      1
flop     SDFHx1_ASAP7_75t_R          2      4
tielo    TIELOx1_ASAP7_75t_R         1      1
tiehi    TIEHIx1_ASAP7_75t_R         1      1
total                                23     44
=======  ==========================  =====  ======

BUFx2 is also the cell that the layout's hold repair uses, since the flow
bars ASAP7's HB delay cells (all of them are xp67 sizes). The cells are the
RVT x1 and x2 sizes that the layout's repairs may use.

Instances are named spare_cNN_KIND_I and the tie nets spare_cNN_low and
spare_cNN_high, and the flow and the own checks find the spares by that name
alone. Every input of a spare, the flop's D, SI and SE too, is on its
cluster's TIELO net, so an ECO cuts the tie and connects in metal alone. The
TIEHI output is free for constants that an ECO needs. Outputs are left open.
Spare gates, ties and tie nets are marked don't-touch and placed FIXED, so no
repair, resize, clone or removal reaches them. The tree builder refuses a
don't-touch sink, so the spare flops are only placed FIXED.

The spare flops are clocked by the main clock ahead of every clock gate, so an
ECO flop needs no change of the clock. They leave the clock net while the tree
is built and then join the leaf of their nearest ungated register (at most
11 um away). A tree balanced to them was 22 ps deeper at the top on the same
placement (run record 25), which the spine's input paths would have paid. The
spare flops are on no scan chain, since a chain inverts at every stage and its
length is fixed by the stitch. An ECO flop is therefore not scanned; every such
flop is listed with its ECO.

The clusters are placed on a grid so that every register has a complete
cluster within 20 um, Manhattan, from the register's centre to the nearest
point of the cluster's box:

=====  ========  =====================================================  ========
Level  Clusters  Grid                                                   Cells
=====  ========  =====================================================  ========
bank   24        six bands of 21.69 um: the west channel, the channel   552
                 east of the middle column (beside T0) or the space
                 north and south of T0, and the logic at a quarter and
                 three quarters of its width
top    26        two columns at a quarter of the rows' width from each   766
                 edge: four bands of 13 um of status clusters at the
                 south end, then nine bands of 23.17 um of basic ones
=====  ========  =====================================================  ========

Spares add 64.4 um2 to the bank's cell area at the floorplan, which raises
its starting utilization from 56.2% to 57.3%, within the specification's 56%
plus or minus 2 points, and 89.5 um2 to the spine. Over a cluster's box grown
by 2 um, no routing layer may be above 100% of its capacity at global route,
after the bank's adjustment of 25%, so a quarter of the tracks stays free for
an ECO's wires.

12.5 Metal-Only ECO of Release 1.5
----------------------------------

Release 1.5 adds status page 2 (section 8.5) to the base layers of release 1.4
as a metal-only ECO. The RTL, testbench, model and flow scripts of release 1.4
stay as they are, so a checkout of release 1.5 rebuilds the base of release
1.4 exactly, at the thread count that the flow pins (4). The change of
function, model and test is a patch in eco/, which the ECO stage applies to a
copy of the sources.

Before the ECO, the rebuilt base is compared with digests recorded from the
build of release 1.4 (run 27): at each level the placed components (cell,
place, orientation and status of every cell, fill, taps and spares included),
die and rows, pins, power grid, routing and the other DEF statements, and the
final netlist. The ECO starts only from a base that matches.

The ECO takes spares alone and adds, removes, resizes and moves no cell. Its
nets are routed on M1 to M5, and a net of the base that the change taps but
that runs above M5 is tapped on a buffered copy of the same signal that does
not. The ECO therefore changes the masks below.

==========  =====================================================
Masks       Change
==========  =====================================================
M1 to M5    wires of the change's nets and of the nets it taps
V1 to V4    vias of those nets
V5 to M9    none, as in release 1.4
base        none (every layer below M1, cells and fill)
==========  =====================================================

The change's 16 registers sit on spare flops, which keep SI and SE on their
cluster's tie, so they are not scanned. They hold the two page 2 counts.

13 Budgets
==========

13.1 Top Ports
--------------

The top's port budgets are measured against the mean clock arrival at the port
registers. The internal share is what remains of the period after the external
delay and the 35 ps setup uncertainty.

=================================  ========  ==========  ==============
Ports                              External  Internal    Direction
=================================  ========  ==========  ==============
req_valid, req_addr_0, req_addr_1  530 ps    611 ps      input
upd_valid, upd_data                645 ps    496 ps      input
rst_n, scan_in                     530 ps    611 ps      input
pred_*, req_ready                  590 ps    551 ps      output
status_*, upd_ready                470 ps    671 ps      output
scan_out                           470 ps    671 ps      output
every data port in shift           4.0 ns    5.965 ns    both
=================================  ========  ==========  ==============

test_mode, scan_en and the clock that a mode does not use are held by case
analysis and take no budget. rst_n is also bounded to one period into the reset
synchronizer and has no hold check, because it is asynchronous.

req_ready takes the prediction budget and upd_ready the status budget, because
each goes to the unit on its own edge. Every top input meets a port register next
to its pin, and every output leaves from one. upd_valid, upd_data[1:0] (the type)
and upd_data[51:50] (the metadata's bank) also reach a register through logic:
the update decode, the per-bank select and the compare with the next credit
counts into the upd_ready register.

13.2 Bank Ports
---------------

The bank has one set of budgets, valid in both mirrored orientations because its
pins always face the spine and the wire to the spine has the same length either
way. Inputs from the spine arrive at 55% of the period (647 ps), and outputs must
leave by 40% of the period (470 ps). Every bank port but credit_return meets a
port register on both sides, so each boundary path is one register, a buffered
wire and one register. credit_return leaves a bank register and reaches the
spine's registers through logic, the credit count and the compare into the
upd_ready register. The available time is 1,176 ps less 35 ps uncertainty, with
the cell and wire delays derated by 5%. The figures below are estimates for the slow corner.

==============================================  =============  =============
Path part                                       Spine to bank  Bank to spine
==============================================  =============  =============
register clock to output                        70 ps          70 ps
crossbar mux levels                             80 ps          80 ps
buffered wire, about 100 um                     150 ps         150 ps
register setup                                  30 ps          30 ps
sum, derated 5%                                 347 ps         347 ps
available (1,176 ps less 35 ps)                 1,141 ps       1,141 ps
==============================================  =============  =============

In the spine-to-bank direction the spine's share (clock to output, crossbar and
wire, 315 ps derated) fits within the 647 ps arrival time, and the bank's share
(setup and input buffering) fits within the remaining 494 ps. In the bank-to-spine
direction the bank's share (clock to output and output buffering, about 105 ps
derated) fits within 470 ps, and the remaining 671 ps covers the wire, the return
crossbar and the spine's setup. The margins are wide on purpose, because the
macro read path, not the boundary, is the bank's critical path.

13.3 Static IR Drop
-------------------

The specification's limit of 3% static IR drop per rail is divided between the
levels, because their drops add. The top takes 2% and each bank 1%. The macro
power figures below are given by the requirements, and the figures based on them
are estimates.

====================================  ============  ============
Item                                  Bank          Top
====================================  ============  ============
limit                                 1%            2%
limit at 0.63 V                       6.3 mV        12.6 mV
fakeram_256x64                        6 x 4 mW      24 x 4 mW
fakeram7_256x32                       1 x 2 mW      4 x 2 mW
macro power carried by the grid       26 mW         104 mW
macro current at 0.63 V               41 mA         165 mA
====================================  ============  ============

The standard-cell power is taken from the sustained workload's activity and is
added to the macro power in the grid analysis of each level.

The feed points stand for the grid that supplies each level. A bank is fed over
its M6 supply straps, which are its power pins and which the top reaches with
stacked vias from M8 through M7, so the bank's 1% covers the drop from those
straps to its cells and macros. The top is fed over its M9 straps (1.6 um wide,
6.4 um apart), where the core's grid above the block lands, so the top's 2%
covers the M9 and M8 mesh, the M7 straps and the vias down to the banks' M6.
The core's own grid above M9 is outside both figures.

13.4 Cell Counts
----------------

The requirements estimate 22,000 cells per bank and 14,000 in the spine, about
102,000 in all. The write-back buffer depth moves the bank's size the most.
WRITEBACK_DEPTH was chosen within 8 to 24 at the first synthesis to come nearest
22,000 cells per bank (run 01). The counts below leave out buffers, ties and
macros, and come from synthesis at the slow corner with registers kept by name.

=========================  ============  ============
Depth                      Bank cells    Registers
=========================  ============  ============
8                          17,127        2,638
14                         21,506        3,100
15 (chosen)                21,889        3,177
16                         23,272        3,254
24                         26,953        3,870
=========================  ============  ============

The measured counts are compared with the estimates in the table below.

============================  ============  ============  ==========================
Level                         Estimate      Measured      Source
============================  ============  ============  ==========================
bank                          22,000        21,750        flow's synthesis, run 08
spine                         14,000        15,184        flow's synthesis, run 08
all levels                    102,000       102,083       sign-off count, run 08
============================  ============  ============  ==========================

The spine is about 8% above its estimate, mostly in the history repair (the
rotation of the aligned history buffer is about 5,000 cells). A first synthesis
of the spine alone gave 16,022 cells (run 01).

The ``cells`` setting of the specification's limits is 44,000 for the bank and
28,000 for the top. It is a ceiling on the synthesized count, not an estimate,
and it is set at twice each level's estimate because synthesis settings alone
can move a count by half. The sign-off size check counts the synthesized cells
without buffers and ties against 1.5 times the setting, and read 21,731 of
66,000 at the bank and 15,159 of 42,000 at the top (run 08).

14 1 GHz Speed Grade
====================

The 1 GHz speed grade is a second implementation of release 1.5's function,
status page 2 included, for the faster parts of the core. It keeps the outlines
of release 1.5 (bank 85.968 x 130.140 um, top 198.018 x 260.550 um) and its
macros, partitions, bank orientations, pin sides, modes and clock structure.
The grade is signed off at two levels, tobago_bank_1ghz and tobago_bpu_1ghz,
whose modules keep the names tobago_bank and tobago_bpu. The 850 MHz build stays
exactly as released. The rules of sections 1 to 13 apply to the grade except
where this section gives another value.

14.1 Clocks and Modes
---------------------

The modes and their case analysis are those of section 11.1. The grade's clocks
are given below.

=====  ========  ========  ===========  ===========
Mode   Clock     Period    Setup        Hold
                           uncertainty  uncertainty
=====  ========  ========  ===========  ===========
func   clk       1,000 ps  35 ps        8 ps
bist   clk       1,000 ps  35 ps        8 ps
shift  scan_clk  10 ns     35 ps        8 ps
=====  ========  ========  ===========  ===========

BIST runs at speed, at 1 GHz, and scan shift stays at 100 MHz. The latency
stays at six cycles (section 2.1), and the SRAM read, tag compare and write-back
buffer bypass stay in one cycle in func and bist.

14.2 Port Budgets
-----------------

The top's port budgets are measured as in section 13.1, against the mean clock
arrival at the port registers, and the internal share is the period less the
external delay and the 35 ps setup uncertainty. Each external delay keeps the
share of the period that the 850 MHz budget gives (530, 645, 590 and 470 of
1,176 ps), rounded to the stricter picosecond, because the fetch unit and branch
resolution run on the same faster clock. The budgets are given below.

=================================  ========  ==========  ==============
Ports                              External  Internal    Direction
=================================  ========  ==========  ==============
req_valid, req_addr_0, req_addr_1  451 ps    514 ps      input
upd_valid, upd_data                549 ps    416 ps      input
rst_n, scan_in                     451 ps    514 ps      input
pred_*, req_ready                  502 ps    463 ps      output
status_*, upd_ready                400 ps    565 ps      output
scan_out                           400 ps    565 ps      output
every data port in shift           4.0 ns    5.965 ns    both
=================================  ========  ==========  ==============

rst_n is also bounded to one period (1,000 ps) into the reset synchronizer and
has no hold check. The bound ignores the synchronizer's clock latency, while
the input delay counts from the spine's mean clock arrival, so the reset
input's slack is the period less the spine's insertion, the input delay and
the wire, and it falls as the spine's tree grows. test_mode, scan_en and the clock that a mode does not use
take no budget, and req_ready and upd_ready take the budgets of their edges, as
in section 13.1.

Because each port group keeps its external share, each loses a different part
of the 176 ps by which the period shrinks. The internal share falls by 80 ps
for the update inputs, 88 ps for the predictions and req_ready, 97 ps for the
request inputs, rst_n and scan_in, and 106 ps for the status outputs, upd_ready
and scan_out. The budget in shift does not change.

14.3 Bank Budgets
-----------------

The bank keeps one set of budgets, valid in both mirrored orientations for the
reasons given in section 13.2. Inputs from the spine arrive at 55% of the period
(550 ps), and outputs must leave by 40% of it, which is an output delay of 60%
(600 ps). The grade's bank constraints derive both from the period. The budgets
are given below, with the internal share the period less the external delay and
the setup uncertainty.

=============  ==========  =========================  ==========
Ports          Modes       External                   Internal
=============  ==========  =========================  ==========
every input    func, bist  55% of the period, 550 ps  415 ps
every output   func, bist  60% of the period, 600 ps  365 ps
every port     shift       4.0 ns                     5.965 ns
=============  ==========  =========================  ==========

These budgets are the project's own constraints and not among the
specification's limits. Flat timing across both levels holds every boundary
path.

14.4 Static IR Drop
-------------------

The SRAM power that the IR-drop analysis takes scales with the clock. The 4 mW
per fakeram_256x64 and 2 mW per fakeram7_256x32 that the requirements give at
850 MHz become 4.71 mW and 2.36 mW (times 1,000/850, rounded up). The limits and
their division between the levels stay as in section 13.3, 1% for each bank and
2% for the top. The macro power that each level's grid carries is given below.
It rests on the given SRAM power, so it and every figure based on it are
estimates.

====================================  ============  ============
Item                                  Bank          Top
====================================  ============  ============
fakeram_256x64                        6 x 4.71 mW   24 x 4.71 mW
fakeram7_256x32                       1 x 2.36 mW   4 x 2.36 mW
macro power carried by the grid       30.6 mW       122.5 mW
macro current at 0.63 V               49 mA         194 mA
====================================  ============  ============

The standard-cell power is taken from the sustained workload's activity at
1 GHz and is added to the macro power, as in section 13.3.

14.5 What Stays as in Release 1.5
---------------------------------

The floorplan rules and the specification's other limits of release 1.5 apply
to the grade unchanged, as listed below. The outline and the starting
utilization are fixed, so the speed is gained after the start of placement by
SLVT cells, sizing and buffering.

===========================  ======================================================
Item                         Rule
===========================  ======================================================
bank starting utilization    56% within 2 points, on the fixed outline (section 12.1)
channels between partitions  at most 10 um
SLVT share                   at most 25% of the cells, at detailed placement and in
                             each level's final netlist
spare cells                  the clusters of release 1.4 (section 12.4), with a
                             complete cluster within 20 um of every register
cell ceilings                44,000 in the bank and 28,000 at the top (section 13.4)
routing layers               bank up to M6, top up to M7, M8 and M9 for power
die area                     at most 11,250 um2 for the bank and 51,800 um2 for the top
bench goals                  2 predictions per cycle, at least 0.75 updates per
                             cycle, 6 cycles of latency, BIST within 3,500 cycles
===========================  ======================================================

The floorplan check counts SLVT cells at detailed placement, where the port and
repair buffers that a later repair swaps back are still counted. The share is
therefore held within 25% at that stage as well as in the final netlist.

14.6 Sources and Build
----------------------

The grade is built from a copy of the tracked sources in build/1ghz/src. Status
page 2's patch (eco/status_page_2.patch) is applied to the copy as the ECO stage
applies it, then any patch of the grade's own in grade/1ghz/, and the grade's
constraints and flow files from grade/1ghz/constraints and grade/1ghz/flow are
then laid over the copy. A patch of the grade's own is an RTL change that moves
logic between stages within the six cycles. It is applied after page 2's, and
the 850 MHz build never sees it. Page 2 is then ordinary logic, synthesized,
placed and scanned with the rest, and the grade's top has no metal-only ECO.

The release's flow runs in the copy, whose build folder leads to build/1ghz/out,
so the grade's bank is built in a folder of its own. The grade's top reads that
bank's views and, in its levels check, the verdict of the tobago_bank_1ghz run.
It never reads the 850 MHz bank, whose module name, outline and pins are the
same. The build writes the grade's design descriptions to build/1ghz/designs
with clk at 1.000 ns and passes +period_ns=1.000 to every bench run.

The make targets of the grade are given below.

===================  ==============================================================
Target               Action
===================  ==============================================================
make grade           builds both levels of the grade
make signoff-grade   builds the grade and signs it off alone, at tobago_bank_1ghz
                     and then tobago_bpu_1ghz, with the project's own checks on
                     its top
make signoff         builds both grades and signs off all five configurations:
                     tobago_bank, tobago_bpu, tobago_bpu_eco, tobago_bank_1ghz and
                     tobago_bpu_1ghz
===================  ==============================================================

15 References
=============

- "Functional Principles of Cache Memory", section on multiporting. Interleaved
  single-ported banks against multiported cells and mirrored arrays.
- "Dual Data Cache Retrospective". Background on splitting a cache into parts
  with different access patterns.
