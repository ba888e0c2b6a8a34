.. =============================================================================
.. README.rst
.. Table of runs of the Tobago-BPU flow
.. =============================================================================

================
Tobago-BPU runs
================

Each row is one run of a level, from the commit named, at the slow corner (SS
0.63 V 100 C) for setup and the fast corner (FF) for hold, with 5% derates and
35 ps setup and 8 ps hold uncertainty. Placement figures use placement
parasitics and ideal clocks, routed figures extracted parasitics and the built
tree, from the layout tool's own timing unless the stage says sign-off. Area is
the standard-cell area without fill, taps and macros. A record of each run that
decided something is in this folder, numbered as in the last column. Records
01, 02, 09, 10, 11, 14 and 16 are of the testbench, synthesis and RTL, and
record 12 of the clock figures, and they have no row here.

========  =======  ====================  ==========  =========  =========  ========  ========  =====  ==========  ======
Commit    Level    Stage reached         func WNS    bist WNS   TNS        hold WNS  Overflow  DRC    Area um2    Record
========  =======  ====================  ==========  =========  =========  ========  ========  =====  ==========  ======
a958c6c   bank     detailed placement    -32.8 ps    -136.3 ps  -4,316.9   0.0       n/a       n/a    3,224.6     03
bb90ea5   top      detailed placement    +119.8 ps   +119.8 ps  0          0.0       0         n/a    3,190       04
3501ef5   bank     routed, extracted     +24.8 ps    +47.4 ps   0          +6.9      0         0      3,832.6     03
70dec0c   top      routed, extracted     +54.1 ps    +54.1 ps   0          +10.3     0         0      n/a         06
654fce2   bank     routed, sign-off      +70.3 ps    +86.3 ps   0          +14.4     0         0      3,871.9     05, 08
654fce2   top      routed, sign-off      +24.0 ps    +24.0 ps   0          +13.0     0         0      3,573.4     08
654fce2   both     flat, own script      +21.6 ps    +21.6 ps   0          +5.2      n/a       n/a    n/a         07
4eede42   bank     routed, sign-off      +74.1 ps    +100.9 ps  0          +13.1     0         0      4,074.1     13
4eede42   top      routed, sign-off      +47.7 ps    +47.7 ps   0          +3.1      0         0      3,521.6     13
4eede42   both     flat, own script      +51.8 ps    +51.8 ps   0          -1.3      n/a       n/a    n/a         13
bfd3f15   bank     routed, sign-off      +74.1 ps    +100.9 ps  0          +13.1     0         0      4,074.1     15
bfd3f15   top      routed, sign-off      +47.1 ps    +47.1 ps   0          +13.1     0         0      3,808.1     15
bfd3f15   both     flat, own script      +51.8 ps    +51.8 ps   0          +4.3      n/a       n/a    n/a         15
1497bc0   bank     routed, sign-off      +90.5 ps    +93.4 ps   0          +11.0     0         0      4,056.1     17
1497bc0   top      routed, sign-off      +32.7 ps    +32.7 ps   0          +24.6     0         0      3,675.9     17
1497bc0   both     flat, own script      +39.2 ps    +39.2 ps   0          +11.7     n/a       n/a    n/a         17
96d4a5b   bank     routed, sign-off      +90.5 ps    +93.4 ps   0          +11.0     0         0      4,056.1     19
96d4a5b   top      routed, sign-off      +33.2 ps    +33.2 ps   0          +24.5     0         0      3,676.2     19
96d4a5b   both     flat, own script      +39.7 ps    +39.7 ps   0          +11.7     n/a       n/a    n/a         19
ee796f9   bank     routed, sign-off      +90.5 ps    +93.4 ps   0          +11.0     0         0      4,056.1     19
ee796f9   top      routed, sign-off      +33.2 ps    +33.2 ps   0          +24.5     0         0      3,676.2     19
ee796f9   both     flat, own script      +39.7 ps    +39.7 ps   0          +11.7     n/a       n/a    n/a         19
7130229   top      global route          +25.3 ps    +25.3 ps   0          +29.7     0         n/a    3,676.2     20
b0f059a+  top      global route          +0.7 ps     +0.7 ps    0          +29.4     0         n/a    3,678.9     20
b0f059a+  top      routed, extracted     +50.1 ps    +50.1 ps   0          +18.0     0         0      3,678.9     20
b0f059a+  top      routed, sign-off      +38.9 ps    +38.9 ps   0          +20.0     0         0      3,678.9     20
6473282   top      routed, extracted     +47.5 ps    +47.5 ps   0          +25.0     0         0      3,759.6     20
6473282   bank     routed, sign-off      +90.5 ps    +93.4 ps   0          +11.0     0         0      4,056.1     21
6473282   top      routed, sign-off      +38.7 ps    +38.7 ps   0          +28.0     0         0      3,759.6     21
6473282   both     flat, own script      +59.5 ps    +59.5 ps   0          +11.7     n/a       n/a    n/a         21
7e22ff2+  bank     global route (B1)     +28.4 ps    +24.6 ps   0          +15.3     0         n/a    n/a         22
7e22ff2+  bank     routed, extracted     +48.3 ps    +36.4 ps   0          +12.6     0         0      3,996.9     22
7e22ff2+  bank     routed, sign-off      +70.4 ps    +70.9 ps   0          +13.4     0         0      3,996.9     22
7e22ff2+  top      routed (T1)           +74.9 ps    +74.9 ps   0          +17.8     0         0      3,279.1     22
7e22ff2+  top      routed (T2)           +22.0 ps    +22.0 ps   0          +14.9     0         0      3,285.0     22
7e22ff2+  top      routed (T3)           +71.8 ps    +71.8 ps   0          +17.8     0         0      3,267.2     22
7e22ff2+  top      routed, sign-off      +66.3 ps    +66.3 ps   0          +17.5     0         0      3,267.2     22
6093ed8   bank     routed, sign-off      +70.4 ps    +70.9 ps   0          +13.4     0         0      3,996.9     23
6093ed8   top      routed, sign-off      +66.3 ps    +66.3 ps   0          +17.5     0         0      3,267.2     23
6093ed8   both     flat, own script      +48.3 ps    +48.3 ps   0          +12.6     n/a       n/a    n/a         23
63e2899   bank     routed, sign-off      +70.4 ps    +70.9 ps   0          +13.4     0         0      3,996.9     23
63e2899   top      routed, sign-off      +66.3 ps    +66.3 ps   0          +17.5     0         0      3,267.2     23
63e2899   both     flat, own script      +48.3 ps    +48.3 ps   0          +12.6     n/a       n/a    n/a         23
3e077a6+  bank     routed (trial 1)      +76.3 ps    +96.3 ps   0          +12.9     0         0      n/a         25
3e077a6+  top      routed (trial 1)      +38.8 ps    +38.8 ps   0          +17.0     0         0      3,333.5     25
3e077a6+  bank     routed (trial 2)      +54.1 ps    +43.1 ps   0          +15.7     0         0      4,118.2     25
3e077a6+  top      routed (trial 2)      +43.3 ps    +43.3 ps   0          +15.8     0         0      3,378.7     25
3e077a6+  top      routed (trial 3)      +56.3 ps    +56.3 ps   0          +18.4     0         0      3,376.9     25
3e077a6+  bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     25
3e077a6+  top      routed, sign-off      +57.6 ps    +57.6 ps   0          +17.7     0         0      3,376.9     25
3e077a6+  both     flat, own script      +54.1 ps    +54.1 ps   0          +15.7     n/a       n/a    n/a         25
3e077a6+  bank     routed (trial 4)      +41.6 ps    +35.2 ps   0          +12.6     0         0      n/a         25
3e077a6+  top      routed (trial 4)      +30.4 ps    +30.4 ps   0          +14.8     0         0      3,548.8     25
3e077a6+  top      routed (trial 5)      +64.7 ps    +64.7 ps   0          +17.1     0         0      3,396.5     25
ed44218+  top      ECO, sign-off         +55.8 ps    n/a        0          +16.7     0         0      n/a         25
71ef2bb   bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     26
71ef2bb   top      routed, sign-off      +59.2 ps    +59.2 ps   0          +16.7     0         0      3,396.5     26
71ef2bb   both     flat, own script      +54.1 ps    +54.1 ps   0          +15.7     n/a       n/a    n/a         26
455af7d   bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     26
455af7d   top      routed, sign-off      +59.2 ps    +59.2 ps   0          +16.7     0         0      3,396.5     26
455af7d   both     flat, own script      +54.1 ps    +54.1 ps   0          +15.7     n/a       n/a    n/a         26
6cb25ca+  top      ECO (trial 1)         n/a         n/a        n/a        n/a       0         0      3,396.5     28
6cb25ca+  top      ECO (trial 2)         +64.5 ps    n/a        0          +17.1     0         0      3,396.5     28
6cb25ca+  top      ECO, sign-off         +55.7 ps    +55.7 ps   0          +16.7     0         0      3,396.5     28
8bc3b00   bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     29
8bc3b00   top      routed, sign-off      +59.2 ps    +59.2 ps   0          +16.7     0         0      3,396.5     29
8bc3b00   top      ECO, sign-off         +55.7 ps    +55.7 ps   0          +16.7     0         0      3,396.5     29
8bc3b00   both     flat, own script      +54.1 ps    +54.1 ps   0          +15.7     n/a       n/a    n/a         29
f00ea01   bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     29
f00ea01   top      routed, sign-off      +59.2 ps    +59.2 ps   0          +16.7     0         0      3,396.5     29
f00ea01   top      ECO, sign-off         +55.7 ps    +55.7 ps   0          +16.7     0         0      3,396.5     29
f00ea01   both     flat, own script      +54.1 ps    +54.1 ps   0          +15.7     n/a       n/a    n/a         29
49046ed   bank 1G  start, own script     -120.4 ps   -132.9 ps  n/a        +15.7     n/a       n/a    n/a         30
49046ed   top 1G   start, own script     -75.0 ps    -75.0 ps   n/a        +17.1     n/a       n/a    n/a         30
49046ed   both 1G  start, own script     -120.4 ps   -120.4 ps  n/a        +15.7     n/a       n/a    n/a         30
1d2ea98+  bank 1G  routed (step 1)       +27.7 ps    +39.8 ps   0          +13.9     0         0      4,117.5     31
1d2ea98+  top 1G   routed (step 1)       -46.3 ps    -46.3 ps   -46.3      +17.6     0         0      3,402.9     31
7391383   bank 1G  routed (step 2)       +36.4 ps    +24.2 ps   0          +11.8     0         0      4,101.6     31
7391383   top 1G   routed (step 2)       +22.0 ps    +22.0 ps   0          +11.8     0         0      3,364.7     31
64e23fc   bank 1G  routed (step 3)       +44.1 ps    +47.1 ps   0          +14.6     0         0      4,067.2     31
64e23fc   top 1G   routed (step 3)       +87.0 ps    +87.0 ps   0          +17.2     0         0      3,333.4     31
3710782   bank     routed, sign-off      +73.9 ps    +73.9 ps   0          +15.0     0         0      4,118.2     32
3710782   top      ECO, sign-off         +55.7 ps    +55.7 ps   0          +16.7     0         0      3,396.5     32
3710782   bank 1G  routed, sign-off      +54.0 ps    +70.3 ps   0          +13.1     0         0      4,067.2     32
3710782   top 1G   routed, sign-off      +93.7 ps    +93.7 ps   0          +16.7     0         0      3,333.4     32
3710782   both 1G  flat, own script      +44.1 ps    +44.1 ps   0          +14.6     n/a       n/a    n/a         32
========  =======  ====================  ==========  =========  =========  ========  ========  =====  ==========  ======

b0f059a+ is trial A of run 20: the outline, pins and checks of 6473282 with the
hold repair margin of release 1.1 (30 ps). Its sign-off row ran the timing and
layout groups alone (--only). The 7130229 row is release 1.1 measured at global
route; from run 20 on the top's die is 204.930 x 265.410 um (54,390 um2),
before it 208.872 x 272.700 um (56,960 um2).

7e22ff2+ marks the trials of run 22, scratch changes on 7e22ff2 that became
commits 0e7284a to 6093ed8. The bank rows after B1 are trial B4 and the top's
sign-off row is T3, which equal 6093ed8 but for comments; their sign-off
rows ran the timing and layout groups alone (--only). From run 22 on the bank
is 85.968 x 130.140 um (11,188 um2) and the top 198.018 x 260.550 um
(51,594 um2); B1 was 86.832 x 127.980 um and T2 196.452 x 260.550 um.

3e077a6+ marks the trials of run 25, scratch changes on 3e077a6 that became
commits e53715b and 71ef2bb; its sign-off and flat rows are trial 3, whose
sign-off rows ran the timing and layout groups alone (--only). Trial 5 is the
build of runs 26 and 27. ed44218+ is the rehearsal of the metal-only ECO on
that build with the branch's patch of status page 2, which does not land; its
sign-off row ran frozen, design, routing, equiv, rtl, slack and drc alone.

6cb25ca+ marks the trials of run record 28 on a base rebuilt from 6cb25ca,
equal to run 27's: trial 1 is the ECO stage of release 1.4, trial 2 holds the
change's nets to M5 and is the ECO of runs 29 and 30. Trial 1 was judged by the
frozen check alone, and its views were not kept; the trial 2 row is the layout
tool's own timing after the ECO; the sign-off row is trial 2 with
the RTL patch alone, whose bench, gatesim and mutant checks failed on the
base's model. The area column of the ECO rows is the base's, since the ECO adds
no cell.

The rows marked 1G are the 1 GHz grade, timed at 1,000 ps with the grade's
constraints. The start rows are release 1.5's build of 49046ed (the same as
run 27's by the base check), timed by make report-path-classes; their func
and bist columns are the worst class, and the top's is the spine's history,
since the reset input's max-delay path (-32.3 ps) is not in the layout tool's
own figures. 1d2ea98+ is step 1 of run record 31, built from the content of
1d2ea98 before it was committed, without the grade's flow files. The routed
rows of the steps are the layout tool's own timing, whose top figures include
the reset input's path.
