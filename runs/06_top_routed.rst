.. =============================================================================
.. 06_top_routed.rst
.. Top level from placement to GDS
.. =============================================================================

=======================================
Run 06: Top level from placement to GDS
=======================================

The top was taken to GDS with the routed bank's views (commit 70dec0c, rerun on
the views of commit 654fce2). The tree builder counts each bank's internal clock
latency from its Liberty view (257 ps at SS), so it reaches the banks' clock pins
early and their registers land close to the spine's:

.. code-block:: text

   func_slow  spine registers, mean clock arrival   521.7 ps
   bank        clk pin     slew  internal registers  difference
   u_bank_0      246.8     59.7     257.9     504.8       -16.9
   u_bank_1      249.8     56.8     257.1     506.9       -14.7

The first repair at global route added 6,613 buffers against crosstalk, which
no limit asks for, and the global route then overflowed by 10,341 tracks. With
those cures off, the global route ended without overflow; its fullest spot is
116% beside bank 0's south pins. Detailed routing took 7 to 9 ps of hold from
the global-route estimate, so the hold margin at global route went from 10 to
20 ps, which moved hold at FF from +3.0 to +10 ps.

====================================  =============  ===========
Stage                                 setup, SS      hold, FF
====================================  =============  ===========
after the tree and repair             +55.5 ps       +9.7 ps
global route, after repair            +27.7 ps       +7.8 ps
routed and extracted                  +54.1 ps       +10.3 ps
====================================  =============  ===========

The router reports no violation. The layout tool's own grid analysis, with
the banks at 26 mW each and the spine at a default activity, read 0.74% on VDD
and 0.90% on VSS against the top's 2%. That figure rests on the SRAM power of
the requirements and is an estimate. The die grew to 208.9 by 272.7 um because
the routed bank is 89.4 um wide.
