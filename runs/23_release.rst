.. =============================================================================
.. 23_release.rst
.. Record run 23 and release run 24, release 1.3
.. =============================================================================

==================================================
Runs 23 and 24: Release 1.3
==================================================

Release 1.3 takes the bank to 85.968 x 130.140 um and the top to 198.018 x
260.550 um, with the halos and the hold repair of run record 22. The sign-off
command refuses ``--record`` and ``--release`` in one run ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release took two runs at the default of four threads.

* Run 23: ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 23"`` on a
  fresh clone of commit 6093ed8. Its first start, with both flags, built both
  levels from an empty build folder, and the sign-off command then stopped at
  that message at both levels; the run was stopped during the own checks, and
  repeated on the same build with ``--record`` alone. It wrote
  runs/signoff.csv (commit 63e2899).
* Run 24: ``make signoff SIGNOFF_ARGS=--release HANDOFF_RUN="run 24"`` in a
  fresh clone of commit 63e2899 with an empty build folder. 63e2899 differs
  from 6093ed8 in records, documents and runs/signoff.csv, and in no build
  input.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS tobago_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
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

Run 24 took 88 minutes from the empty build folder to the last own check.
The goals hold die_area_um2 at 11,188 (at most 11,250) for the bank and
51,594 (at most 51,800) for the top. Run 23 gave the same verdicts without the
record check (28 and 29 passed), the same figures and the same own-check
results. The excerpts of both sign-off logs of run 24 are
runs/signoff/tobago_bank_run24.txt and runs/signoff/tobago_bpu_run24.txt.

Figures
=======

The table gives the sign-off figures of run 24 against those of release 1.2
(run 21). Power and IR drop rest on the given SRAM power and are estimates,
and so are the bank's timing figures, which count the SRAMs' typical-only
views.

===================================  ====================  ====================
Figure                               Release 1.3 (run 24)  Release 1.2 (run 21)
===================================  ====================  ====================
bank die                             11,188 um2            11,831 um2
top die                              51,594 um2            54,390 um2
bank setup, SS func / bist           +70.4 / +70.9 ps      +90.5 / +93.4 ps
bank hold, FF                        +13.4 ps              +11.0 ps
top setup, SS                        +66.3 ps              +38.7 ps
top hold, FF                         +17.5 ps              +28.0 ps
flat setup, SS                       +48.3 ps              +59.5 ps
flat hold, FF                        +12.6 ps              +11.7 ps
flat hold from the inputs, FF        +20.1 ps              n/a
bank IR drop, VDD / VSS              0.37 / 0.50%          0.38 / 0.41%
top IR drop, VDD / VSS               0.95 / 0.83%          1.01 / 1.03%
power, a bank / the block            48.3 / 201.4 mW       48.4 / 202.5 mW
bank cells after routing             27,665                27,979
spine cells after routing            21,794                27,919
===================================  ====================  ====================

The worst path across each bank boundary, timed flat, has +157.7 ps of setup
slack at SS (u_bank_3) and +34.0 ps of hold slack at FF (u_bank_3, in shift).

Hold buffers by class
=====================

make report-hold ran on the build of run 23, whose views have the checksums
of run 24's (section on hand-off views). Release 1.2's counts are from the
build of run 21.

=====================  ==============  ==============
Class                  Bank            Spine
=====================  ==============  ==============
block input ports      747 (985)       874 (944)
bank boundaries        n/a             52 (247)
scan shift             713 (702)       1,699 (5,938)
functional             71 (41)         65 (1,819)
all                    1,531 (1,728)   2,690 (8,948)
=====================  ==============  ==============

The input paths need their buffers. An input's minimum delay is 0 against the
reference register's early clock arrival, and its port register takes the late
one, so the 5% derates of both clock paths, which share no common-path credit,
cost 20 to 25 ps at FF, and uncertainty and the flop's hold time about 16 ps
more.
The input buffer alone gives 15 to 20 ps, and the repair aims at 30 ps on
these paths, which takes about four buffers an input (874 for 201 inputs).

After routing, the spine's least hold slack by class at FF in func mode is
24.8 ps on input paths, 17.9 ps on scan links and 19.1 ps on functional paths;
detailed routing took at most 8.1, 17.0 and 4.8 ps from the endpoints that
were under 55 ps at global route (95th percentiles 5.3, 1.4 and 1.7 ps).

Outline and clocks
==================

make report-outline on the build of run 23: the spine's global routes take
42.4% (M3), 41.8% (M5) and 41.8% (M7) of the free tracks, 73 to 79% in the
band from 130 to 160 um, where one M7 edge is full; no edge is over. The north
edge's 407 pins take 43% and 44% of the free M5 and M7 tracks, the rows are
57.1% used, and each 0.228 um gap holds 16 M7 straps, one M8 strap and the
M9 mesh, no cell, and in the west one three global routes on M7. The map is
23_usage.png.

make report-clocks on the same build: every bank instance's port registers
spread over 16.6 ps at SS and 12.4 ps at FF, the spine's over 11.2 and
21.6 ps, and every group over 34.1 and 21.6 ps (release 1.2: 45.8 and
27.0 ps). At FF the update port registers are clocked at 250.1 ps and the
request port registers at 261.6 ps, against a mean of 255.4 ps over the
spine's registers. SLVT: 1.7% of the bank's cells, 0.2% of the spine's.

Planted faults
==============

make check-own-faults check-floorplan-faults ran on the build of run 23. Each
of the nine planted faults of the own checks and each of the fourteen of the
floorplan check failed its check with the expected line; the halo fault moves
a cell 0.1 um east of a macro, inside its 1.08 um halo, and the channel fault
moves u_bank_1 12 um down (12.228 um against at most 10 um).

DRC draws
=========

The sign-off samples the windows of 10 um on which it runs the DRC deck: 36
of the bank's 126 and 108 of the top's 540. On the build of run 24, ``signoff
run --only drc --seed N`` ran with seeds 1 to 4 at each level, each with its
own --out, four at a time. Every draw passed, with no violation judged; the
markers counted are in the rules that stock blocks break too, which the
sign-off does not judge.

=====  =====  =======  ========  ==================
Level  Seed   Verdict  Windows   Markers not judged
=====  =====  =======  ========  ==================
bank   1      PASS     36/126    25,519 in 10 rules
bank   2      PASS     36/126    27,458 in 10 rules
bank   3      PASS     36/126    27,202 in 10 rules
bank   4      PASS     36/126    25,150 in 9 rules
top    1      PASS     108/540   85,177 in 11 rules
top    2      PASS     108/540   82,663 in 12 rules
top    3      PASS     108/540   80,118 in 13 rules
top    4      PASS     108/540   80,096 in 12 rules
=====  =====  =======  ========  ==================

The draws do not say which windows they share, so the part of each die that
the five samples cover together is not known.

Hand-off views
==============

The MANIFEST of run 24 names commit 63e2899 and lists the views below, with
the first 16 digits of each SHA-256 checksum. Run 23's views have the same
checksums, except the top's merged GDS, whose records are the same apart from
the library's and structures' dates.

=============================  =================
View                           SHA-256, first 16
=============================  =================
bank/tobago_bank.gds           e03c1c6501d97d13
bank/tobago_bank.lef           18ba4c3a6c7f0d02
bank/tobago_bank_bist.sdc      1e1f43c6dd25a128
bank/tobago_bank_fast.lib      0d982939294cc077
bank/tobago_bank_fast.spef     28847f01c673066d
bank/tobago_bank_final.v       d1430f1dc3147780
bank/tobago_bank_func.sdc      7f6afe669b0cb9b4
bank/tobago_bank_shift.sdc     0f918d6cf8445a6b
bank/tobago_bank_slow.lib      e125f0f8e2e50e8b
bank/tobago_bank_slow.spef     f09b2b477f95f512
bank/tobago_bank_typical.lib   6182bd96fa17123b
bank/tobago_bank_typical.spef  334a29daf7dc1c53
top/tobago_bpu.gds             80d068d87d80ae78
top/tobago_bpu.lef             75ef596a73adf20e
top/tobago_bpu_bist.sdc        087883d3a84fbc9e
top/tobago_bpu_fast.lib        ddc709ca0c465fa9
top/tobago_bpu_fast.spef       b59c9949c249b7a3
top/tobago_bpu_final.v         90b9275b040ace59
top/tobago_bpu_func.sdc        6c38bb4eb1a07e2f
top/tobago_bpu_shift.sdc       b443c641ccc0f6c5
top/tobago_bpu_slow.lib        3998483bc29cb13d
top/tobago_bpu_slow.spef       be35f4b14a90d783
top/tobago_bpu_typical.lib     bc16bb910146dee7
top/tobago_bpu_typical.spef    3165ae1c4854fb28
=============================  =================

What was not run
================

The flat timing check reads the slow-corner SPEF at both corners, as before.
DRC covers the windows of the sign-off's sample and of the draws above, not the
whole die.
