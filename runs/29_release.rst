.. =============================================================================
.. 29_release.rst
.. Record run 29 and release run 30, release 1.5
.. =============================================================================

==================================================
Runs 29 and 30: Release 1.5
==================================================

Release 1.5 makes status page 2 as a metal-only ECO on the base layers of
release 1.4 (run record 28). make signoff now rebuilds both levels of release
1.4, checks the rebuilt base against run 27's digests, applies
eco/status_page_2.patch with the ECO stage, and runs the sign-off on the bank,
the base top and the ECO's top, then the own checks on both tops. The sign-off
command refuses ``--record`` and ``--release`` in one run, so the release took
two runs at the flow's pinned four threads.

* Run 29: ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 29 (record)"``
  in a fresh clone of commit 8bc3b00 with an empty build folder, 96 minutes
  with six sign-off jobs, while DRC draws and CI ran beside it. It wrote the
  ECO's 17 figures to runs/signoff.csv (commit f00ea01); the rows of the bank
  and the base top were unchanged.
* Run 30: ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release HANDOFF_RUN="run
  30 (release 1.5)"`` in a fresh clone of commit f00ea01 with an empty build
  folder, 55 minutes with twelve sign-off jobs and nothing else running but CI at four threads. f00ea01 differs from 8bc3b00 in records, documents and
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
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tobago_bpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-base: base check: PASS all 14 items of build match release 1.4, run 27, commit 455af7d
   check-eco-own: PASS 7 of 7 checks on build/eco_top

Figures
=======

The table gives the sign-off's figures of run 30 at each configuration. Runs
29 and 30 gave the same figures.

====================================  ============  ============  ============
Figure                                tobago_bank   tobago_bpu    ECO's top
====================================  ============  ============  ============
setup slack, SS, every mode           +73.9 ps      +59.2 ps      +55.7 ps
hold slack, FF and SS                 +15.0 ps      +16.7 ps      +16.7 ps
IR drop VDD / VSS (estimate)          0.34 / 0.54%  0.95 / 0.83%  0.95 / 0.83%
power in the workload (estimate)      48.3 mW       201.8 mW      201.8 mW
die area                              11,188 um2    51,594 um2    51,594 um2
synthesized cells                     21,440        15,184        15,504
mutants caught, all / control         28/30, 17/20  28/30, 19/20  28/30, 19/20
coverage, lines / branches            260/260,      723/725,      730/732,
                                      98/98         247/248       252/253
cells added, removed, resized, moved  n/a           n/a           0, 0, 0, 0
nets rerouted                         n/a           n/a           161 (at most 200)
====================================  ============  ============  ============

The ECO's setup slack is 3.5 ps below the base's. Its worst path is the base's,
rst_n into the reset synchronizer, and the loss is the port delays' reference
register, which moved to one clocked 3.5 ps later (run record 28). The ECO's
hold path is the base's. The ECO's synthesized netlist has 320 more cells than
the base's because the whole spine is synthesized again; the layout keeps the
base's cells and adds none.

The mutants drew one mutant in the page 2 logic, number 96 (the no-allocation
count's enable stuck at 0), which the held-update case of the backpressure run
caught. Its survivors are those of the base (26, 28 and 111, in the write-back
buffer). The ECO's coverage misses the same two lines of the BIST sequencer as
the base's.

Own checks
==========

The own checks passed on the base and on the ECO's top (excerpts in
runs/signoff/tobago_bpu_eco_run30.txt). On the ECO: scan shift through all 100
chains of 172 to 175 flops, the reset check with page 2 read at edge 260 as 0,
flat timing with +54.1 ps of setup and +15.7 ps of hold (the bank's own
path), BIST and capture on the ECO's final netlist, the floorplan and scan
rules, and the spare report with 123 spares counted as used and 591 free.
make check-base passed before the ECO: all 14 items of the rebuilt base equal
run 27's.

Hand-off
========

make handoff copied 24 views. The bank's 12 have run 27's checksums. Of the
top's, the abstract (tobago_bpu.lef) is unchanged, and the merged GDS, final
netlist, timing models, parasitics and constraints are new; the MANIFEST names
the ECO's patch and the masks it changes (M1 to M5, V1 to V4). The checksums
are below (run 30; run 29 gave the same checksums but for the merged GDS, whose
content is the same and whose records differ in their dates).

.. code-block:: text

   d221ffbcc32ac92b785d1a119b14ebfdde4084974e5a69b5000f33c2d5424f07  top/tobago_bpu.gds
   6c3e5343421ad1bbcbee1d20938c2e66cf71571f5952261ad15a41682a14423c  top/tobago_bpu.lef
   15bd8146d4dd7f44ddd79172ad206886cbe297b6bfaed799bc9eb48d60f1e3e8  top/tobago_bpu_bist.sdc
   3e5b8f281f2043deb43bdb68891bd318117494442bc45165d793c7ce0863c8d7  top/tobago_bpu_fast.lib
   5d6c83619c8daaafc4ef66a63301e9d3cd28103ef1c430650903b6fe95a7e324  top/tobago_bpu_fast.spef
   4d00c7011e755cf4187b3b13d6507292bb89dce0202f316da832a4e068a7564a  top/tobago_bpu_final.v
   138d5fe4751685649306f6c4021564886891fe1ce90295887fcf249345882e67  top/tobago_bpu_func.sdc
   1446a862b670e845551a2d6c45635ee16c56bede7fc8a2d0d5332afd6f599c7c  top/tobago_bpu_shift.sdc
   dd804602a56a484f5bd0270d6f339ca5a2629579df0b949d383a96ae078de52a  top/tobago_bpu_slow.lib
   55ecf254d3126f698c7800b45ce5eb79d70cfc21e971850e20b390212154e3a9  top/tobago_bpu_slow.spef
   32ce9f4048351c108e5739ebddfde79be80719a9a4160df8222c5ee119421343  top/tobago_bpu_typical.lib
   b00f26d31d5288a303ae0094e4ab81fff3f521186780a44e42b6b8a2c1a51b66  top/tobago_bpu_typical.spef

DRC draws
=========

The sign-off samples 108 of the top's 540 windows of about 10 um. Four draws
with seeds 1 to 4 on the ECO's top, each with its own --out, passed, and
scripts/drc_windows.py placed their clipped windows on the die's grid of 20 x
27: with the sample their union is 257 windows. The ECO's wires, from the
routed DEF of the nets it rerouted, cross 14 windows, 13 of them drawn; window
column 8, row 1 (x 79.2 to 89.1 um, y 9.7 to 19.3 um) was not. Seeds 5 and 6
drew it, and with them the union is 308 of 540 windows (57.0%) and every
window that holds an ECO wire was drawn. Seeds 7 and 8 were not needed. No
draw judged a marker. The draws ran on a build of the same ECO from commit
8bc3b00 sources (run record 28's build), whose routed DEF and top-level GDS are
byte-identical to runs 29 and 30, and whose merged GDS has the same content.

.. code-block:: text

   /var/cache/.../so_eco/drc: 108 windows, 108 new, union 108 of 540
   seed1/drc: 108 windows, 50 new, union 158 of 540
   seed2/drc: 108 windows, 33 new, union 191 of 540
   seed3/drc: 108 windows, 39 new, union 230 of 540
   seed4/drc: 108 windows, 27 new, union 257 of 540
   seed5/drc: 108 windows, 30 new, union 287 of 540
   seed6/drc: 108 windows, 21 new, union 308 of 540
   ECO windows 14, drawn 14, undrawn 0

The planted faults of the own checks ran on run 29's build after the run:
make check-own-faults (9 cases), check-base-fault (a cell moved one site) and
check-eco-spare-faults (a used spare left out of the ECO's record, a free spare
listed in it) each failed as they must. Not run: scan test patterns, which
make handoff does not build.
