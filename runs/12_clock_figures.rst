.. =============================================================================
.. 12_clock_figures.rst
.. Clock arrival at the port registers, and SLVT share
.. =============================================================================

==============================================
Run 12: Clock figures at the port registers
==============================================

The figures come from the routed bank and top of commit 654fce2, as rebuilt
in a later full build: the bank's final netlist, the top's final netlist, and
the slow and fast SPEF of each level. `make report-clocks` runs
scripts/clock_figures.tcl once a corner. It links the top flat with the bank
netlist at all four instances, reads each bank's SPEF at its instance path,
reads the mode's constraints with propagated clocks and then removes their 5%
derates, so the figures are nominal. Arrival is the rising edge at the clock
pin of each register. Skew is the spread of those arrivals within a group.

Port registers are the flops that the ports meet first. They were traced in
functional mode through combinational logic to the first register stage, from
the inputs forward and from the outputs back, with the clock, scan and test
pins left out. The groups are listed below.

================  ============================  =========
Group             Traced from                   Registers
================  ============================  =========
u_bank_0 to 3     the bank's own pins           308 each
spine             the top's ports               421
spine to banks    the bank pins, spine side     534
================  ============================  =========

The table below gives the arrival in functional and shift mode. BIST mode gives
the functional figures to the tenth of a picosecond, because both modes take
clk through the same clock mux.

================  ======  =======  =======  =======  =======  =======  =======
Group             Corner  func     func     func     shift    shift    shift
                          min ps   max ps   skew ps  min ps   max ps   skew ps
================  ======  =======  =======  =======  =======  =======  =======
u_bank_0          SS      493.0    526.6    33.6     492.0    525.6    33.6
u_bank_1          SS      491.7    525.3    33.6     490.7    524.3    33.6
u_bank_2          SS      492.9    526.5    33.6     491.9    525.5    33.6
u_bank_3          SS      491.4    524.9    33.6     490.4    523.9    33.6
spine             SS      522.6    531.9    9.4      521.6    531.0    9.4
spine to banks    SS      523.8    532.5    8.7      522.8    531.5    8.7
every group       SS      491.4    532.5    41.1     490.4    531.5    41.1
u_bank_0          FF      270.3    283.6    13.4     269.2    282.6    13.4
u_bank_1          FF      271.2    284.6    13.4     270.2    283.6    13.4
u_bank_2          FF      270.2    283.5    13.4     269.1    282.5    13.4
u_bank_3          FF      270.9    284.3    13.4     269.9    283.2    13.4
spine             FF      280.2    287.4    7.2      279.2    286.4    7.2
spine to banks    FF      280.5    290.3    9.8      279.5    289.2    9.8
every group       FF      270.2    290.3    20.1     269.1    289.2    20.1
================  ======  =======  =======  =======  =======  =======  =======

The four banks agree within 1.7 ps, so the flipped pair (u_bank_2 and
u_bank_3) sees the same tree as the other. Inside a bank the port registers
spread by 33.6 ps at SS, and the earliest of them arrive about 31 ps before the
spine's registers that face the banks. A path from the spine into a bank can
therefore be captured up to 41.1 ps before it is launched, which costs setup
time and adds hold margin.

.. code-block:: text

   mode   corner clock    group            registers    min ps    max ps   skew ps
   func   slow   clk      u_bank_0               308     493.0     526.6      33.6
   func   slow   clk      spine to banks         534     523.8     532.5       8.7
   shift  fast   scan_clk every group           2187     269.1     289.2      20.1

The SLVT share of the standard cells is given below, counted from the same
netlists with the Liberty areas. The bank is one instance, and the top holds
the spine and four banks. The netlists hold no tap, filler or decap cells.

=========  =======  =====  ======  =========  ========  ======
Level      Cells    SLVT   Share   Area um2   SLVT um2  Share
=========  =======  =====  ======  =========  ========  ======
bank       27,235   838    3.1%    3,871.9    91.2      2.4%
spine      25,578   118    0.5%    3,573.4    9.7       0.3%
top        134,518  3,470  2.6%    19,061.1   374.6     2.0%
=========  =======  =====  ======  =========  ========  ======

Every level is far inside the specification's 25%. The README gives 0.0% for
the spine, from runs 05 and 06. The routed spine of this build holds 118 SLVT
cells (0.5%), of which 110 are buffers, inverters and OR gates.

Not measured:

- The typical corner, and arrival with the derates, which moves the late edge
  by 5% and the early edge by 5% the other way.
- Skew between each launching and capturing pair with common path pessimism
  removed, which the sign-off command reports. The spread above bounds the
  nominal skew of any pair inside one group.
- The clock pins of the SRAM macros and the clock gates, which are not port
  registers, and the macros' internal clock latency.
- A separate extraction for each corner. The slow and fast SPEF files of each
  level hold the same extraction and differ only in the last digit, so the
  corners differ in cell delay alone.

On the layouts of run 13
========================

The tables below come from the build of run 13, which ran make signoff from a
clean checkout of commit 4eede42 with the oldest-first drain order. `make
report-clocks` read that build's final netlists of both levels and the SPEF
files written for each corner, with the method and the register groups given
above (308 registers per bank instance, 421 and 534 in the spine). The tables
above, from the layouts of commit 654fce2, remain as the earlier figures.

The arrival in functional and shift mode is given below. BIST mode again gives
the functional figures, here to the last digit of both reports. The bank rows
count the SRAMs' clock pins from their typical-only views, so they are
estimates.

================  ======  =======  =======  =======  =======  =======  =======
Group             Corner  func     func     func     shift    shift    shift
                          min ps   max ps   skew ps  min ps   max ps   skew ps
================  ======  =======  =======  =======  =======  =======  =======
u_bank_0          SS      480.2    500.2    20.0     483.2    503.2    20.0
u_bank_1          SS      474.9    494.9    20.0     477.9    497.9    20.0
u_bank_2          SS      480.0    500.0    20.0     483.0    503.0    20.0
u_bank_3          SS      474.7    494.7    20.0     477.7    497.6    20.0
spine             SS      499.3    510.0    10.7     502.3    513.0    10.7
spine to banks    SS      497.8    509.1    11.3     500.8    512.1    11.3
every group       SS      474.7    510.0    35.3     477.7    513.0    35.3
u_bank_0          FF      268.5    290.4    21.8     269.5    291.4    21.8
u_bank_1          FF      269.2    291.0    21.8     270.2    292.0    21.8
u_bank_2          FF      268.4    290.2    21.8     269.4    291.2    21.8
u_bank_3          FF      269.0    290.8    21.8     270.0    291.8    21.8
spine             FF      276.6    286.2    9.6      277.6    287.2    9.6
spine to banks    FF      272.7    285.3    12.6     273.7    286.3    12.6
every group       FF      268.4    291.0    22.7     269.4    292.0    22.7
================  ======  =======  =======  =======  =======  =======  =======

The mirrored banks agree with their unmirrored neighbours within 0.3 ps. At SS
the north pair (u_bank_0 and u_bank_2) arrives 5.3 ps after the south pair,
where the earlier layouts had the four banks within 1.7 ps. A bank's port
registers spread by 20.0 ps at SS and 21.8 ps at FF, against 33.6 ps and 13.4 ps
before. The earliest bank port register now arrives 23.1 ps before the earliest
spine register at SS, and the spread over every group fell from 41.1 ps to
35.3 ps at SS and rose from 20.1 ps to 22.7 ps at FF.

.. code-block:: text

   mode   corner clock    group            registers    min ps    max ps   skew ps
   func   slow   clk      u_bank_1               308     474.9     494.9      20.0
   func   slow   clk      spine to banks         534     497.8     509.1      11.3
   shift  fast   scan_clk every group           2187     269.4     292.0      22.7

The SLVT share of the standard cells in the same final netlists is given below,
from the last lines of the slow report. The bank is one instance, and the top
holds the spine and four banks.

=========  =======  =====  ======  =========  ========  ======
Level      Cells    SLVT   Share   Area um2   SLVT um2  Share
=========  =======  =====  ======  =========  ========  ======
bank       27,810   544    2.0%    4,074.1    60.4      1.5%
spine      24,950   195    0.8%    3,521.6    16.6      0.5%
top        136,190  2,371  1.7%    19,818.0   258.0     1.3%
=========  =======  =====  ======  =========  ========  ======

The floorplan check of the same build gives 16.58% for the bank and 4.53% for
the top, because it reads the detailed placement. At that stage the port
buffers and the electrical repair have put in many SLVT buffers, and the repair
stage that follows swaps most of them for RVT cells (the bank's cell report
reads 16.6% after detailed placement and 1.9% after the repair). Every figure is
inside the specification's 25%.

None of the items listed above as not measured was measured on this build.

On the layouts of run 15
========================

The tables below come from the build of run 15, which ran make signoff from a
clean checkout of commit bfd3f15. `make report-clocks` read that build's final
netlists of both levels and the SPEF files written for each corner, with the
method and the register groups given above. The bank part is unchanged, because
its layout and hand-off views are bit-identical to those of run 13. The top
changed by its hold repair at global route, which now aims at 30 ps and put in
7,333 hold buffers, against 4,580 in run 13.

The arrival in functional and shift mode is given below. BIST mode again gives
the functional figures to the last digit of both reports. The bank rows count
the SRAMs' clock pins from their typical-only views, so they are estimates.

================  ======  =======  =======  =======  =======  =======  =======
Group             Corner  func     func     func     shift    shift    shift
                          min ps   max ps   skew ps  min ps   max ps   skew ps
================  ======  =======  =======  =======  =======  =======  =======
u_bank_0          SS      479.9    499.9    20.0     483.6    503.6    20.0
u_bank_1          SS      474.5    494.5    20.0     478.2    498.2    20.0
u_bank_2          SS      479.7    499.7    20.0     483.4    503.4    20.0
u_bank_3          SS      474.3    494.2    20.0     478.0    497.9    20.0
spine             SS      498.2    508.9    10.7     501.9    512.6    10.7
spine to banks    SS      496.7    508.4    11.6     500.4    512.1    11.6
every group       SS      474.3    508.9    34.6     478.0    512.6    34.6
u_bank_0          FF      268.7    290.5    21.8     270.0    291.8    21.8
u_bank_1          FF      269.2    291.1    21.8     270.5    292.4    21.8
u_bank_2          FF      268.5    290.4    21.8     269.8    291.7    21.8
u_bank_3          FF      269.0    290.9    21.8     270.3    292.2    21.8
spine             FF      276.1    286.0    9.9      277.4    287.3    9.9
spine to banks    FF      272.2    285.0    12.8     273.5    286.3    12.8
every group       FF      268.5    291.1    22.5     269.8    292.4    22.5
================  ======  =======  =======  =======  =======  =======  =======

The banks' own trees are those of run 13, so their rows moved only with the
top's tree, by at most 0.5 ps, and each bank's spread is again 20.0 ps at SS and
21.8 ps at FF. The mirrored banks still agree with their neighbours within 0.3
ps, and the north pair arrives 5.4 to 5.5 ps after the south pair at SS. In func
the spine's registers arrive up to 1.1 ps earlier at SS and 0.5 ps earlier at FF
than in run 13. The earliest bank port register arrives 22.4 ps before the
earliest spine register at SS, and the spread over every group fell from 35.3 ps
to 34.6 ps at SS and from 22.7 ps to 22.5 ps at FF.

.. code-block:: text

   mode   corner clock    group            registers    min ps    max ps   skew ps
   func   slow   clk      u_bank_1               308     474.5     494.5      20.0
   func   slow   clk      spine to banks         534     496.7     508.4      11.6
   shift  fast   scan_clk every group           2187     269.8     292.4      22.5

The SLVT share of the standard cells in the same final netlists is given below,
from the last lines of the slow report. The bank row is that of run 13. The
spine holds 2,753 more cells (286.5 um2), which are the hold buffers beyond the
4,580 of run 13, and no further SLVT cell.

=========  =======  =====  ======  =========  ========  ======
Level      Cells    SLVT   Share   Area um2   SLVT um2  Share
=========  =======  =====  ======  =========  ========  ======
bank       27,810   544    2.0%    4,074.1    60.4      1.5%
spine      27,703   195    0.7%    3,808.1    16.6      0.4%
top        138,943  2,371  1.7%    20,104.5   258.0     1.3%
=========  =======  =====  ======  =========  ========  ======

The floorplan check of the same build again gives 16.58% for the bank and
4.53% for the top, because it reads the detailed placement, which comes before
the hold repair. Every figure is inside the specification's 25%.

None of the items listed above as not measured was measured on this build.
