.. =============================================================================
.. 10_bank_mutants.rst
.. Bank mutants answered with directed cases and a capture run
.. =============================================================================

==============================
Run 10: Mutants at the bank
==============================

The bank's mutant check draws 30 mutants over all of its modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. With the bench of commit
b3157b9 it caught 18 and 13. Every survivor sat in the write-back buffer (entry
matches, drain words, the bypass word and the clean rows), in the RMW merge, or in
the memory collar's scan observe logic. No RTL was changed for this run.

Cause
=====

Four gaps in the bench let the survivors through.

- A read of a buffered row was judged against every prefix of the pending updates
  unless the bank was idle, so a lookup or an RMW read that took the SRAM or a clean
  copy instead of the buffer still passed.
- The first buffer fill puts macro j mod 7 into entry j, so a fault tied to any other
  pair of entry and macro was never reached.
- The scan run searched for the compactor word of row 0 and then checked only that
  each address bit flips one bit, so a fixed inversion of one compactor bit passed.
- Faults that only move a read or a drain by a cycle showed nowhere, because claims
  and visibility edges were checked only in an idle bank.

Fix
===

The bench has the cases below, each on bank 0 and checked against the model from
the ports, and a twelfth run, capture. A command whose RMW read cycle follows from a
clean or buffered row (section 7.2 of the specification) is given its visibility
edge by the case that sends it, so the requests on both sides of that edge are
checked exactly.

The new cases are listed in the table below.

==================  ============  ================================================================
Case                Run           What it checks
==================  ============  ================================================================
buffer_order        buffer        After a BIST, the fifteen first-fill commands in another order,
                                  so that no entry holds the macro it held before (entries 7 and
                                  8 hold T6, entry 10 T2, entry 14 T4). Every command shares the
                                  lookup of its row, a second command merges into each of the
                                  first fourteen entries through the bypass, every entry is read
                                  through the bypass and later from the SRAM, and no claim is
                                  allowed. The fill is then repeated with eight more commands
                                  into the full buffer, which must claim and hold the update port
                                  (6 claims and 219 held cycles in this run).
clean_drops         buffer        For T1 to T6: each clean row written alone and read back after
                                  its drain, twice, so one write meets the row as the only clean
                                  row; two commands on one row with no lookup, where the bypass
                                  load at U+5 must drop the least recently used clean row before
                                  the lookup at U+6; lookups of a buffered row in the cycle
                                  before its drain and during it, while a second command's read
                                  holds off the drain of an older entry; and a row read from the
                                  SRAM in the cycle right after its drain.
loop_reads          visibility    For T1 to T6, a two-request loop over two clean rows with two
                                  commands: the first reads at U+3 and is seen from U+3, the
                                  second reads after the first one's merge and is seen from its
                                  acceptance plus four. Four rounds put each read lookup in both
                                  clean slots.
held_drain          visibility    For T1 to T6, a one-request loop over a clean row with two
                                  commands on another row: the second waits while the row is
                                  buffered, the free macro drains it, and no claim is allowed.
split_head          backpressure  A head of T1 and T2 that reads T2 after 14 busy cycles and T1
                                  after 23 more, with no claim allowed (section 7.4).
aging_useful        tables        Useful bits set in all four slots of one row in every table,
                                  an aging sweep, then allocations that must replace all four
                                  entries.
run_capture         capture       One capture cycle through each collar of every bank, below.
==================  ============  ================================================================

Capture at RTL
==============

The scan chains do not exist at RTL. tobago_bank and tobago_bpu leave scan_in
unread and tie scan_out low, as section 11.2 of the specification states, so no chain
can be loaded or unloaded before the scan flops are stitched. The capture run
therefore sets test_mode, runs scan_clk, and uses the functional ports. A lookup in
P3 puts its macro's pins (chip enable 1, write enable 0, the row, and the write data
of the macro's oldest buffered row) on the observe XOR, the compactor takes the word
at the next edge, and the read bypass hands it to the tag compare as the whole row in
P4 (section 9.3). A tagged table alone in the table enables then hits in all four
slots exactly when the aimed tag is {word[3:0], word}, and predicts taken from
word[6]. The base table, with every tagged table off, shows word bits 7, 5, 3 and 1
as the four taken bits.

The word is bit i mod 8 of the XOR over the pins in the order {chip enable, write
enable, address, write data}, so for both data widths it is the XOR of the data
bytes, the row, and chip enable on bit 1 (tobago_model::compactor_word). The
specification says only "the XOR of slices of the SRAM input pins", so this order is
taken from the collar and should be written into section 9.3.

For every bank and macro the run captures rows 00, ff, 5a and a5 with no buffered
row (words 02, fd, 58 and a7), and then one row with write data on the pins. For that
capture an update, accepted at edge U into an idle bank, reads its row at U+3
through the bypass (so its merge input is the compactor word of that read), and its
merged row is valid at U+5, where the lookup of the request accepted at U+3 holds off
its drain. Tagged macros take an allocation of tag 9c3 xor (macro << 4), counter 4,
in slot macro mod 4, and the base macro steps block `bank` of every slot with
directions 0110. The values below are printed by the run and hold for the
synthesized and routed netlists as well, because the gate-level check repeats every
run.

The write-data captures per bank are given in the table below (hexadecimal).

=====  =====  ========  ==========  ==================  ===========  ============
Bank   Macro  Read row  Read word   Merged row          Capture row  Capture word
=====  =====  ========  ==========  ==================  ===========  ============
0      0      10        12          0000000012121225    20           15
0      1      11        13          1313131349d31313    21           b9
0      2      12        10          101049e310101010    22           8a
0      3      13        11          49f3111111111111    23           9b
0      4      14        16          1616161616164983    24           ec
0      5      15        17          1717171749931717    25           fd
0      6      16        14          141449a314141414    26           ce
1      0      20        22          0000000022223522    30           25
1      1      21        23          2323232349d32323    31           a9
1      2      22        20          202049e320202020    32           9a
1      3      23        21          49f3212121212121    33           8b
1      4      24        26          2626262626264983    34           fc
1      5      25        27          2727272749932727    35           ed
1      6      26        24          242449a324242424    36           de
2      0      30        32          0000000032353232    40           45
2      1      31        33          3333333349d33333    41           d9
2      2      32        30          303049e330303030    42           ea
2      3      33        31          49f3313131313131    43           fb
2      4      34        36          3636363636364983    44           8c
2      5      35        37          3737373749933737    45           9d
2      6      36        34          343449a334343434    46           ae
3      0      40        42          0000000015424242    50           05
3      1      41        43          4343434349d34343    51           c9
3      2      42        40          404049e340404040    52           fa
3      3      43        41          49f3414141414141    53           eb
3      4      44        46          4646464646464983    54           9c
3      5      45        47          4747474749934747    55           8d
3      6      46        44          444449a344444444    56           be
=====  =====  ========  ==========  ==================  ===========  ============

The capture covers the observe XOR of every collar over chip enable, all eight
address bits and all data bits, the compactor register, the test-mode read bypass
and the RMW merge fed from it. It does not cover the write enable term, which is 1
only in drain and BIST cycles, whose words no read takes, nor the base collar's even
word bits beyond what the merged base row carries. The compactor's load enable and
the word after test_mode rises are not covered either (see below).

Results
=======

The counts before and after are given in the table below.

==========================  ==============  ==============
Bench                       Bank, all       Bank, control
==========================  ==============  ==============
commit b3157b9 (11 runs)    18 of 30        13 of 20
this run (12 runs)          28 of 30        17 of 20
==========================  ==============  ==============

The survivors of commit b3157b9 and their verdicts now are listed in the table below.

===  =======  ================================================================  ==================
No.  Draw     Place and change                                                  Now
===  =======  ================================================================  ==================
8    all      writeback_buffer:116, valid[8] stuck 0 in the T6 lookup match     buffer_order
9    all      writeback_buffer:159, command_open[1] stuck 1 in command_read     held_drain
13   all      writeback_buffer:117, valid and macro term of command_match       buffer_order
                [2][10] stuck 0
14   all      writeback_buffer:185, entry 7 data bit 55 stuck 0 in the T6       buffer_order
                drain word
15   all      memory_collar:104, observe XOR of collar 4 stuck 1                capture
16   all      writeback_buffer:253, write_row == next_row stuck 1, T2 clean     loop_reads
                slot 0
18   all      bank:119, reset stuck 0 in flush                                  survives
22   all      writeback_buffer:116, constant bit 1 inverted in the T4 lookup    buffer_order
                match
23   all      memory_collar:50, collar 5 memory_enable stuck 1                  survives
26   all      memory_collar:104, observe XOR of collar 5 inverted               capture
27   all      rmw:292, !merge_aging stuck 1 in slot 1                           aging_useful
30   all      writeback_buffer:169, T2 bypass word bit 45 stuck 1               buffer_order
90   control  rmw:209, issue == 0 stuck 1 in stalled                            split_head
91   control  memory_collar:110, test_mode stuck 1 as load of compactor 5       survives
96   control  memory_collar:110, test_mode stuck 1 as load of compactor 0       survives
97   control  writeback_buffer:253, write_row == next_row inverted, T6 clean    clean_drops
                slot 0
101  control  writeback_buffer:121, T2 lookup hit of clean slot 1 stuck 0       loop_reads
105  control  memory_collar:110, test_mode stuck 1 as load of compactor 6       survives
107  control  writeback_buffer:254, issue[2] inverted in bypass_drop of T2      clean_drops
                clean slot 1
===  =======  ================================================================  ==================

What survives
=============

Mutant 18 leaves the command queue and the buffer running while reset is asserted.
The reset puts the BIST sequencer into the initialization sweep, whose bist_active
flushes the bank as well, and the spine ignores credit returns and claims until the
sweep ends, so no port shows the difference. Mutant 23 keeps one macro enabled in
idle cycles. It adds reads that nothing takes and sets the enable term of a
compactor word in cycles whose word no read takes. Mutants 91, 96 and 105 let a
compactor load outside test mode. A read takes the compactor word of its own P3
cycle, so a held word could only be seen by a read in the first cycle after
test_mode rises, with a lookup in flight across the change, which the interface
document forbids (test_mode changes only while no transfer is in progress).

The top keeps 26 of 30 and 20 of 20 with the same four survivors as before (numbers
19, 25, 26 and 30 of its draw: a drain row bit and the clear term of a held read in
bank 2, one entry of the drain select in bank 0, and a lookup match in bank 3). The
new cases drive bank 0 only.

Runs
====

The runs behind the figures are listed in the table below.

=====================================================  ===================================================
Command (with --only)                                  Result
=====================================================  ===================================================
signoff/tobago_bank.toml mutants, commit b3157b9       18 of 30 and 13 of 20, 451 s
signoff/tobago_bank.toml mutants, this bench           28 of 30 and 17 of 20, 363 s
signoff/tobago_bpu.toml mutants, this bench            26 of 30 and 20 of 20, 738 s
signoff/tobago_bpu.toml design,bench, commit b3157b9   PASS, 11 runs, 13.2 s of simulation
signoff/tobago_bpu.toml design,bench, this bench       PASS, 12 runs, 11.9 s of simulation
=====================================================  ===================================================

The simulation times are the sums of the runs' wall times in the bench check, taken
on a shared machine, so they move by a second or two between runs. The runs that
grew are buffer (5 to 11 us of simulated time), tables (2 to 5 us), visibility (2 to
4 us) and backpressure (3 to 4 us), and capture takes 15 us, most of it at the scan
clock's 10 ns.

The bank check still reports FAIL, only because its row in signoff/pending names a
failure that is gone. Every new check was seen to fail on at least one mutant except
two guards: the count of capture predictions and the check that every timed command
was seen. Gate-level runs of the new cases were not made here.

With the oldest-first drain order
=================================

The figures above were taken on the RTL of commit b3157b9. The drain order
changed at commit 04addab, which moved the draw in the write-back buffer. On
that RTL the same bench (merged with the drain-order cases) caught 28 of 30 and
17 of 20 at the bank, with survivors 20 and 25 (reset removed from flush,
collar 5 enable stuck at 1) and 91, 96 and 105 (compactor load outside test
mode), the same kinds as above. The top caught 25 of 30, because its draw now
holds five mutants in the buffers of u_bank_2 and u_bank_3, which no case
exercised. Repeating the reordered fill on banks 3 and 2 (commit 2e4d196) took
the top to 26 of 30 and 20 of 20, with survivors 19 (a drain row bit in bank
2), 25 (the clear term of a held read in bank 2), 27 (the age matrix's set value
inverted in bank 3) and 30 (a lookup match in bank 3). All twelve runs then take
about 13 s.
