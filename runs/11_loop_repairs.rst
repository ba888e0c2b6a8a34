.. =============================================================================
.. 11_loop_repairs.rst
.. Update rate of a one-request loop with repairs
.. =============================================================================

===============================================
Run 11: Repairs inside a one-request loop
===============================================

The testbench's loop run keeps 24 older updates outstanding and then measures a
one-request loop for 800 cycles. Its repairs are switched off, so every update
in the loop is type 0. For this record a scratch copy of the testbench left
repairs on inside the loop, with type 1 packets at least 12 cycles apart as in
the other runs. A probe in the copy recorded every cycle of every bank: the use
of each macro, the source of each lookup, the clean row refills and drops, the
queue head's state, the credit counts and the update port. The RTL was not
changed. The copy was built with the same simulator options as the sign-off
bench and run with +test=loop on seeds 1 to 10.

The two columns of rates below come from the same seeds with and without
repairs. The loop's two blocks go to the banks named.

====  ==========  ===============  =============  =======  ======  ===============
Seed  Loop banks  Without repairs  With repairs   Repairs  Claims  Two-macro
                  updates/cycle    updates/cycle                   commands
====  ==========  ===============  =============  =======  ======  ===============
1     2, 3        0.821            0.757          9        1       217 of 590
2     2, 3        0.818            0.811          10       0       9 of 622
3     0, 2        0.812            0.782          5        0       234 of 601
4     0, 1        0.805            0.777          8        0       220 of 601
5     2, 3        0.807            0.772          10       0       227 of 592
6     0, 3        0.823            0.795          7        0       7 of 609
7     0, 3        0.781            0.709          6        1       390 of 548
8     2, 3        0.806            0.780          11       0       230 of 599
9     2, 3        0.812            0.789          7        0       226 of 609
10    0, 2        0.826            0.821          7        0       5 of 635
====  ==========  ===============  =============  =======  ======  ===============

The mean is 0.811 without repairs and 0.779 with them. The figure of 0.714 in
run 02 was not reproduced exactly, neither here nor with the testbench at commit
04ed518, which gives the same numbers. The nearest is seed 7 at 0.709 (567 of
800), a loop with block 0 at 0x3dccab7b12d0 and block 1 sixteen bytes later, in
banks 0 and 3. Over seeds 1 to 30 three seeds fall under 0.75 (7 at 0.709, 11 at
0.708, 16 at 0.746).

Cause
=====

Two effects account for the drop, and both follow from the scheduling rules.

Allocation makes commands of two macros. Type 0 updates never allocate, so
without repairs the loop's slots stay on the base table and every command reads
T0 alone. Back to back, such commands go one per two cycles, because a second
RMW read of the same row waits until cycle c+2. With repairs, the first type 1
updates allocate in T1 for the mispredicted slot, and from then on an update of
that block steps T1 for that slot and T0 for the others. Such a command needs
two RMW reads at one per cycle, so it takes the two cycles in every case and not
only when it follows another command. Seeds with about 220 or more of these
commands lose 19 to 58 updates, and seeds 2, 6 and 10, with fewer than ten, lose
4 to 22.

A change of the loop's history holds the tagged macros. A repair, or a short
change in the loop's own predictions, changes its history bits, and the row
index of table t moves for L/2 requests (96 on T6). The loop appends two bits per
request into an index fold 8 bits wide, so the index runs through four rows in
turn. Two clean rows replaced least recently used miss every lookup of a
four-row cycle, and the lookup then reads the SRAM in every cycle. A command for
that macro at any other row waits, its bank's queue fills, its credit count
reaches 0, and upd_ready, which needs a credit in every bank, falls for all
updates. In seed 7 bank 3's head waited on T6 from edge 857, the claim came at
the 32nd cycle, and the free cycle at edge 894 let it read. The trace shows the
lookup row of T6 cycling while the wait count climbs:

.. code-block:: text

   edge  upd v/r  bank 3 head    wait  credit  T6 lookup row  T6 head row
   857   1/0      waits on T6    0     2       1d             83
   858   1/1      waits on T6    1     2       95             83
   861   1/0      waits on T6    4     0       1d             83
   888   1/0      claims         31    0       3f             83
   894   1/0      reads T6       5     0       none           83
   896   1/1      reads T0, T1   0     1       3f             none

upd_ready was low from edge 859 to edge 895 (37 cycles). Seed 1 had the same
event on T6 in bank 3 (36 cycles), and seed 6 waited 22 cycles on T5 until the
T5 rows settled, without a claim. In seed 7 the change came from two requests
whose block 0 was predicted differently, about 165 cycles after the last repair,
so these waits do not follow the repairs directly. Without repairs the same
changes occur (670 to 2,250 tagged lookups miss per run), but no command then
needs a tagged macro.

The table below gives the blocked cycles (upd_valid with upd_ready low) of seeds
1 to 10 together, by the state of the queue head of the bank with the fewest
credits.

=====================================  ===============  ============
State of that bank's head              Without repairs  With repairs
=====================================  ===============  ============
waits a cycle after a read, same row   1,029            635
reading (a command of two macros)      64               673
waits while the lookup has the macro   0                110
no head, commands still on the way     245              169
waits a cycle after a read, other row  10               14
total                                  1,348            1,601
=====================================  ===============  ============

The figures after each repair, up to the next repair or for at most 100 cycles
(80 repairs, 30.4 cycles on average), are given per repair over the loop's two
banks. Lookups read the tagged SRAMs on more than half of the tagged macro
cycles, but the queue head waits for them only about one cycle per repair. Right
after a repair most commands still read T0 or share the lookup's row.

=================================================  ==============
Per repair                                         Mean
=================================================  ==============
tagged macro cycles taken by lookup reads          195.5
tagged macro cycles of RMW reads and drains        4.8
tagged macro cycles idle                           164.7
clean rows refilled                                218.4
clean rows dropped by a write                      23.5
clean rows dropped by a bypass                     0.0
head cycles reading                                25.4
head cycles waiting for the lookup                 1.1
head cycles waiting a cycle after a read           10.7
head cycles waiting for a buffered row             0.3
claims                                             0.0
updates accepted                                   23.6
update cycles blocked                              5.9
=================================================  ==============

Verdict
=======

The loss is the cost of the specification's rules and not a fault. The RTL
follows them in every event examined. The lookup takes the macro first and an
RMW read takes it only when the lookup leaves it free or shares its row. A bank
sends one RMW read per cycle, and a second read of a row waits until cycle c+2.
Each macro keeps two clean rows replaced least recently used. The head claims a
cycle after 32 cycles without a read, and the cycle without a lookup came five
edges after the bank registered the claim, as section 7.4 and the pipeline
stages give. upd_ready needs a credit in every bank. The sentence of section 7.1
that a loop of one or two requests leaves its macros free after its first pass
holds only while the loop's history is steady. After any change the
tagged macros are read for up to 96 cycles, which the specification should say.
No fix was tried, so this record has no before-and-after table.

Three differences from the letter of section 7.2 were seen in the traces. None
of them causes the drop.

============================  ==========================================  =======================
Place                         Difference                                  Cost per run
============================  ==========================================  =======================
tobago_rmw.sv                 command_wanted masks write_select (line     1 to 8 head cycles,
                              179), so a macro is skipped for a cycle     14 blocked cycles over
                              after any read. Only a second read of the   10 seeds
                              same row must wait until c+2.
tobago_writeback_buffer.sv    With the lookup served from a clean row     0 to 17 head cycles,
                              or the buffer (lines 152 to 154), a         no blocked cycle
                              buffered command row waits and a clean
                              command row reads the SRAM. Neither row
                              needs an SRAM access.
tobago_writeback_buffer.sv    drain[m] is held by a command read that     0 to 8 macro cycles,
                              lost the issue to a lower macro (line       no head cycle
                              190), although the drain could use the
                              macro.
============================  ==========================================  =======================

Not checked
===========

The workload's one-request-loop phase was also run on seeds 1 to 10. It sent no
repair on any of them, so it does not cover this case. Repair spacings of 0, 6
and 24 cycles were run as well and gave 0.695 to 0.825 over seeds 1 to 10.
Shorter claim waits or more clean rows on the tagged macros were not tried.
The runs were RTL only, and no gate-level run was made.
