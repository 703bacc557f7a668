..
   ===========================================================================
   r03_top_placement.rst
   Top placement after the reset bypass and constraint fixes
   ===========================================================================

############################################
R03: top placement after the reset fixes
############################################

The top was placed again after two changes that followed R02: the
test-mode reset bypasses became kit gates of their own, and the
constraints gave the scan ports in function mode 40% of the ``clk`` period,
as for every test pin. The slice abstract was that of the placed
slice.

=================  ==============  ==============
Figure             R02             R03
=================  ==============  ==============
WNS (ps)           -173.1          -5.1
TNS (ps)           -605            -7.3
Hold (ps)          +50.3           +30.6
Cells              18,413          20,186
SLVT share         7.2%            8.8%
=================  ==============  ==============

The remaining paths are these, from the placed report at the slow corner:

.. code-block:: text

      slack  depth  startpoint                   endpoint
       -5.1      4  u_slice0/scan_out[0]         scan_out[0]
       -1.5     15  out_ready                    u_result_buffer/out_tag[6]$_DFFE_PP_/D
       -0.6     15  out_ready                    u_result_buffer/out_tag[13]$_DFFE_PP_/D

The scan-out paths run from a slice's last chain flop across the spine to
the south pins within 40% of the clock period. The ``out_ready`` paths are
15 cells deep from a port with 450 ps of input delay, so the result buffer
is being restructured to let ``out_ready`` pick between two precomputed
heads at the output registers.

Not run here: clock tree and routing of the top, and flat timing.
