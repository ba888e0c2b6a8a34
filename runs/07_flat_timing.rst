.. =============================================================================
.. 07_flat_timing.rst
.. Flat timing across both levels
.. =============================================================================

==================================
Run 07: Flat timing of both levels
==================================

The sign-off command times the top through the banks' Liberty views and does
not judge the paths inside the banks together with the top's. The project's own
script links the routed top with the routed bank netlist at all four instances,
reads the top's SPEF and each bank's at its instance path, and times every mode,
one corner a session.

The first run on the routed levels read large misses on ports alone:

.. code-block:: text

   func   slow     -380.7 ps   -73273.4 ps   -431.0 ps  -102273.4 ps
   Endpoint: scan_out[99] (output port clocked by clk)
               555.3  555.3   clock network delay (propagated)
              -470.0  671.0   output external delay

Cause. The script read the constraints before it declared the tree built, so
the port delays counted from the ideal edge while the clocks were propagated by
about 555 ps. Sign-off counts them from the mean arrival of the registers. With
the tree declared built before the constraints are read, the result is:

======  ===========  ===========  ===========
Mode    setup, SS    hold, SS     hold, FF
======  ===========  ===========  ===========
func    +21.6 ps     +28.7 ps     +6.2 ps
bist    +21.6 ps     +28.7 ps     +6.2 ps
shift   +5,400 ps    +27.1 ps     +5.2 ps
======  ===========  ===========  ===========

Flat setup at SS (+21.6 ps) is lower than either level alone (+70.3 ps in the
bank and +54.1 ps at the top), because the bank's own timing counts its ports
against its budgets, not against the spine's real registers. Hold inside a bank
read 4 to 6 ps worse flat than alone, as the closing notes of the sign-off tool
predict, and stays positive.
