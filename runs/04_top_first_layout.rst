.. =============================================================================
.. 04_top_first_layout.rst
.. First placement of the top level
.. =============================================================================

=====================================
Run 04: First layout of the top level
=====================================

The top was placed with the placed bank's views. The die is 205.4 by 272.7 um
(0.056 mm2): a 30.0 um spine between two columns of banks, channels of 8.05 um
between the two banks of a side, and every top pin within the spine's span, 307
on the north edge (174 on M5, 133 on M7) and 392 on the south edge (216 and 176).
Cell rows exist in the spine alone, because rows of under 14 um in the channels
get no taps.

The first placement put a few prediction registers 75 um from the north edge.
Regions of 27 um at each end of the spine now hold the registers on the port
nets (260 at the north end, 158 at the south end).

.. code-block:: text

   func   setup WNS       0.0 ps  TNS         0.0 ps  hold WNS       0.0 ps
   worst setup slack +119.8 ps (upd_valid to u_update.upd_ready)
   into a bank       +283.6 ps (u_hash.lookup_bank_block[3] to u_bank_3)
   out of a bank     +287.3 ps (u_bank_0 to u_update.upd_ready)

A global route as a congestion check ended with no overflow. The fullest spot
was 110% at the spine's east edge beside the bank pins, and 0.3% of the die was
above 100%. A further check of the placed DEF found 28 to 35 pins (some
req_addr_1 bits and scan ports) up to 1 um beyond the spine's edge, over a bank.
