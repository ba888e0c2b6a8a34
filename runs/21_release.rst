.. =============================================================================
.. 21_release.rst
.. Release run 21, make signoff from a clean checkout at the outline of 1.2
.. =============================================================================

==================================================
Run 21: Release 1.2, the reduced top
==================================================

Run 21 was `make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 21"` in a fresh
clone of commit 6473282 with an empty build folder, at the default of four
threads. It built both levels from RTL to GDS, the hand-off views, ran the
sign-off command at each level and then every own check. The outline, its
choice and its trials are in run record 20.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS tobago_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
           die_area_um2: 54390 (at most 54400)
   SIGNOFF PASS tobago_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-scan-top: scan shift: 100 chains of 172 to 175 flops pass
   check-reset-x-top-final: reset x: top control outputs known for 434 cycles from edge 4, ready at edge 259, 28 predictions, 4 updates
   check-flat-timing-slow: flat timing: slow corner, modes func bist shift, no negative slack
   check-flat-timing-fast: flat timing: fast corner, modes func bist shift, no negative slack
   check-bist-gate-bench: BENCH PASS, BIST runs done after 2576 2571 2571 cycles
   check-bist-gate-macros: bist gate: 4 planted macro faults reported exactly, status page 0 18040201, BIST done after 2571 cycles
   check-capture-gate: BENCH PASS, capture: 140 predictions checked
   FLOORPLAN PASS bank
   FLOORPLAN PASS top

The excerpts of both sign-off logs are runs/signoff/tobago_bank_run21.txt and
runs/signoff/tobago_bpu_run21.txt, and runs/signoff.csv holds the figures that
the run recorded.

Figures
=======

Release 1.1 is run 19 (commit ee796f9).

==========================  ===================  =====================
Figure                      Run 19 (1.1)         Run 21 (1.2)
==========================  ===================  =====================
Die                         208.872 x 272.700    204.930 x 265.410
Die area                    56,960 um2           54,390 um2
Spine, gap between banks    30.024, 8.052 um     26.082, 0.756 um
Pins north, south           307, 400             407, 300
Spine cell area (routed)    3,676.2 um2          3,759.6 um2
Spine cells (final)         26,262               27,919
Wire length, top            265,295 um           246,609 um
Top setup slack (SS)        +33.2 ps             +38.7 ps
Top hold slack (FF)         +24.5 ps             +28.0 ps
Flat setup slack (SS)       +39.7 ps             +59.5 ps
Flat hold slack (FF)        +11.7 ps             +11.7 ps
Top IR drop (estimate)      1.02% (VDD)          1.03% (VSS), share 2%
Block power (estimate)      202.5 mW             202.5 mW
Mutants, top, all/control   28 of 30, 19 of 20   28 of 30, 19 of 20
Bank                        unchanged            unchanged
==========================  ===================  =====================

The top's worst setup path is rst_n into the reset synchronizer, bounded to one
period by set_max_delay; its worst hold path at FF runs from upd_data[96] into
its port register (+29.2 ps in func, +28.0 ps in shift). The flat worst hold
path is the bank's own, in u_bank_2 (u_buffer.older[193] to
u_buffer.g_entry[5].row_q[1]). The worst path across each bank boundary:

=========  ===========  ===========  ===========
Instance   Setup, SS    Hold, FF     Hold, FF
           func, bist   func, bist   shift
=========  ===========  ===========  ===========
u_bank_0   +155.5 ps    +96.8 ps     +58.2 ps
u_bank_1   +94.8 ps     +63.4 ps     +40.1 ps
u_bank_2   +222.8 ps    +96.5 ps     +58.8 ps
u_bank_3   +111.6 ps    +75.4 ps     +37.6 ps
=========  ===========  ===========  ===========

The top's static drop is 1.01% on VDD (7.08 mV, in u_bank_0 at (83.5, 199.1)
um) and 1.03% on VSS (7.22 mV, in u_bank_3 at (121.4, 66.0) um), against the
top's 2% share of the specification's 3%, with the banks' 0.38% and 0.41% on
top of it (estimates). The flow's own analysis read 1.13% and 1.16%.

The layout of the top is the one of trial A4 in run 20, with the same flow
figures (setup +47.5 ps, hold +25.0 ps routed, no routing violation) at four
threads as at eight. Its global route used 43.2% of the free tracks of M3, 42.7%
of M5 and 43.3% of M7 in the spine, 80% of M7 at most in a 10 um band (140 to
150 um), and no gcell edge over its tracks (make report-outline on this build;
map runs/21_usage.png).

Bank views
==========

The bank's views of run 21 were compared with a build of commit 7130229 (the
last commit of release 1.1, whose bank inputs ee796f9 shares) made in a fresh
clone at four threads. All nine are identical:

=========================  ================
View                       SHA-256, first 16
=========================  ================
tobago_bank.gds            dfc893a0a41f981d
tobago_bank.lef            d0244ff7f38f5739
tobago_bank_final.v        5c92f22bd7cb8a99
tobago_bank_slow.lib       3e46d56c9cec47c4
tobago_bank_typical.lib    3073c0a4bc9d5bb0
tobago_bank_fast.lib       cdebc3b912049d42
tobago_bank_slow.spef      6f05b5a25702d30e
tobago_bank_typical.spef   df9120fb6bdac2de
tobago_bank_fast.spef      4a8c1dd4aa79cdc0
=========================  ================

The bank's sign-off figures equal those of run 19 (setup +90.5 ps, hold
+11.0 ps, IR 0.41%, 48.4 mW, mutants 28 of 30 and 17 of 20).

Clock figures and planted faults
================================

make report-clocks ran on this build (integration notes, section 5.2). The
spine's port registers spread over 19.5 ps at SS and 25.0 ps at FF (6.0 ps at
FF in release 1.1): the update port registers at the south end are clocked
late. make check-own-faults check-floorplan-faults ran on this build too: each
planted fault failed its check, the new one included (scan_in[0] moved to the
south edge: "pins: scan_in[0] is on the south edge, not north"), and the
channel fault now moves u_bank_1 down 12 um ("u_bank_1 to u_bank_0 is 12.756
um, not 0 to 10 um"); a 5 um move, as before, leaves a legal 5.756 um channel.

Loop with repairs
=================

The listed weakness of run record 11 was measured again with the held clean
rows. The locked testbench cannot select a loop with repairs: its loop run sets
auto_repair to 0, and its only plusargs are test, seed and period_ns. The loop
run of the locked testbench (+test=loop, seeds 1 to 10, no repairs) and a
scratch copy that leaves repairs on in the loop run alone (one line changed,
as in run 11, not committed) gave:

====  ================  =============  =======
Seed  Locked testbench  Repairs on     Repairs
      updates/cycle     updates/cycle
====  ================  =============  =======
1     0.825             0.777          14
2     0.824             0.765          15
3     0.828             0.775          16
4     0.821             0.777          16
5     0.816             0.794          18
6     0.828             0.761          18
7     0.829             0.780          17
8     0.824             0.711          17
9     0.829             0.804          15
10    0.830             0.760          16
====  ================  =============  =======

Every run held 2.000 predictions per cycle with no claim. Means: 0.825 without
repairs (0.811 in run 11), 0.770 with them (0.779 in run 11). Seed 8 with
repairs falls under 0.75, and the scratch copy's own check fails it (the loop
run asks for 0.75); the locked testbench passes every seed. The held clean rows
raised the loop without repairs and did not remove the cost of repairs, whose
cause run record 11 gives.

What was not run
================

The fallback outline of run record 20. A new workload seed sweep (the RTL and
the testbench did not change). CI on this commit is recorded in the README.
