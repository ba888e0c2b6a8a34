.. =============================================================================
.. 19_release.rst
.. Release runs 18 and 19, make signoff from clean checkouts
.. =============================================================================

==============================================
Runs 18 and 19: Release Runs of Tobago-BPU 1.1
==============================================

Both runs were `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder. Each rebuilt both levels from RTL to GDS and the hand-off
views, ran the sign-off command at the bank and then at the top, and then the
own checks. Run 18 built commit 96d4a5b, which carries the scan enable repair
of run record 17, and run 19 built commit ee796f9, which differs from it only
in the testbench. Both runs signed off both levels, and every own check passed.
Run 19 is the release run, and its log excerpts are in runs/signoff/ and its
figures in runs/signoff.csv.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS tobago_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tobago_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the main figures of run 19. Every hand-off view of
run 19 carries the same checksum in the manifest as in run 18, except the
merged top GDS, which differs only in the dates of its structures (the top's
own GDS is identical). Every figure of the two sign-off reports is the same,
except the top's mutant figure and the simulation times.

========================  ==============  ==============
Figure                    tobago_bank     tobago_bpu
========================  ==============  ==============
Synthesized cells         21,440          15,184 (spine)
Cell area                 4,056.1 um2     3,676.2 um2
Setup slack (SS)          +90.5 ps        +33.2 ps
Hold slack                +11.0 ps        +24.5 ps
IR drop (estimate)        0.41% (VSS)     1.02% (VDD)
Power, workload (est.)    48.4 mW         202.5 mW
Mutants, all              28 of 30        28 of 30
Mutants, control          17 of 20        19 of 20
========================  ==============  ==============

Run 18, with the bench of e22e9f4, caught 26 of 30 and 19 of 20 mutants at the
top. The buffer run's rotated fills of ee796f9 caught survivors 19 and 31 in
run 19. The top's survivors left are the clear term of a lookup read from
memory (26), an inverted age bit (28) and bit 1 of the miss count inverted
(110). Survivor 26 cannot be seen at the ports, because a flush and a lookup
meet only in the first reset cycle, where the read's valid is forced to 0.
Survivor 28 most likely swaps two entries allocated one after the other, whose
drain order changes no value read. This was not shown for the mutant's own
pair. Survivor 110 counts 2, 1, 0, 3, 6, 5, 4, 7 and gives up the held row at
the eighth miss, as the design does (run record 16).

The rotated fills place every macro in every buffer entry of every bank, read
each entry through the bypass while its macro is busy, and read every row back
from the SRAM. They grew the buffer run from 17,771 to 21,401 cycles, and its
cycle limit from 20,000 to 24,000. In scratch builds, a lookup match stuck at 0
was caught on 104 of the 105 macro and entry pairs of bank 1 (T3 in entry 5
escaped, probably drained early by a lookup), and a drain-row bit stuck at the
opposite of the row's own bit on all 105 pairs of bank 0.

Own checks
==========

Every own check passed in both runs:

.. code-block:: text

   check-scan-bank: scan shift: 19 chains of 174 to 175 flops pass
   check-scan-top: scan shift: 100 chains of 172 to 175 flops pass
   check-reset-x-top-final: reset x: top control outputs known for 434 cycles from edge 4, ready at edge 259, 28 predictions, 4 updates
   check-flat-timing-slow: flat timing: slow corner, modes func bist shift, no negative slack
   check-flat-timing-fast: flat timing: fast corner, modes func bist shift, no negative slack
   check-bist-gate-bench: BENCH PASS, BIST runs done after 2576 2571 2571 cycles
   check-bist-gate-macros: bist gate: 4 planted macro faults reported exactly, status page 0 18040201, BIST done after 2571 cycles
   check-capture-gate: BENCH PASS, capture: 140 predictions checked
   FLOORPLAN PASS bank
   FLOORPLAN PASS top

Flat timing gave +39.7 ps of setup at SS and +11.7 ps of hold at FF in every
mode. The worst path across each bank boundary is listed below, at FF for hold
and at SS for setup (u_bank_0 and u_bank_1 are placed R0, u_bank_2 and u_bank_3
MY).

.. code-block:: text

   func   fast   u_bank_0   hold      90.8 ps  u_hash.lookup_bank_valid[0] -> u_bank_0/lookup_valid_q
   func   fast   u_bank_1   hold      92.9 ps  u_bank_1/response_base[1] -> u_return_xbar.block_base[1]
   func   fast   u_bank_2   hold      86.1 ps  u_hash.lookup_bank_valid[2] -> u_bank_2/lookup_valid_q
   func   fast   u_bank_3   hold      82.7 ps  u_update.command[24] -> u_bank_3/update_command_q[24]
   shift  fast   u_bank_1   hold      39.2 ps  scan_in[29] -> u_bank_1/u_buffer.g_entry[6].data_q[42]
   shift  fast   u_bank_3   hold      34.9 ps  scan_in[69] -> u_bank_3/u_buffer.g_entry[9].data_q[36]
   func   slow   u_bank_0   setup    188.2 ps  u_hash.lookup_bank_block[0] -> u_bank_0/lookup_tag_q[14]
   func   slow   u_bank_1   setup    211.2 ps  u_hash.lookup_bank_block[1] -> u_bank_1/lookup_row_q[25]
   func   slow   u_bank_2   setup    180.1 ps  u_hash.lookup_bank_block[2] -> u_bank_2/lookup_row_q[7]
   func   slow   u_bank_3   setup    195.2 ps  u_hash.lookup_bank_block[3] -> u_bank_3/lookup_row_q[22]

The thinnest flat hold path is the bank's own (u_buffer.older[193] to
u_buffer.g_entry[5].row_q[1] in u_bank_0). make report-clocks and the planted
faults of the own checks (make check-own-faults check-floorplan-faults) ran on
the build of run 18, where every planted fault failed its check as it must.

Not run: the workload on seeds other than the bench's own, and the loop with
repairs inside it (run record 11) on the RTL with the held clean rows.
