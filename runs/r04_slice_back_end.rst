..
   ===========================================================================
   r04_slice_back_end.rst
   Clock tree, routing and GDS of the slice
   ===========================================================================

##########################################
R04: slice clock tree, routing and GDS
##########################################

The slice was taken from its placed database through the clock tree,
global and detailed routing, fill and GDS, with hold repaired at the slow
and fast corners together and a 10 ps hold margin. Each run below used
8 threads and seed 1, and an unchanged rebuild gave identical abstracts.

1. Runs
=======

The table lists each run that decided something. Slack is in ps at the
slow corner unless marked, from the flow's own reports with extracted
wires.

=====  ================  ===========  =========  ================  ==============  =====  =======================
Run    Stage reached     WNS          TNS        Hold              Global route    DRC    Hold buffers
=====  ================  ===========  =========  ================  ==============  =====  =======================
S1     clock tree        -1245        -2.2e6     -1549             not run         n/a    5,775 (limit reached)
S2     global route      +105         0          +10               56 edges hot    n/a    939
S3     detailed route    not read     n/a        n/a               n/a             9      n/a
S4     routed            +89.8        0          +9.75             n/a             0      3,478 (221.8 um2)
S5     GDS, abstracts    +126.0       0          +38.3 / +9.5 FF   3 edges hot     0      2,666 (172.3 um2, 4.5%)
=====  ================  ===========  =========  ================  ==============  =====  =======================

2. Causes and fixes
===================

S1. A script meant to hang the 13 SRAM clock pins on the register tree
after the tree was built found no tree net, so the SRAMs stayed on the
unbuffered root. Hold repair then ran out of buffers. The SRAM pins now get
a latency of -40 ps before the tree, which the tree builder realises as
skew. The routed slice clocks its tables 28.7 to 39.7 ps ahead of their
channel registers, against the plan's 40 ps.

S3. Where the two SRAM rows met, the inner SRAM's clock pin and the outer
SRAM's first read pin were hemmed in on M4, and the router left 9
violations. A gap of 1.08 um between the rows cleared them.

S4. The routed reports had extracted the wires but not loaded them. They
now write and read the parasitics file.

3. Result
=========

S5 is the slice that the top uses. It holds 24,843 cells with 3,799.5 um2
of standard-cell area at 57% utilization. Hold buffers stay inside the
300 um2 budget of the plan, though most of them sit on scan-input paths
rather than at the SRAMs, so the early SRAM clock saved fewer than hoped.
Sign-off's slack check on this layout passed with +123.4 ps setup and
+8.2 ps hold at FF, and its electrical, placement, grid, macros, routing,
drc, lvs and clocks checks passed when run on their own.

Not run here: power and IR drop, which need the workload on the final
netlist.
