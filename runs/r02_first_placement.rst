..
   ===========================================================================
   r02_first_placement.rst
   First placement of both levels and the chain counts
   ===========================================================================

######################################################
R02: first placement of both levels, and chain counts
######################################################

Both levels were synthesized with clock gating and registers kept, scan
flops were swapped in after the floorplan, and both were placed with the
function-mode constraints at the slow corner (ideal clocks, 5% derate, the
specification's uncertainty). The top was placed against an abstract of the
placed slice.

1. Chain counts
===============

The flop counts of this netlist fixed the scan chain counts. With eight
chains per slice and six at the top, the top's chains held 931 flops
against a mean of 675 over all chains, 38% over the limit of 5%. The
project's chain-count script listed the pairs that meet the limit.

============  ==========  ==============================
Slice         Top         Worst chain against the mean
============  ==========  ==============================
8             6           38% (rejected)
8             9           0.9%
9             10          0.3%
10            11          1.0%
============  ==========  ==============================

Eight per slice and nine at the top were taken, because they keep the
slice ports unchanged. ``TOP_CHAINS`` became 9 and the block has 41 scan
ports.

2. Descriptor store at the spine's ends
=======================================

The descriptor store was first placed at the east end of the spine. The
rule manager's logic was pulled away from the ingress, and the worst paths
ran from ``in_valid`` into the ingress beat registers.

======================  =============  ===============  ==================================
Descriptor store        Top WNS (ps)   Top TNS (ps)     Worst path
======================  =============  ===============  ==================================
East end                -137.6         -9,424           ``in_valid`` to ingress, depth 8
West end                -35.6          -1,384           ``out_ready`` to result buffer
======================  =============  ===============  ==================================

The store stays at the west end, next to the ingress.

3. Placed timing
================

The table below gives the placed figures at the slow corner with scan flops
and clock gates.

=======  ========  ============  =========  =========  ======  ===========
Level    Cells     Registers     WNS (ps)   TNS (ps)   Hold    Utilization
=======  ========  ============  =========  =========  ======  ===========
Slice    19,385    5,014         +133.9     0          +19.0   55.8%
Top      18,413    5,717         -173.1     -605       +50.3   n/a
=======  ========  ============  =========  =========  ======  ===========

The slice's worst real path runs from ``key_valid_q`` to a table SRAM's
address pin through eight cells. The top's worst paths were the slices'
scan outputs timed against ``clk`` in function mode (-173 ps) and ``rst_n``
through the test-mode reset bypass to ``out_valid`` and ``in_ready`` (-75
and -60 ps). The first is a constraint fault and the second a structural
one: synthesis had merged the reset bypass into shared gates, so case
analysis on ``test_mode`` did not cut ``rst_n``. The bypasses are now kit
gates of their own (``acl_reset_mux``), which also cleared the sign-off
crossing finding on ``rst_n``. Results are re-measured in R03.

Not run here: clock tree, routing, hold repair, flat timing and test modes.
