.. =============================================================================
.. 16_workload_claims.rst
.. Three attempts at the workload's last claim
.. =============================================================================

==============================================
Run 16: The workload's claim in a loop
==============================================

Run 15 left the top with one open goal. The sustained workload gave 1.999
predictions per cycle against the specification's 2.0, from a single claim in
its one-request loop. This record gives the cause, three changes tried against
it, and the one that was kept (commits fbf3873 and a12542c). The bench figures
come from local builds with the sign-off command's own simulator options at
seed 1 (the sign-off stream) and with +seed=N for the sweeps.

Cause
=====

A monitor on bank 1 in a scratch build showed the loop's T5 lookups settled on
row 104 until edge 2222. A short change in the loop's predictions then moved
through the folded history, and from edge 2226 the lookups cycled through eight
rows with a period of eight cycles:

.. code-block:: text

   E2238 l5=194 clean=50,2   touch=0100000 c5=113 open=0000111 wc=0
   E2242 l5=61  clean=205,253 touch=0100000 c5=113 open=0001111 wc=4
   E2250 l5=61  clean=205,253 touch=0100000 c5=113 open=0001111 wc=12
   E2269 l5=2   clean=50,62  touch=0100000 c5=113 open=0011111 wc=31 claim=1
   E2275 lv=0   issue=0100000

Two clean rows in recency order miss a cycle of eight rows every time, so T5 was
busy in every cycle. The queue head needed T5 row 113 alone, waited the full 32
cycles and claimed. The buffer was empty. A replay of the recorded lookup rows
of all four banks through other replacement rules showed that three or four
clean rows in recency order leave the same starved runs, and eight rows remove
this one but not the loop's start, where the T5 and T6 rows change in every
cycle for 53 and up to 101 cycles while the history fills.

Attempts
========

The following table lists the three changes. Each was built and run with the
twelve bench runs at seed 1 and the workload at seeds 1 to 60.

==  ==========================================  ===============================  ==========================================
No  Change                                      Workload                          Result
==  ==========================================  ===============================  ==========================================
1   Bimodal fill of the clean rows: a new row   2.000, 0 claims, 0.856 updates;   Rejected. The buffer run failed: the RMW
    stays least recent, and every eighth miss   seeds 1 to 60 all 2.000           read of a row that a lookup has just read
    in a row becomes most recent                                                  waited, 6 to 9 claims a bank in its clean
                                                                                  rows case, 11 in the ordered fill, and
                                                                                  two predictions off at edges 9029 and 9035
2   A third, kept row for T5 and T6, taken at   2.000, 0 claims, 0.838 updates;   Rejected. Synthesis gave 22,305 cells and
    every eighth SRAM read in a row             seeds 1 to 60 all 2.000; twelve   3,446 flops: starting utilization 59.4%,
                                                runs pass                         outside 56% plus or minus 2, and 182 flops
                                                                                  a chain against the planned 180
3   Hold the newer clean row while the queue    2.000, 0 claims, 0.833 updates;   Kept (fbf3873), then refined (a12542c)
    head has waited 8 cycles for that macro     seeds 1 to 60 all 2.000; twelve
                                                runs pass
==  ==========================================  ===============================  ==========================================

Change 1 gives up the rule that a row a lookup has just read stays clean for
the next new row, which the buffer run checks. Change 2 would fit only with a
shallower write-back buffer, which was not tried. Change 3 leaves recency alone
until a head waits, so every earlier case keeps its timing. With it the head of
the run-15 case read at edge 2253, 16 cycles ahead of the former claim.

The refinement followed a sweep of change 3 over seeds 61 to 310. It left
claims on seeds 95, 118, 150, 165 and 230. On seed 118 (bank 0, T3) the lookups
of a two-request loop alternated two new rows, which both went to the older
slot while the newer one held a row of the earlier pattern, and on seed 165
(bank 1, T6) the period-4 rows changed while the head waited. Since a12542c the
eighth miss in a row of a wait becomes most recent, and the miss count starts
with each wait.

Results
=======

The following table compares the RTL of run 15 with the kept change over the
workload seeds. The sign-off stream is seed 1 of the simulator with no +seed.

==========================  ===================  ===================
Workload                    Run 15 RTL           a12542c
==========================  ===================  ===================
sign-off stream             1 claim, 1.999       0 claims, 2.000
seeds 1 to 60               no claim             no claim
seeds 61 to 300             10 seeds, 12 claims  1 seed, 1 claim
updates/cycle, 61 to 300    0.837 (min 0.773)    0.837 (min 0.771)
==========================  ===================  ===================

On seeds 61 to 300 the run-15 RTL claimed on seeds 63, 95, 105, 106, 118,
165, 186, 230, 231 and 265 (nine claims in one-request loops, three in
two-request loops). The loop run (+test=loop, seeds 1 to 10) gives the same
0.781 to 0.826 updates per cycle on both RTLs, with no claim. The loop with
repairs inside it (run 11) was not measured again.

The remaining claims are of the kind that clean rows cannot remove. On seed 95
the queue head of bank 1 needs T6 row 187 about 60 cycles after the loop
starts, while the 192-bit history of T6 is still filling, and the T6 rows
change in every cycle for the 31 cycles of its wait. A claim
is then the specification's bound (section 7.4).

Rounds in the visibility run hold the rule (fbe2467, extended at 7b6dade). On
bank 1, for every macro from T0 to T6, the lookups cycle through eight or three
rows while a command for another row waits, after lead-ins of 0 to 7 lookups
that begin with a clean-row hit. Requests from U+2+HOLD_WAIT+p on must see the
update, with no claim. A third round moves the lookups to new rows during the
wait, so the held row must be given up at the eighth miss. The bank's mutant
check at a12542c kept three survivors in the new logic, so the rounds were
extended to all macros and lead-ins. Each of them, and each of four faults put
on every macro in turn (no hold, promotion at the fourth miss, no promotion,
and a count that does not restart), fails the visibility run in a scratch
build.

=====================================================  ==========  ==========
Bank mutant check                                      All         Control
=====================================================  ==========  ==========
a12542c, rounds on T1, T5, T6 (three new survivors)    27 of 30    15 of 20
7b6dade, rounds on T0 to T6                            28 of 30    17 of 20
=====================================================  ==========  ==========

The new survivors were the promotion at the fourth miss and the wait stuck at 0
on T4, and the count's restart term on T5. The survivors left are those of run
10 (a reset term in the flush, a macro enable stuck at 1, and compactor loads
outside test mode).

The top's mutant check at 7b6dade, which ran the rounds on bank 1 only, kept
three survivors in the new logic: the wait stuck at 1 in bank 2 (90), the
count's restart term stuck at 1 in bank 0, T1 (102), and bit 1 of the count's
next value inverted in bank 1, T6 (110). Since e22e9f4 every macro of every
bank gets a switched round, in which only the row promoted at the eighth miss
comes back, so a promotion at any other miss or none leaves the head waiting,
and an early round, in which the lookups move to a new pair of rows as the head
arrives and a hold before the wait makes the head's read late. The visibility
run grew from 7,507 to 8,536 cycles.

=====================================================  ==========  ==========
Top mutant check                                       All         Control
=====================================================  ==========  ==========
7b6dade, rounds on bank 1                              26 of 30    17 of 20
e22e9f4, switched and early rounds on every bank       26 of 30    19 of 20
=====================================================  ==========  ==========

Mutant 110 cannot be told apart at the ports. Its inverted bit changes every
next value of the count, which then runs 2, 1, 0, 3, 6, 5, 4, 7 and reaches 7
at the eighth miss, as the true count does. A cycle without a lookup during a
wait frees the macro, so the head issues and the count restarts. The same fault
with a reset value of 2 alone fails the visibility run on all 28 macros in a
scratch build, as do the wait stuck at 1 in each bank, the hold removed, and
reset values of 1 and 4. The top's other four survivors are in the write-back
buffer of banks 2 and 3: entry 8's drain row and lookup match (19, 31), which
the buffer run fills on T1 and T6 only, the clear term of the read path's
source (26), and an inverted age bit (28).

A fault that makes a macro which the head does not need hold its rows
(command_wanted stuck at 1 in the wait) is not seen, because every round starts
with fresh clean rows and the fault only costs lookups.

Not checked: workload seeds beyond 300, and an early read under the rule,
which the bench cannot tell from a timely one.
