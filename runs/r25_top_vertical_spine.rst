..
   ===========================================================================
   r25_top_vertical_spine.rst
   Top floorplan around a vertical spine
   ===========================================================================

###########################################
R25: the top around a vertical spine
###########################################

The top's floorplan script was rewritten for release 2.0 (commit
``0536bdd``) and derived from the slice of R24, trial 2. The slices stand
in two columns either side of a vertical spine and in two rows either
side of a channel. Each run below is ``make top`` at 8 threads and seed 1,
followed by ``make check-acl_top``.

1. Outline
==========

================================  ==========================  ==========================
Figure                            Release 1.2 (R21)           Release 2.0
================================  ==========================  ==========================
Die                               394.956 x 518.940 um        438.912 x 429.300 um
Area                              204,958.5 um2               188,424.9 um2
Aspect                            1.31:1                      1.02:1
Spine                             horizontal, 92.9 um high    vertical, 52.056 um wide
Channel between slices            8 um, west to east, empty   8.1 um, north to south, rows
Slice orientations                R0, MX, R0, MX              R0, MX, MY, R180
Test strip                        4.32 um                     none
================================  ==========================  ==========================

The spine is 52.056 um (964 sites), the first site count at or above 52 um.
The descriptor store stands against its west side at its north end, pins
east, and leaves a 15.77 um row piece beside it. The area goal of at most
189,000 um2 would allow a spine of 53.3 um at most.

2. Section report
=================

The floorplan script counts each module's cells, with the unnamed logic
that feeds its registers, against the rows of its section at the placement
density of 0.55. The first report put the rule manager beside the
descriptor store alone (1,343.5 um2 of rows, 1,273.2 um2 of cells, short)
and the output register in a 40 um region at the channel's east end
(short). The rule manager now also takes 36 um of the full spine below the
store, and the output region is 70 um long. The report of the final run:

.. code-block:: text

   section          rows um2   room um2  cells um2    fill  holds
   descriptor         3143.5     1728.9     1273.2   40.5%  descriptor store and rule manager
   north              2526.8     1389.8       55.7    2.2%  ingress decode, configuration queue, ...
   ports              4109.6     2260.3      842.3   20.5%  slice port regions, merge, clock muxes ...
   south              2098.5     1154.2      622.8   29.7%  action table and result buffer
   test               5703.4     3136.9      103.2    1.8%  TAP, BIST control, shift clock divider ...
   channel_west        244.0      134.2       56.5   23.1%  ingress edge registers
   channel_east        427.0      234.8      177.0   41.4%  output register

The spine's five sections hold 2,897 um2 of cells in 17,582 um2 of rows
(16%).

3. Channel congestion
=====================

The first routed build stopped at global route with 3,724 tracks of
overflow, all in the channel, most at the ingress region's east end.

.. code-block:: text

   [INFO GRT-9011] Tightest area (39.9, 208.6) (42.2, 210.9) um: 186% of what
   detailed routing can fill; 0.2% of the die is above 100%.

A count of the nets across vertical cuts of the placed top found 295 nets
at x = 20 um and 489 at x = 42 um, the region's end, where 160 to 170 were
expected. The key pins' buffers (``input*``) had been placed just east of
the region, while the edge registers they feed stood inside it, so each of
the 128 key wires crossed the region twice. The port buffers of the pins
beside an edge region now join that region at their pin (``4064487``).
Global routing then passed with 449 tracks of overflow left to detailed
routing (0.1% of the die above 100%), which routed with no violation.

4. Checks
=========

``make check-acl_top`` passed 64 of 64, and its failing runs failed as
planted: the action table moved 60 um north into the south port windows,
a broadcast register of ``u_slice_port0`` moved to the die's south-east
corner (465 um from its window, against 60 um), ``in_data[0]`` moved out of
the channel, and a spare group moved into a macro's halo. At a 48 um pitch
the spine gets 17 spare groups (one tile beside the descriptor store has no
room), 204 cells, 1.10% of the placed instances at global placement.

The placed top of the first build is pictured in
``doc/images/r25_top_placed.png``.
