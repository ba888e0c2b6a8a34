.. =============================================================================
.. 15_release.rst
.. Release run, make signoff from a clean checkout of commit bfd3f15
.. =============================================================================

=======================================
Run 15: Release run of Tobago-BPU 1.0
=======================================

`make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 15"` ran in a fresh clone
of commit bfd3f15 with an empty build folder. It rebuilt both levels from RTL to
GDS, the hand-off views, ran the sign-off command at the bank and then at the
top with --record (which wrote runs/signoff.csv), and then the own checks. The
make target ended without error. The bank's GDS and final netlist carry the same
checksums as in run 13, so the bank layout was rebuilt exactly. The top differs
from run 13 by the hold repair of commit bfd3f15.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS tobago_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_predictions_per_cycle: 1.999 (at least 2)
   SIGNOFF OPEN tobago_bpu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The bank is signed off. The top is not: its one open item is the workload's
1.999 predictions per cycle against the specification's 2.0, from one claim in
the one-request loop (run record 14, signoff/pending). The mutant checks pass at
both levels (bank 28 of 30 and 17 of 20, top 26 of 30 and 20 of 20), and the
gate-level runs pass (24 of 24 at each level). Excerpts of both logs are in
runs/signoff/.

========================  ==============  ==============
Figure                    tobago_bank     tobago_bpu
========================  ==============  ==============
Synthesized cells         21,053          15,184 (spine)
Cell area                 4,074.1 um2     3,808.1 um2
Setup slack (SS)          +74.1 ps        +47.1 ps
Hold slack                +13.1 ps        +13.1 ps
IR drop VDD (estimate)    0.49%           1.02%
Power, workload (est.)    48.2 mW         202.3 mW
========================  ==============  ==============

Own checks
==========

Every own check passed:

.. code-block:: text

   check-scan-bank: scan shift: 19 chains of 173 to 174 flops pass
   check-scan-top: scan shift: 100 chains of 172 to 174 flops pass
   check-reset-x-top-final: reset x: top control outputs known for 434 cycles from edge 4, ready at edge 259
   check-flat-timing-slow: flat timing: slow corner, modes func bist shift, no negative slack
   check-flat-timing-fast: flat timing: fast corner, modes func bist shift, no negative slack
   check-bist-gate-bench: BENCH PASS, BIST runs done after 2576 2571 2571 cycles
   check-bist-gate-macros: bist gate: 4 planted macro faults reported exactly, status page 0 18040201
   check-capture-gate: BENCH PASS, capture: 140 predictions checked
   FLOORPLAN PASS bank
   FLOORPLAN PASS top

Flat timing gave +51.8 ps of setup at SS and +5.6 ps of hold at FF in func and
bist (+4.3 ps in shift), against -1.3 ps of hold in run 13. The worst path
across each bank boundary is listed below, at FF for hold and at SS for setup,
in func mode (u_bank_0 and u_bank_1 are placed R0, u_bank_2 and u_bank_3 MY).

.. code-block:: text

   func   fast   u_bank_0   hold      85.1 ps  u_hash.lookup_bank_valid[0] -> u_bank_0/lookup_valid_q
   func   fast   u_bank_1   hold      71.9 ps  u_bank_1/g_macro[4].u_collar.bist_fail -> u_config.status_data[11]
   func   fast   u_bank_2   hold      88.7 ps  u_hash.lookup_bank_valid[2] -> u_bank_2/lookup_valid_q
   func   fast   u_bank_3   hold      84.3 ps  u_bank_3/g_macro[5].u_collar.bist_fail -> u_config.status_data[26]
   func   slow   u_bank_0   setup    210.7 ps  u_hash.lookup_bank_block[0] -> u_bank_0/lookup_tag_q[64]
   func   slow   u_bank_1   setup    177.4 ps  u_hash.lookup_bank_block[1] -> u_bank_1/lookup_row_q[17]
   func   slow   u_bank_2   setup    149.1 ps  u_hash.lookup_bank_block[2] -> u_bank_2/lookup_row_q[39]
   func   slow   u_bank_3   setup    173.4 ps  u_hash.lookup_bank_block[3] -> u_bank_3/lookup_base_row_q[4]

The thinnest flat hold paths are not boundary paths but block inputs to spine
registers (scan_in[91] to u_select.stage[5][57], +5.6 ps), the same paths as
the top's own worst hold.

Not run in this run: the planted-fault checks of the own checks
(make check-own-faults check-floorplan-faults), which were run on earlier
builds, and the workload on seeds other than the bench's own.
