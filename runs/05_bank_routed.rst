.. =============================================================================
.. 05_bank_routed.rst
.. Bank from placement to GDS on the current RTL
.. =============================================================================

=====================================
Run 05: Bank from placement to GDS
=====================================

The bank was taken from RTL to GDS on the RTL with two clean rows per macro,
15 write-back entries and 19 scan chains (commit bef0e17, layout scripts of
commit 654fce2). Seven runs of the back end decided its settings. The first
routed run met setup and hold, but sign-off's electrical check failed on 26
pins, up to 406 ps of slew, and later runs had a register clock pin at 79 ps and
then 141 ps of slew at TT, over the 60 ps limit.

===  ==============================================  ==================  ================================
Run  Change                                          Routed, own timing  Sign-off slack and electrical
===  ==============================================  ==================  ================================
1    first back end                                  +24.8 / +47.4 ps    slack pass; 26 slew misses
4    slew repair with scan held free in func only    +3.1 / +1.2 ps      both pass
5    global-route repair without remapping           +9.7 / +23.6 ps     both pass; clock pin 79 ps at TT
6    tree aimed at 40 ps, leaves of 24 registers     +71.4 / +65.0 ps    not run; clock pin 141 ps at SS
7    each macro on its own clock buffer              +50.3 / +64.1 ps    both pass, setup +70.3 ps
===  ==============================================  ==================  ================================

Cause of the slew misses. Every sign-off mode holds test_mode and scan_en by
case analysis, so repair did not see the slew on their buffer trees. Repair of
slew at global route now lifts those two case analyses in func. Cause of the
clock-pin slew. Each SRAM's 25 fF clock pin hung on a leaf of the register tree
and slowed that leaf's registers. Each macro now gets its own clock buffer beside
its nearest leaf, on the same parent net, which keeps the SRAMs on the register
tree.

.. code-block:: text

   tree:    [INFO CTS-0901] Latency 273.9 - 290.2 ps, skew 16.3 ps, largest slew at a register 39.8 ps
   groute:  [INFO GRT-9010] 2281 gcell edges exceed the adjusted capacity by 2286 tracks; all have free tracks.
   route:   [INFO DRT-0199] Number of violations = 0.
   signoff: PASS electrical 19 of 19   PASS slack 54 of 54   setup_slack_ns=0.070334 hold_slack_ns=0.014397

After routing the bank holds 27,235 standard cells (3,871.9 um2), of which
3,183 flops, 15 clock gates and 8,987 buffers and inverters, with 3.1% SLVT. The
rows are 65.1% full after the tree and repair, against 56.3% at the start (3,353.9 um2 of cells over 5,962.0 um2, in an outline of 89.4 by 132.3 um).
ASAP7 has no antenna rules, so antennas were checked and nothing was repaired.
