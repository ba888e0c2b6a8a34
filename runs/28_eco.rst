.. =============================================================================
.. 28_eco.rst
.. Record 28, status page 2 as a metal-only ECO
.. =============================================================================

==================================================
Record 28: Status Page 2 as a Metal-Only ECO
==================================================

Release 1.5 adds status page 2 (specification, section 8.5) to the base
layers of release 1.4. The base was rebuilt from commit 6cb25ca, which holds
release 1.4's build inputs, in an empty build folder at 4 threads (6 min 43 s
for both levels). The base check (scripts/base_check.py, make check-base)
found all 14 items of both levels equal to the digests recorded from run 27's
build, and the routed DEFs, final netlists and routed databases of both levels
were byte-identical to run 27's. Moving one cell by one site in a copy of the
top's DEF made the check fail on that cell (make check-base-fault).

The RTL change is two 8-bit saturating counts in tobago_config, fed by the
update register's type 1 decode and by the allocation decision of
tobago_update (22 lines). The ECO stage derived the patch from it as in the
rehearsal (run record 25): 16 flops and 107 gates on spares, 29 taps, 16 moved
D pins of the status registers, no hold buffer.

Masks
=====

The layers that the change touches were found with the sign-off's frozen
check itself, on a scratch copy of signoff/tobago_bpu_eco.toml that lists
every layer from M1 to M9. The table counts the nets that changed on each
layer.

======  ===========================  ===========================
Layer   Trial 1, stage of 1.4        Trial 2, held to M5
======  ===========================  ===========================
M1      156                          156
V1      156                          156
M2      159                          160
V2      155                          155
M3      155                          156
V3      99                           97
M4      99                           97
V4      42                           41
M5      42                           41
V5      16                           0
M6      16                           0
V6      10                           0
M7      10                           0
V7-M9   0                            0
======  ===========================  ===========================

In trial 1, the ECO stage of release 1.4, the router took 16 of the 159
rerouted nets up to M6, 10 of them to M7. One of them, the reset register's
inverted output (_03988_), already ran on M7 in the base, and the patch taps
it for the counts' reset term. The other 15 had run on M5 or lower and were
lifted by the router, which goes by its guides' layers only as far as it can.

The detailed router's top layer could not hold them down. It applies to the
whole design, stops at the top's pins on M7 (DRT-0073), and reroutes every net
with wire above it (2,618 nets with M5 on top). So trial 2 gives each touched
net a layer range of its own, M2 to M5, through the tool layer's hook, which
both routers keep to. A tapped net that runs above M5 is swapped for the
buffered copy of its signal, at or below M5, whose driver is nearest the
patch: _03988_ became net399, the output of the buffer that drives the
reset's branch at the spine's south end (M4 at most). The whole buffer tree
carries one signal, so equiv and rtl see no difference.

Trial 2 kept V5 to M9 as the base has them. Of the 159 rerouted nets, 40
reach M5, 54 M4, 60 M3 and 5 stay on M2. The router left no violation and no
antenna. signoff/tobago_bpu_eco.toml lists V5, M6, V6, M7, V7, M8, V8 and M9
in [frozen] layers, and the masks that release 1.5 changes are M1 to M5 and
V1 to V4. Holding the nets to M4 was not tried: 40 nets use M5, and the
specification asks for V5 and M6 only where the taps allow.

Timing
======

A sign-off run of the ECO configuration on trial 2, with the RTL patch only
(the base's testbench and model), passed 25 checks, among them frozen, equiv,
rtl, lvs, drc (108 windows), ir, electrical and slack. The bench, gatesim and
mutant checks failed as expected: the base's model reads page 2 as 0, and the
backpressure run saw 0000010c. The record check failed because
runs/signoff.csv had no row for the configuration yet.

==================================  ==============  ==============
Figure                              release 1.4     ECO, trial 2
==================================  ==============  ==============
setup slack, SS                     +59.2 ps        +55.7 ps
hold slack, FF                      +16.7 ps        +16.7 ps
worst setup slack at a patch end    n/a             +230.7 ps
worst hold slack at a patch end     n/a             +34.6 ps
flat timing, setup / hold           +54.1 / +15.7   +54.1 / +15.7
==================================  ==============  ==============

The setup figure's path is the same in both, rst_n into the reset
synchronizer, and its cells and wires have the same delays. What moved is the
port delay's reference. The port budgets are set against the register whose
clock arrives nearest the mean, and the ECO's wires change the clock nets'
extracted capacitance by a few hundredths of a femtofarad, so the choice moved
from u_select.pred_meta_0[49] (clock at 525.9 ps) to a register of u_history
(529.4 ps). The reset input's maximum delay counts from that clock, and lost
the 3.5 ps between them.

.. code-block:: text

   release 1.4   0.5259 ^ u_select.pred_meta_0[49]$_SDFF_PP0_/CLK
                 0.0592   slack (MET)
   ECO           0.5294 ^ u_history.g_checkpoint[18].stored_path[5]$_DFF_P_/CLK
                 0.0557   slack (MET)

The spine's south end after the ECO is shown in 28_eco_south.png: used
spares in yellow, free ones in red and the change's nets in green.

Checks of the project
=====================

Every own check also runs on the ECO's top (flow/eco/eco_checks.mk). The spare
report reads the ECO's record of used spares, so that a used spare counts as
used and a connected spare that the record lacks fails; a planted record that
leaves one used spare out, and one that lists a free spare, both fail. The
reset bench of the patch holds a page 2 request from the release of reset and
fails unless it is accepted at the first edge at which upd_ready is 1 and
reads 0. A netlist with one count flop fed back on itself made it fail with
"status page 2 reads 000000X0".

The flat timing check read the slow corner's parasitics at both corners. It
now reads each corner's own. The figures do not change, because the
platform's single set of extraction rules gives the same parasitics at every
corner.

Not run on these trials: coverage and mutants on the patched testbench, and
DRC draws beyond the sign-off's own sample. They ran in runs 29 and 30.
