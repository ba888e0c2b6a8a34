.. =============================================================================
.. 13_clean_signoff.rst
.. First make signoff from a clean checkout, commit 4eede42
.. =============================================================================

==========================================
Run 13: make signoff from a clean checkout
==========================================

`make signoff` ran in a fresh clone of commit 4eede42 with an empty build
folder: both levels from RTL to GDS with the oldest-first drain order, the hand-off
views, the sign-off command at the bank and then at the top, and the own checks.
Synthesis and layout of both levels took about 15 minutes, the bank's sign-off
37 minutes and the top's 42. The testbench was the one of that commit, before
the mutant cases of commit 3a890f9.

Sign-off
========

The bank gave SIGNOFF OPEN with 27 checks passed. The top gave SIGNOFF FAIL
with 26 passed. The lines below are from the two runs.

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 2133 s
           fail all: 63.333 % (at least 85), 19 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tobago_bank
   SIGNOFF OPEN tobago_bank (not signed off): 27 passed; open: mutants, record

   FAIL  mutants      1 of 2 items passed, 2615 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_predictions_per_cycle: 1.999 (at least 2)
   SIGNOFF FAIL tobago_bpu (not signed off): 26 passed; failed: mutants; open: levels, goals, record

The figures of both levels follow.

========================  ==============  ==============
Figure                    tobago_bank     tobago_bpu
========================  ==============  ==============
Synthesized cells         21,053          15,184 (spine)
Cell area                 4,074.1 um2     3,521.6 um2
Setup slack (SS)          +74.1 ps        +47.7 ps
Hold slack                +13.1 ps        +3.1 ps
IR drop VDD (estimate)    0.49%           1.02%
Power, workload (est.)    48.2 mW         201.8 mW
========================  ==============  ==============

Own checks
==========

Scan shift passed through the bank's 19 chains and the top's 100 (172 to 174
flops), the four-state reset check passed on both levels' synthesized and final
netlists, BIST through every partition passed on the final netlists (2,576
cycles, and the four planted macro faults reported exactly), flat timing passed
at the slow corner, and the floorplan and scan rules passed at both levels.

Flat timing failed at the fast corner:

.. code-block:: text

   func   fast      288.7 ps        0.0 ps     -1.3 ps       -1.3 ps     38376
   shift  fast     5674.6 ps        0.0 ps     -2.6 ps       -4.0 ps     39816
   Startpoint: scan_in[92] (input port clocked by clk)
   Endpoint: u_select.stage[3][61]$_DFF_P_

The worst hold paths run from top inputs (scan_in[92], req_addr_0[21]) to
spine registers that the tree clocks late (297.6 ps). The port delays count
from the mean clock arrival of the registers, and timed flat with the banks'
own registers that mean is 246.6 ps, earlier than the top alone gives. The top's
sign-off hold slack on the same path was +3.1 ps. The top's hold repair at global
route had stopped at its default limit of 4,580 buffers with 12.6 ps left at the
fast corner, against its 20 ps margin; a margin of 30 ps changed nothing for the
same reason. The limit was raised to 40% of the instances (commit after this
record), so that the repair reaches its margin.

Not run here: the capture check on the final netlists, which needs the capture
run of commit 3a890f9.
