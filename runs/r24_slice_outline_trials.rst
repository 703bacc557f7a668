..
   ===========================================================================
   r24_slice_outline_trials.rst
   Slice outline trials for the vertical spine
   ===========================================================================

##############################################
R24: slice outline for a vertical spine
##############################################

Release 2.0 lays the four slices out around a vertical spine (Maringa-ACL
architecture, section 12). The plan chose the slice's outline first: the
two table rows kept, and the logic band turned from the spine-facing south
edge to the east edge, about 230 x 173 um at the same area. Two outlines
were taken to global route with the release 1.2 netlist (IDCODE version 6),
one after the other, at 8 threads and seed 1.

1. Trial 1: the plan's east band
================================

Commit ``1e180b2`` derives the core from the two table rows (169.56 um
high) and the utilization (229.93 um wide), which gives a die of
232.092 x 171.720 um, 39,855 um2 at 56.0%, with a 40.9 um band along the
east edge and the ports in a window of that edge. Placement met timing
(+85.5 ps at SS with scan in the functional mode), but global routing
stopped with congestion.

.. code-block:: text

   [WARNING GRT-1285] 3201 nets must cross the edge of the area from (0.0, 0.0)
   to (139.1, 171.7) um, but at these settings the router counts 1652 tracks
   across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (152.8, 82.1) (155.0, 84.4) um: 297% of what
   detailed routing can fill; 27.9% of the die is above 100%.

The cause is the band's direction. The table macros block M1 to M4 and the
slice routes up to M6, so every horizontal wire across the two table rows
runs on M6 alone. In release 1.2 the pin channels open straight onto the
band below them, and the channel wiring runs down M3 and M5. With the band
on the east edge, each channel's traffic (the 64-bit live word, the write
data and masks, addresses and BIST signals of four tables) has to cross up
to three table pairs on M6. The placer also pulled the channel registers
into the band, so that the SRAM pins themselves were wired across
(``doc/images/r24_slice_trial1_placed.png``). Even with every channel's
logic fenced in its channel, the live words and per-table controls of the
twelve tables west of the cut come to about 1,200 nets on 1,652 tracks,
and the trial was not taken further.

2. Trial 2: release 1.1's outline, window on the east edge
==========================================================

Commit ``36a03ab`` keeps release 1.1's outline (191.268 x 208.440 um,
56.0%), whose band runs along the south edge, and moves every port into a
window of the east edge at the band's end, 2 to 37 um from the south edge
on M4. The scan chains now run in horizontal stripes that start and end at
the east edge (``d714c95``). At the top the window faces the spine, and the
band faces the channel between the slice rows. The slice routes as before.

=====================================  ==================  ==================
Figure                                 Trial 1             Trial 2
=====================================  ==================  ==================
Die                                    232.092 x 171.720   191.268 x 208.440
Starting utilization                   56.0%               56.0%
Placed setup slack, SS                 +85.5 ps            +71.8 ps
Global route wire length               804,846 um          463,426 um
Global route overflow                  87,628 tracks       9 tracks
Die above 100% of routing              27.9%               1.2%
Top die it leads to                    about 184,700 um2   188,424.9 um2
=====================================  ==================  ==================

Trial 2 leaves the top's die at 438.912 x 429.300 um with a 52.056 um spine,
188,424.9 um2 against the goal of at most 189,000 um2 (R25). The plan
expected such an outline near 188,300 um2 with no room for a spine wider
than 52 um, which holds: the goal would allow a spine of at most 53.3 um.
The slice keeps its SRAM clock lead, memory clock gates and tree settings
of release 1.2, and its routed figures are given in R26.

3. Not done
===========

The east band was not tried with each channel's logic fenced in its
channel, nor with the AND tree's first levels in the channels, which would
need an RTL change. The estimate above of 1,200 crossing nets is from the
channel unit's ports, not from a run.
