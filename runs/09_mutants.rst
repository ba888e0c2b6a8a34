.. =============================================================================
.. 09_mutants.rst
.. Mutants caught by the testbench, by level
.. =============================================================================

===================================
Run 09: Mutants caught by the bench
===================================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 85% and 70% of them. The first draw at the top
caught 12 and 12. Most survivors sat in the write-back buffer, because where a
prediction read a row that an update might still be changing, the bench accepted
any prefix of the pending updates for 256 cycles, which hid a wrong bypass or a
stale clean row.

The bench now settles each bank's commands from that bank's own idle cycles,
checks an idle bank's RMW reads cycle by cycle from U+3, and has three more runs
(tables, buffer, scan). The buffer run reads every entry through the bypass
before it can drain, with lookups aimed at rows that are neither buffered nor
recently held, and sends two commands to one buffered row back to back.

=======================================  ==============  ==============
Bench                                    Top             Bank
=======================================  ==============  ==============
first (8 runs)                           12/30, 12/20    6/30, 5/20
per-bank settling, tables, buffer, scan  24/30, 20/20    18/30, 12/20
exact visibility, fresh buffer rows      26/30, 20/20    18/30, 13/20
=======================================  ==============  ==============

The top passes. At the bank the survivors are the buffer's drain select and
match, the clean rows, the macro enable, and the scan compactor's XOR terms and
load enable. The compactor's word is seen at the ports only through the read
bypass in test mode, where a lookup's cycle carries no write data, so its write
data terms need a scan capture test that shifts the compactor out. One top
survivor ('!clear' in lookup_from_memory) changes a signal only while reset or
BIST holds the bank's responses off.
