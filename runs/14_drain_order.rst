.. =============================================================================
.. 14_drain_order.rst
.. Write-back buffer drain order, measured and changed
.. =============================================================================

==============================================
Run 14: Drain order of the write-back buffer
==============================================

Section 7.1 of the specification drains each macro's oldest buffered entry in
a free cycle. The RTL up to commit 73444bf drained the lowest-numbered entry of
the macro instead. Data cannot differ between the two orders, because a row has
one buffered copy, but the order decides how long an entry waits. Two cases in
the buffer run showed the difference, and the RTL was changed at commit 04addab.

Measurement
===========

The drain_order case of the buffer run fills bank 0's buffer in entry order
with fifteen allocations of table 1 (rows 40 to 4e, row 4e in entry 14), and
then sends 300 type 0 commands of table 1 to rows 00 to 3f with no lookups in
the bank. The bank reads macro 1 every second cycle, so every other cycle is
free for a drain. A monitor in a scratch copy of the testbench recorded each
entry's allocation and drain. The committed case checks only what the ports
show (no claim, every allocation read back with its tag), so it passes with
either order.

The following table gives the longest waits from allocation to drain. The
workload and config rows come from the same monitor on the testbench's own
runs, in a local build.

=======================  ================  ===================  ================
Case                     Lowest first      Entries over 32      Oldest first
                         longest wait      cycles (lowest)      longest wait
=======================  ================  ===================  ================
drain_order, entry 14    621 cycles        all 15               35 cycles
workload                 58 cycles         45                   30 cycles
config (aging sweep)     1,138 cycles      n/a                  156 cycles
=======================  ================  ===================  ================

With lowest first, entries 0 and 1 took turns at all 300 drains of macro 1
while entry 14 waited, and entries 2 to 14 drained one per cycle only after the
stream ended. No claim bounds the wait, because the queue head reads in every
cycle. The wait lasts as long as such traffic lasts.

The second_command case, which had been withdrawn from the buffer run as
unexplained, is the same fault. A lookup of the older buffered row of macro 6
(row 69, entry 1) frees the macro, and the drain takes the younger row d2 from
entry 0. The second command on d2, held in that cycle because the lookup used
the bypass, finds its row gone from the buffer and waits 37 cycles for an SRAM
read, so bank 3 claims (edge 4088). Under section 7.1 row 69 drains, d2 stays
buffered and the command reads it through the bypass one cycle later.

Change
======

An age matrix holds one bit for each of the 105 pairs of entries and is
written at each allocation, so that the new entry is younger than every entry
present. An entry drains when no older drainable entry of its macro is left. A
second command on a buffered row merges into its entry and keeps the entry's
age. The comparison is shared by all macros, since an entry belongs to one
macro.

======================================  ===============  ===============
Figure                                  Lowest first     Oldest first
======================================  ===============  ===============
Bank cells after synthesis              21,757           21,060
Starting utilization                    56.3%            57.3%
func setup at global route (SS)         +29.3 ps         +48.6 ps
Bench, buffer run                       fails (claim)    passes
Workload predictions per cycle          2.000            1.999
Workload updates per cycle              0.861            0.834
Workload claims, seeds 1 to 60          3                0
======================================  ===============  ===============

The layout figures come from a build of both versions to global route with the
same scripts; the sign-off figures of the changed RTL are in the sign-off run
record.

An entry is never passed by a younger entry of its macro, so it drains at the
latest at its macro's fifteenth drain. With the buffer full the queue head
stalls and claims, and each claim gives every macro a free cycle. Without a
waiting queue head an entry can stay buffered while lookups hold its macro, but
lookups and commands then take its row from the buffer.

Workload claim
==============

The change moves the bank's timing, and with it the testbench's random stream.
The workload's one-request loop then has one claim (bank 1, macro T5). From
edge 2238 the queue head waits for an RMW read of T5 row 71 while the loop's
history is still settling, and the lookups read eight different T5 rows in 37
consecutive cycles, so neither clean row hits. The buffer holds no entry from
edge 2240 to 2275, so the drain order takes no part. The claim pulses at edge
2269 and the read goes at edge 2275. The workload gives 1,398 predictions in
the loop's 700 cycles, and 1.999 predictions per cycle over the run, against
the specification's 2.0. Over workload seeds 1 to 60 of the same build the
oldest-first RTL had no claim and the lowest-first RTL three (seeds 14, 40 and
53), each of the same kind. The miss stands in signoff/pending.

Not checked: the monitor's waits on the final netlists, and workload seeds
beyond 60.
