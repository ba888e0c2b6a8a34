.. =============================================================================
.. 26_release.rst
.. Record run 26 and release run 27, release 1.4
.. =============================================================================

==================================================
Runs 26 and 27: Release 1.4
==================================================

Release 1.4 adds spare cells to the base layers of both levels and the
metal-only ECO stage (run record 25), on the outlines, halos, spine and pins
of release 1.3. The sign-off command refuses ``--record`` and ``--release`` in
one run, so the release took two runs at the default of four threads.

* Run 26: ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 26 (record)"``
  in a fresh clone of commit 71ef2bb with an empty build folder, 58 minutes.
  It wrote runs/signoff.csv (commit 455af7d).
* Run 27: ``make signoff SIGNOFF_ARGS=--release HANDOFF_RUN="run 27 (release
  1.4)"`` in a fresh clone of commit 455af7d with an empty build folder.
  455af7d differs from 71ef2bb in records, the specification and
  runs/signoff.csv, and in no build input.

Verdicts
========

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tobago_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-scan-bank: scan shift: 19 chains of 174 to 175 flops pass
   check-scan-top: scan shift: 100 chains of 172 to 175 flops pass
   check-reset-x-bank-synth: reset x: bank control outputs known for 422 cycles from edge 2, 16 responses, 3 credits
   check-reset-x-bank-final: reset x: bank control outputs known for 422 cycles from edge 2, 16 responses, 3 credits
   check-reset-x-top-synth: reset x: top control outputs known for 434 cycles from edge 4, ready at edge 259, 28 predictions, 4 updates
   check-reset-x-top-final: reset x: top control outputs known for 434 cycles from edge 4, ready at edge 259, 28 predictions, 4 updates
   check-flat-timing-slow: flat timing: slow corner, modes func bist shift, no negative slack
   check-flat-timing-fast: flat timing: fast corner, modes func bist shift, no negative slack
   check-bist-gate-bench: BENCH PASS, BIST runs done after 2576 2571 2571 cycles
   check-bist-gate-macros: bist gate: 4 planted macro faults reported exactly, status page 0 18040201, BIST done after 2571 cycles
   check-capture-gate: BENCH PASS, capture: 140 predictions checked
   FLOORPLAN PASS bank
   FLOORPLAN PASS top
   report-spares-bank: PASS 552 spares in 24 clusters, largest reach 16.04 um of 20.0, fullest global route 97.5 % of 100
   report-spares-top: PASS 766 spares in 26 clusters, largest reach 15.34 um of 20.0, fullest global route 80.7 % of 100

Run 27 took 55 minutes from the empty build folder to the last own check.
The goals hold die_area_um2 at 11,188 (at most 11,250) for the bank and
51,594 (at most 51,800) for the top. Every figure of run 27 equals run 26's
but the simulators' run times. Run 26 gave the same verdicts without
the record check (28 and 29 passed), the same figures and the same own-check
results. The excerpts of both sign-off logs of run 27 are
runs/signoff/tobago_bank_run27.txt and runs/signoff/tobago_bpu_run27.txt.

Figures
=======

The table gives the sign-off figures of run 27 against those of release 1.3.
Power and IR drop rest on the given SRAM power and the SRAMs' typical-only
views, and the bank's and the flat timing count the SRAMs' clock pins, so
those figures are estimates.

===================================  ====================  ====================
Figure                               Release 1.4 (run 27)  Release 1.3 (run 24)
===================================  ====================  ====================
bank setup slack, SS                 +73.9 ps              +70.4 ps
bank hold slack, FF                  +15.0 ps              +13.4 ps
top setup slack, SS                  +59.2 ps              +66.3 ps
top hold slack, FF                   +16.7 ps              +17.5 ps
flat setup slack, SS                 +54.1 ps              +48.3 ps
flat hold slack, FF                  +15.7 ps              +12.6 ps
flat hold from the inputs, FF        +23.3 ps              +20.1 ps
flat across the bank boundaries      at least +32.6 ps     at least +34.0 ps
bank IR drop, VDD and VSS            0.34% and 0.54%       0.37% and 0.50%
top IR drop, VDD and VSS             0.95% and 0.83%       0.95% and 0.83%
bank power in the workload           48.3 mW               48.3 mW
block power in the workload          201.8 mW              201.4 mW
bank standard cells after routing    29,057 (552 spares)   27,665
spine standard cells after routing   22,931 (766 spares)   21,794
bank starting utilization            57.3% (56.2% less     56.2%
                                     the spares)
SLVT share, bank and spine           1.0% and 0.6%         1.7% and 0.2%
mutants caught, bank                 28 of 30, 17 of 20    28 of 30, 17 of 20
mutants caught, top                  28 of 30, 19 of 20    28 of 30, 19 of 20
===================================  ====================  ====================

The top's worst setup path is the reset input's maximum delay into its
synchronizer, which counts from the clock of the register that the sign-off
takes as the port delays' reference (526 ps at SS here), so it lost 7.1 ps to
the placement that the spares brought, though the spine's mean clock arrival
is the same as in release 1.3 (487.6 against 487.2 ps in the flow's report).
The next path, from upd_valid, has +71.5 ps.

The spares add 552 cells and 64.4 um2 to the bank and 766 cells and 89.5 um2
to the spine. The rest of the bank came out with 840 more cells, 745 of them
setup rebuffers and 64 clock buffers, because its placement and tree moved
around the clusters; the rest of the spine with 371 more (22,165 against
21,794). make report-spares on run 27's build:

.. code-block:: text

   report-spares-bank: PASS 552 spares in 24 clusters, largest reach 16.04 um of 20.0, fullest global route 97.5 % of 100
   report-spares-top: PASS 766 spares in 26 clusters, largest reach 15.34 um of 20.0, fullest global route 80.7 % of 100
   bank reach, largest: 16.04 um (limit 20.0 um)
   bank reach, 95th percentile: 13.23 um
   bank reach, mean: 7.07 um
   top reach, largest: 15.34 um (limit 20.0 um)
   top reach, 95th percentile: 11.66 um
   top reach, mean: 5.96 um

Spare flops
===========

make report-spare-clock on the build of run 26 (the same layouts) gives the
clock of each spare flop against the other registers of its leaf at SS in
func, and the spares' power with the default activity:

.. code-block:: text

   report-spare-clock: bank: flops 48, difference from the leaf's mean -1.2 to 1.8 ps, mean 0.1 ps; spares 552, power 39.7 uW, of which flops 39.0 uW
   report-spare-clock: top: flops 68, difference from the leaf's mean -2.3 to 1.9 ps, mean -0.1 ps; spares 766, power 35.2 uW, of which flops 34.3 uW

The spare flops' clock costs about 0.1% of a bank's power. The top's largest
clock slew at a register, 47.2 ps at TT against the limit of 60 ps, is at a
spare flop (spare_c07_flop_0), whose leaf reaches it over the longest wire.

DRC
===

The sign-off runs its DRC deck on a sample of windows of about 10 um, 36 of
the bank's 126 and 108 of the top's 540, and --seed draws others. Each draw
ran on run 27's build as ``signoff run signoff/LEVEL.toml --only drc --seed N
--out DIR``, each with its own folder, two at a time beside the end of run 27.

=====  ======  =======  ==========  ==================
Level  Seed    Verdict  Windows     Markers not judged
=====  ======  =======  ==========  ==================
bank   sample  PASS     36 of 126   24,419 in 11 rules
bank   1       PASS     36 of 126   24,141 in 11 rules
bank   2       PASS     36 of 126   25,020 in 11 rules
bank   3       PASS     36 of 126   25,536 in 11 rules
bank   4       PASS     36 of 126   24,678 in 11 rules
top    sample  PASS     108 of 540  80,242 in 12 rules
top    1       PASS     108 of 540  83,324 in 12 rules
top    2       PASS     108 of 540  82,393 in 12 rules
top    3       PASS     108 of 540  78,803 in 12 rules
top    4       PASS     108 of 540  80,089 in 12 rules
=====  ======  =======  ==========  ==================

No draw found a judged marker. The logs do not name the windows, but each
draw keeps one clipped GDS a window, and scripts/drc_windows.py places each
clip on the die's grid of windows (9 x 14 in the bank, 20 x 27 at the top) by
the median box of its layers; every run's clips fell on distinct windows. The
union of the sample and the four draws is given below.

=====  ============================================  ===================
Level  Windows drawn, new each run                   Union
=====  ============================================  ===================
bank   36, then 19, 10, 10 and 5 new                 80 of 126 (63.5%)
top    108, then 50, 33, 39 and 27 new               257 of 540 (47.6%)
=====  ============================================  ===================

By their centres, 22 of the bank's 24 spare clusters and 25 of the top's 26
lie in a window of the union. The stock markers that fall on spare cells are
of the same rules as on any cell, and in the tie cells of LIG.LISD.S.7 and
V0.S.1 at the same ten places in every tie cell drawn, since the ASAP7 tie
cells' own layouts break those rules (in the bank's sample of run 26, 80 markers of LIG.LISD.S.7 and 21
of V0.S.1, all but one in the ten tie cells drawn).

Hand-off views
==============

The MANIFEST of run 27 names commit 455af7d and lists the views below, with
the first 16 digits of each SHA-256 checksum. Run 26's views have the same
checksums, except the top's merged GDS, whose content KLayout's layout
comparison found identical: only the library's and structures' dates differ.

=============================  =================
View                           SHA-256, first 16
=============================  =================
bank/tobago_bank.gds           9b17ef9c37d8e1c2
bank/tobago_bank.lef           72604743f928cb1c
bank/tobago_bank_bist.sdc      1e1f43c6dd25a128
bank/tobago_bank_fast.lib      79c5874bb404a87f
bank/tobago_bank_fast.spef     0ce9d5e61df76de3
bank/tobago_bank_final.v       7289c84287d49991
bank/tobago_bank_func.sdc      7f6afe669b0cb9b4
bank/tobago_bank_shift.sdc     0f918d6cf8445a6b
bank/tobago_bank_slow.lib      cec763e8b4a96a5e
bank/tobago_bank_slow.spef     a9fe9df0b56137e7
bank/tobago_bank_typical.lib   bcdad1004db7efa0
bank/tobago_bank_typical.spef  325a035ab3e1cd4a
top/tobago_bpu.gds             4264acd7c327c447
top/tobago_bpu.lef             6c3e5343421ad1bb
top/tobago_bpu_bist.sdc        f3b7ead08823468d
top/tobago_bpu_fast.lib        809db8b2421d2860
top/tobago_bpu_fast.spef       756520d88d7eca2b
top/tobago_bpu_final.v         2129f018e5e82190
top/tobago_bpu_func.sdc        f8eb7de0b9d1cc51
top/tobago_bpu_shift.sdc       c038ffdd11850546
top/tobago_bpu_slow.lib        24c4ed818aaa7f78
top/tobago_bpu_slow.spef       e48b51c4944898b4
top/tobago_bpu_typical.lib     6b47f6c8a1b5635d
top/tobago_bpu_typical.spef    28eb67c3ffb1cb19
=============================  =================

The base of a later ECO is this release's synthesized netlists and routed
databases, which make handoff rebuilds from a checkout of 455af7d at the
pinned four threads. Runs 26 and 27 built them in two clean checkouts with
the same checksums:

=============================  =================
File                           SHA-256, first 16
=============================  =================
bank/synth.v                   b1783c5d39cc3ccf
bank/final.def                 a38bc91f1a44c0c7
bank/final.odb                 f15b63285d06d5b1
top/synth.v                    614ea0ebd9ac28a5
top/final.def                  577c6e988f48857d
top/final.odb                  b65c3547254911ec
=============================  =================

What was not run
================

The flat timing check reads the slow-corner SPEF at both corners, as before.
DRC covers the windows of the sign-off's sample and of the draws above, not
the whole die.
