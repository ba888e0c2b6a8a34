.. =============================================================================
.. 17_scan_enable_slew.rst
.. Sign-off run of commit 1497bc0 and the scan enable slew
.. =============================================================================

==============================================
Run 17: Slew on the Top's Scan Enable Tree
==============================================

`make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 17"` ran in a fresh clone
of commit 1497bc0 with an empty build folder. It was the first whole run with
the held clean rows (run record 16), so both levels were laid out anew from a
changed bank. The bank was signed off, and the top failed one check.

.. code-block:: text

   SIGNOFF PASS tobago_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed, 236 s
           fail slew/func/SS: 8 pins over; worst rebuffer5509/A 0.4014 ns (at most 0.32), rebuffer5510/A 0.4014 ns (at most 0.32)
           fail slew/bist/SS: 8 pins over; worst rebuffer5509/A 0.4014 ns (at most 0.32), rebuffer5510/A 0.4014 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst rebuffer5509/A 0.4014 ns (at most 0.32), rebuffer5510/A 0.4014 ns (at most 0.32)
   SIGNOFF FAIL tobago_bpu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed at both levels, the workload gave 2.000 predictions
and 0.833 updates per cycle at each level, and every own check passed.

Cause
=====

The eight pins sit on one net of the scan enable tree in the spine. An INVx1
(rebuffer5505), put in by the setup repair behind the clock tree, drives seven
inverters over about 60 um of wire (24.1 fF) near u_history. Every sign-off
mode sets scan_en by case analysis, so in the layout tool's timer the whole tree
carries no transition, and neither the repairs nor the flow's own routed timing
reports saw it. The sign-off's electrical check times every net. Read with the
flow's constraints, which leave scan_en and test_mode free, the routed database
showed the same pins:

.. code-block:: text

   rebuffer5509/A                        320.00  414.04  -94.04 (VIOLATED)
   rebuffer5505/Y                        320.00  408.09  -88.09 (VIOLATED)
   u_history.history[353]$_SDFFE_PP0P_/SE  320.00  329.78   -9.78 (VIOLATED)
   rebuffer5524/A                        320.00  320.74   -0.74 (VIOLATED)

Run 15 passed this check with the same flow, since its repairs left no driver
as weak as this one on the tree.

Fix
===

Commit 96d4a5b adds a last electrical repair at global route, after the hold
repair, in a scene that reads the flow's constraints, with the bank's margins
(30% on slew, 10% on capacitance) for the detailed routes. It resized 14 cells
and added 4 buffers. The top was then routed again from the databases of this
run. The flow's timer found no slew or capacitance violation on the routed
database in that mode, and the sign-off command run with --only
parasitics,electrical,slack passed:

========================  ==============  ==============
Top                       Run 17          Fix, partial
========================  ==============  ==============
Electrical                FAIL (8 pins)   PASS
Setup slack (SS)          +32.7 ps        +33.2 ps
Hold slack                +24.6 ps        +24.5 ps
========================  ==============  ==============

Run 18 rebuilt everything from a clean checkout with the fix. Run 17's other
figures are not carried into the documents, since run 18 replaces them. Its
top mutant check, with the bench of 1497bc0, caught 26 of 30 and 17 of 20.
