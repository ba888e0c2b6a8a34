.. =============================================================================
.. 02_workload_claims.rst
.. Claims in the two-request loop of the workload
.. =============================================================================

===========================================
Run 02: Claims in the sustained workload
===========================================

The first complete testbench run of the sustained workload gave 1.999
predictions per cycle on seeds 3 and 4, under the specification's 2.0. The run
reported one claim, in the two-request-loop phase:

.. code-block:: text

   two-request loop: 700 cycles, 1398 predictions, 559 updates, 0 repairs, 1 claims
   FIGURE predictions_per_cycle 1.999
   FIGURE updates_per_cycle 0.825

Cause. A two-request loop alternates two blocks in a bank that serves both
requests, so each macro's single clean row missed on every lookup. The macro
served a lookup in every cycle, and the command at the queue head waited the full
32 cycles for its claim. A longer claim wait was tried on a scratch copy and did
not help: at 64 and 128 cycles seed 3 still claimed once, and the starved head
cut the updates per cycle to 0.78.

Fix. Each macro keeps the last two rows that it read for lookups, replaced least
recently used. The data source of the lookup and of the RMW read is registered
one-hot, so the SRAM data still passes one AND-OR gate before the tag compare.

==========  ==================  ==================  ==============
Seed        Claims, before      Predictions/cycle   Updates/cycle
            and after           before and after    after
==========  ==================  ==================  ==============
1           0, 0                2.000, 2.000        0.864
2           0, 0                2.000, 2.000        0.878
3           1, 0                1.999, 2.000        0.812
4           1, 0                1.999, 2.000        0.814
5           0, 0                2.000, 2.000        0.868
==========  ==================  ==================  ==============

The loop run gave 0 claims and 0.805 to 0.821 updates per cycle on the same
seeds. A one-request loop with mispredictions inside it was not part of these
runs. On one seed it gave 0.714 updates per cycle, because every repair moves
the history and with it the tagged rows, so the clean rows miss again for a
while. This stays listed as a weakness in the README.
