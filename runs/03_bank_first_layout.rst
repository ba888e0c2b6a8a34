.. =============================================================================
.. 03_bank_first_layout.rst
.. First placement and routing of the bank
.. =============================================================================

======================================
Run 03: First layout of the bank
======================================

The bank was placed on its designed floorplan from the RTL with one clean row
per macro, 16 write-back entries and 17 scan chains. The outline follows from the
starting-utilization rule: 3,224.6 um2 of cells after the scan swap over 5,733.4
um2 of core outside the macros and their halos is 56.2%, which gives 87.7 by 132.3
um. The macros stand in three columns against the west edge, pins east.

Placement had no timing repair. Both modes missed on the same path, from a
write-back entry's row register through the bypass match to a held word:

.. code-block:: text

   func   setup WNS    -32.8 ps  TNS     -104.7 ps  hold WNS       0.0 ps
   bist   setup WNS   -136.3 ps  TNS    -4316.9 ps  hold WNS       0.0 ps
   Startpoint: lookup_row_q[32]$_DFF_P_
   Endpoint: u_buffer.g_slot[5].held_word[41]$_DFFE_PP_

The bist miss is larger because case analysis on the collar select leaves the
timer the slower arcs of the multiplexers on this path. A repair stage with both
corners loaded was added after global placement, and the clock tree was built
with the SRAM clock pins on the register tree. After the tree and after routing
the bank met timing at both corners:

==============================  ===========  ===========  ===========
Stage                           func setup   bist setup   hold (FF)
==============================  ===========  ===========  ===========
placement, no repair            -32.8 ps     -136.3 ps    0.0 ps
after the tree and repair       +61.4 ps     +55.2 ps     +9.2 ps
after routing, extracted        +24.8 ps     +47.4 ps     +6.9 ps
==============================  ===========  ===========  ===========

These routed figures come from the layout tool's own timing with extracted
parasitics, not from the sign-off command. The RTL has changed since (two clean
rows per macro, 15 entries, 19 chains), and run 05 repeats the layout.
