..
   ===========================================================================
   r05_top_back_end.rst
   Clock tree, routing and GDS of the top
   ===========================================================================

########################################
R05: top clock tree, routing and GDS
########################################

The top was built with the routed slice's abstract (R04) through the clock
tree, routing, fill and GDS. The runs below used 8 threads and seed 1.
Slack is in ps at the slow corner from the flow's reports.

1. Runs
=======

=====  ============================  ===========  =========  =============  =====  =========================
Run    Change                        WNS          TNS        Hold (FF)      DRC    Hold buffers
=====  ============================  ===========  =========  =============  =====  =========================
T1     committed constraints         -929         -1.17e6    +8.6           0      10,741 (875 um2, 19%)
T2     budgets from the muxed clock  -207         n/a        +7.2           0      1,028
T3     slew margin 10                -118         n/a        n/a            0      n/a
T4     slew margin 25                n/a          n/a        n/a            short  n/a
T5     wire length limit 100 um      -128         n/a        n/a            0      n/a
T6     test-pin row strip            -140         n/a        +11.3          0      1,099
T7     wide wires over 150 um        -142.6       -1,752.7   +11.3          0      968 (62.4 um2, 1.8%)
T8     scan port and rst_n fixes     +9.5         0          +10.7          0      1,666 (105.5 um2, 3.0%)
=====  ============================  ===========  =========  =============  =====  =========================

2. Causes and fixes
===================

T1. After the tree the flow moves the top's registers onto the generated
clocks of the clock muxes, so the port budgets, which count from the mean
arrival of ``clk``, found no registers and fell back to the ideal edge.
Hold then looked about 500 ps short at every port, and repair padded every
port path with delay cells. The flow's constraints now count the budgets
from the muxed clocks once the tree is built.

T2 to T6. Test-pin nets ran 212 um across a south slice with no buffer, at
0.34 to 0.46 ns of slew against a 0.32 ns limit, because there were no
rows under the slices or in the 8 um channel. A larger slew margin caused a
short at a slice's port window (T4), and a wire-length limit could place
no buffers (T5). A strip of rows along the south edge (T6) gave the nets
their buffers, and double width and spacing on top nets over 150 um (T7)
mended the last one.

T7 to T8. The remaining misses were scan inputs with about 600 ps of hold
buffers in function mode. The constraints had counted 38 scan ports where
the design has 41, so three ports kept a stale delay against the ideal
``clk``. With the count taken from the design and ``rst_n`` timed against
``scan_clk`` in the flow, as capture mode times it, T8 meets setup and
hold at both corners in the flow's own reports.

3. Result
=========

T8 holds 20,327 cells (3,568.2 um2) with 3.7% SLVT, on a die of 394.96 x
518.94 um (1.31:1). Its whole sign-off run is recorded in R06.
