.. =============================================================================
.. 32_release.rst
.. Record run 32 and release run 33, release 1.6
.. =============================================================================

==================================================
Runs 32 and 33: Release 1.6
==================================================

Release 1.6 adds the 1 GHz speed grade (specification, section 14; run
records 30 and 31). make signoff now builds the 850 MHz release as before and
the grade beside it in build/1ghz, signs off the three configurations of
release 1.5 and then tobago_bank_1ghz and tobago_bpu_1ghz, and runs the own
checks on both 850 MHz tops and on the grade's top. The sign-off command
refuses ``--record`` and ``--release`` in one run, so the release took two
runs at the flow's pinned four threads.

* Run 32: ``make signoff-grade SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a
  fresh clone of commit 688f717 with an empty build folder, 82 minutes, while
  CI at four threads and a DRC draw ran beside it. It wrote the grade's 33
  figures to runs/signoff.csv (commit 3710782). The 850 MHz rows are run 29's;
  their build inputs did not change, which run 33's base check and the ECO's
  checksums confirm.
* Run 33: ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a fresh
  clone of commit 3710782 with an empty build folder. 3710782 differs from
  688f717 in records, documents and runs/signoff.csv, and in no build input.
  It built both grades, passed the base check, built the ECO and both hand-off
  folders, and signed off tobago_bank and tobago_bpu in about 85 minutes, slowed by
  DRC draws of the grade beside it. At that pace its five sign-offs would not
  have ended within the working session, so it was stopped two minutes into
  the ECO's sign-off, and the rest of its recipe ran by hand in the same build
  folder with the recipe's own commands, in two streams side by side at six
  sign-off jobs each: the ECO's sign-off and the own checks on both 850 MHz
  tops (check-eco-own included), and the grade's bank, the grade's top and
  make grade-checks. The first stream ended at 23:08 and the second at 00:16
  (UTC), two hours and a quarter after the stop; every step passed.

Verdicts
========

.. code-block:: text

   check-base: base check: PASS all 14 items of build match release 1.4, run 27, commit 455af7d
   SIGNOFF PASS tobago_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tobago_bpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-eco-own: PASS 7 of 7 checks on build/eco_top
   SIGNOFF PASS tobago_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_bpu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each passed its record check (18 of 18 at both banks, 19 of 19 at the three
tops), and run 32 had given SIGNOFF PASS at both grade levels without the
release bars.

Figures
=======

The table gives the sign-off's figures of run 33 for the grade against the
850 MHz release. Run 32 gave the same figures for the grade.

====================================  ==============  ==============  ==============  ==============
Figure                                tobago_bank     tobago_bank     tobago_bpu      tobago_bpu
                                      850 MHz         1 GHz           850 MHz base    1 GHz
====================================  ==============  ==============  ==============  ==============
setup slack, SS, every mode           +73.9 ps        +54.0 ps        +59.2 ps        +93.7 ps
hold slack, FF and SS                 +15.0 ps        +13.1 ps        +16.7 ps        +16.7 ps
IR drop (estimate)                    0.54%           0.68%           0.95%           1.11%
power in the workload (estimate)      48.3 mW         56.5 mW         201.8 mW        235.8 mW
leakage in the workload (estimate)    0.914 mW        0.968 mW        0.005 mW        0.012 mW
clock latency, SS (sign-off)          272.2 ps        192.4 ps        492.8 ps        376.8 ps
die area                              11,188 um2      11,188 um2      51,594 um2      51,594 um2
synthesized cells                     21,440          21,945          15,184          15,579
placed cells                          29,057          28,526          22,931          22,299
mutants caught, all / control         28/30, 17/20    28/30, 17/20    28/30, 19/20    28/30, 19/20
====================================  ==============  ==============  ==============  ==============

The grade's power in the workload is 17% above the release's at the block,
about the clock's 18% (1,000 against 1,176 ps) on the SRAMs' scaled power and
the cells' switching. Leakage rose 6% in a bank (0.968 against 0.914 mW) and
from 0.005 to 0.012 mW in the spine, whose figure is its own cells' alone,
from the SLVT clock buffers and repair cells; the bank's leakage holds its
SRAMs'. The sign-off's clock latency fell from 272.2 to 192.4 ps in the bank
and from 492.8 to 376.8 ps at the top. The grade's mutants and survivors are the
release's (the same RTL and bench), and its coverage misses the same two lines
of the BIST sequencer at the top. The top's levels check read
build/signoff/tobago_bank_1ghz/report.json, as the grade's configuration
names it.

Own checks
==========

The own checks passed on both 850 MHz tops as in run 30 (excerpts in
runs/signoff/own_checks_run33.txt), and on the grade's top (make
grade-checks, on the grade's copy of the sources; excerpts in
runs/signoff/own_checks_grade_run33.txt), as in run 32:

* scan shift through the bank's 19 chains of 174 to 175 flops and the top's
  100 chains of 173 to 175, with every one of the spine's 4,163 scan flops on
  a chain, page 2's 16 among them;
* four-state reset of the synthesized and final netlists of both levels, with
  page 2 read as 0 after reset;
* flat timing of both final netlists with each corner's parasitics at 1 GHz:
  +44.1 ps of setup and +14.6 ps of hold in func, bist and shift;
* BIST on the final netlists at 1 GHz (done after 2,571 to 2,576 cycles, four
  planted macro faults reported exactly) and capture (140 predictions);
* the floorplan and chain rules: the bank's starting utilization 57.82%, SLVT
  at detailed placement 2.39% (bank) and 0.04% (top), longest chains 175 and
  174;
* the spare report: 552 spares in 24 clusters in the bank and 766 in 26 in the
  spine, largest reach 15.77 and 15.34 um of 20;
* the SLVT share of the final netlists: bank 11.24%, spine 1.82%.

Hand-off
========

make handoff copied the 850 MHz views as in run 30: the bank's 12 and eleven
of the ECO top's 12 have run 30's checksums, and the ECO top's merged GDS has
a new one, as each merge writes its dates (runs 29 and 30 differed the same
way); its content was not compared with run 30's. make handoff-grade wrote
the grade's 24 views to build/handoff_1ghz, whose MANIFEST begins with the
grade's name, clock and source. Runs 32 and 33 wrote the same grade views but
for the top's merged GDS, for the same reason. Both manifests of run 33 name
the run as unnamed, because the run was started without HANDOFF_RUN. The
grade's checksums (run 33) are below.

.. code-block:: text

   24abdf7832bde20d96932d76d2227900757b694aa31a9727dbf3b603cefcef2b  bank/tobago_bank.gds
   2555b0ec2ffc298802048c6f449c5b9d17e1805e315b5471d37ea591eb169d66  bank/tobago_bank.lef
   4b401916695ee389adfb0a8be728196ed360210fd2d8396e517a22da462c7765  bank/tobago_bank_bist.sdc
   d097423af601db954a291278ad14b32734d70c225e0078ad85fa35a5e81803cc  bank/tobago_bank_fast.lib
   518eeb53a68a59c3814dd116584618142548992ad322f9c159934e4a739ad484  bank/tobago_bank_fast.spef
   9afc454c98ee75cc75bda77add21e6842e08ae1814de01c26be3c448ae7249bf  bank/tobago_bank_final.v
   41dc933e928c2343a7896ccb1fb1c5bb1109b11cd87a35eb05d21a0114a0ea7f  bank/tobago_bank_func.sdc
   e0639c1ca112762665f6bf7f9a74a8ed741db391b2ec44f62660ca71191616d6  bank/tobago_bank_shift.sdc
   99d6f45b5d134a5860ae891d358339eddaed2cc3dd96834e4135330b07dc2dd0  bank/tobago_bank_slow.lib
   e827d9c317a31f5d741053528cdf2750d0a627155b06d1d295e9ad7506d1bb41  bank/tobago_bank_slow.spef
   7e115c5183d153e0f09050925a2a2065c181078291346e514204bf12f6aac537  bank/tobago_bank_typical.lib
   bf1289e73baed9e77587d5cdb384ff4305539d1d0dc9093b9e44f67a596220db  bank/tobago_bank_typical.spef
   5c1a484540bda37a517d6cda3ef187219ed9adb27a0b1448783eb19ec0f1a7ec  top/tobago_bpu.gds
   547ea8c6bf76b3334e141c8f04ec09196c70ad8fe367b8e951aebc703de97737  top/tobago_bpu.lef
   a0cb7149139715850f56404257875cc188ceccd4df4d55b78734c1a8300e5c24  top/tobago_bpu_bist.sdc
   c694dfc84aa51f2643542117f8a9c09851f5daef0875979ea2b98f535e9d257d  top/tobago_bpu_fast.lib
   144c385aa75a350c966cf3e378366d3e8f111bc710e91aeceddd0fa009136aa8  top/tobago_bpu_fast.spef
   6b06a95a2b89dff2f7c2ab9ef29a352840f7612b2a3c1b6d105edb092619172b  top/tobago_bpu_final.v
   5819be1cb67c42a02b4dc605948162e3dc43b0b54e8629f016e7eb04fa2934c7  top/tobago_bpu_func.sdc
   878f95694f79602f44de29a33c0055895340606adc87679b17eb6a0e1dffffbe  top/tobago_bpu_shift.sdc
   3d8a26b84b81b8da4a11304ea610e561858e38d62db5f6f2d7838f10cc5612c6  top/tobago_bpu_slow.lib
   1a9150ef193c1c083ffaf52ffcfbb906a4972693f613b8237fa41081beaaf21e  top/tobago_bpu_slow.spef
   531efcdb6367ff552267cccc53ad4cd7bed71b351a0c686404b237011d0ad457  top/tobago_bpu_typical.lib
   092c5e8be9206809fb5fcb0e6f0d7d544a48403a8673228190890f3be28af494  top/tobago_bpu_typical.spef

DRC draws
=========

The sign-off samples 36 of the grade bank's 126 windows and 108 of the grade
top's 540. The draws ran on the grade's step 3 build in build/1ghz of the
working copy, with the flow files of 64e23fc, whose bank GDS equals
run 32's by checksum. Bank draws with seeds 1 to 3, each with its own --out,
passed with no judged marker, and scripts/drc_windows.py placed their clipped
windows on the die's grid of 9 x 14:

.. code-block:: text

   run 32's sample: 36 windows, 36 new, union 36 of 126
   seed1/drc: 36 windows, 20 new, union 56 of 126
   seed2/drc: 36 windows, 10 new, union 66 of 126
   seed3/drc: 36 windows, 10 new, union 76 of 126

The union is 76 of 126 windows (60.3%). The bank's seed 4 and the top's draws
with seeds 1 and 2 were started beside run 33 and stopped, because on the
loaded machine a top draw had judged 39 of its 108 windows in 45 minutes and
the draws slowed the release run; the top's seeds 3 and 4 were not started.
So the grade's top is judged by the sign-off's own sample alone (108 of 540
windows in runs 32 and 33, no judged marker), and the bank by the sample and
three draws.

CI
==

bash .ci/run in a fresh clone of 688f717 with an empty environment and HOME
gave 10 passed, 0 failed in 89 minutes at four threads, beside run 32 at
twelve sign-off jobs and a DRC draw. It was not timed alone.
