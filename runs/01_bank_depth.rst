.. =============================================================================
.. 01_bank_depth.rst
.. Write-back depth against the bank's planned size
.. =============================================================================

====================================
Run 01: Write-back depth of the bank
====================================

The bank was synthesized alone at the slow corner (SS libraries RVT, LVT and
SLVT, macro views last, registers kept by name) at several values of
WRITEBACK_DEPTH, to come nearest the planned 22,000 cells. Cells are counted
without buffers, ties and macros. Synthesis ran with 200 ps added to the 35 ps
setup uncertainty, because at the plain target it sized every path to meet the
clock exactly and left no room for placement and scan. The count moved by about
600 cells from run to run at one depth.

The first count was made with one clean row per macro.

=========  ===========  ============
Depth      Cells        Registers
=========  ===========  ============
8          14,655
16         21,083
18         21,903
20         23,719
24         24,575
=========  ===========  ============

Depth 18 was taken. Run 02 then added a second clean row per macro, which costs
about 1,600 cells, and the depth was counted again.

=========  ===========  ============
Depth      Cells        Registers
=========  ===========  ============
8          17,127       2,638
12         19,572       2,946
14         21,506       3,100
15         21,889       3,177
16         23,272       3,254
18         23,516       3,408
24         26,953       3,870
=========  ===========  ============

Depth 15 is the current value. At 3,177 flops the bank needs 18 scan chains to
stay at or under 180 flops a chain. The spine came to 16,022 cells and 4,072
flops (24 chains), 14% over the planned 14,000, mostly in the history repair.
The specification's size section now carries both counts.
