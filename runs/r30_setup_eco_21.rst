..
   ===========================================================================
   r30_setup_eco_21.rst
   The top's setup goal at 908 ps, mended on the routed level
   ===========================================================================

###############################################################
R30: the top's setup goal at 908 ps, mended on the routed level
###############################################################

R29 left the top 23.3 ps short of its setup goal on one path, from the rule
manager's ``state[0]`` into address pin ``addr_in[4]`` of the descriptor
RAM (+6.7 ps at sign-off, +6.1 ps in the flow's routed report). This run
found the cause in the hold ECO stage, mended it there, and signed the top
off whole in this checkout with ``--record`` (12 jobs). The slice's layout
did not change: its routed DEF is byte-identical to R29's, whose whole
sign-off stands.

1. Cause
========

The path's last 354 ps were an AO332 beside the rule manager, about 175 um
above the south edge, and three cells along a wire of about 250 um to the
RAM's pins at the north end of the spine. In the routed level before the
hold ECO (``5_route_routed.odb``) the middle cell was a BUFx2, and the
level's worst setup path read +48.7 ps in the ECO's own timing at SS. One of
the hold sessions at FF sized that BUFx2 to the delay cell HB1xp67; the
path ends on a RAM input, which needs about 50 ps of hold at every corner.
The cell then drove the long wire with 224 ps of slew, and a slew repair
of the stage added a BUFx2 (``load_slew7030``) after it. The hold ECO's
setup check (finding G1 of the review of release 2.0) read only the cells
that the hold sessions added, not those that they sized, so it passed
the change.

2. Fix
======

The routed ECO stage (``flow/hold_eco.tcl``) now runs four sessions:

=========  ======  =======  ==============================================================
Session    Corner  Mode     Work
=========  ======  =======  ==============================================================
setup      SS      func     repairs setup under 35 ps on the extracted wires, sizing and
                            buffering with no cell moved and no logic rebuilt; routes and
                            extracts each round again and takes back a round that loses
shift      FF      shift    repairs hold to 9 ps, lists the cells added and sized
func       FF      func     the same
design     SS      func     removes every added hold cell and gives every sized cell its
                            master back where the worst setup path through it is under
                            35 ps; mends slew and load
=========  ======  =======  ==============================================================

On this layout the setup session added 9 cells and sized 6 at the top, and
none at the slice. The last session checked 412 hold cells and 19 sized
cells of the top and changed none, and 388 hold cells and 1 sized cell of
the slice, of which it removed 2 hold cells. ``make hold-eco-refuse-bad``,
with the goal planted at 100 ns, removed 386 of 386 hold cells and restored
1 of 1 sized cell of the slice.

3. Sign-off and timing
======================

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (R29)
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record             (R30)

=============================  ==================  ==================
Figure                         Slice (R29)         Top (R30)
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   35.181 mW           152.449 mW
Setup slack, SS (goal 30 ps)   +35.0 ps            +54.4 ps
Hold slack                     +11.6 ps            +13.5 ps
Static IR drop, function       0.189%              1.419%
Cell area                      3,932.8 um2         3,753.0 um2
Sign-off workload              38,134 cycles       38,134 cycles
=============================  ==================  ==================

The top's worst setup path now runs from the rule manager's queue head
into the descriptor RAM's clock gate enable (+54.4 ps). The path of R29
reads +53.8 ps in the flow's routed report. ``rst_n`` into the result
buffer's port reset synchronizer has +227.5 ps against its bound of
908 ps.

The flow's routed reports (``make path-groups``, ``make hold-groups``)
gave the figures below at SS in ``func`` (setup) and at FF (hold).

=====================================  ===========  ===========
Figure                                 Slice        Top
=====================================  ===========  ===========
Worst setup, SS, func and mbist        +36.3 ps     +47.4 ps
Endpoints under 30 ps                  0            0
Worst hold, func, FF                   +13.6 ps     +15.5 ps
Worst hold, shift, FF                  +12.0 ps     +13.5 ps
Hold cells (shift groups)              2,736        1,940
Hold cell area                         173.9 um2    127.2 um2
=====================================  ===========  ===========

The top's hold cells fell from release 2.0's 2,675 (172.2 um2, R28) to
1,940. The largest groups are the result buffer's scan hops (491), the
ingress register ``beat`` from ``in_data`` (322, from 497) and the rule
manager's queue (184).

Flat timing (``make flat-timing``) on the same layouts gave the figures
below; every figure passes.

=================  ==========  ==========
Mode, corner       Setup ps    Hold ps
=================  ==========  ==========
func, SS           +46.4       +50.0
func, FF           +210.6      +16.1
mbist, SS          +46.4       +50.0
mbist, FF          +210.6      +16.1
shift, SS          +261.4      +48.0
shift, FF          +587.5      +12.6
capture, SS        +98.2       +48.0
capture, FF        +587.5      +12.6
=================  ==========  ==========

4. Clock tree repeat test
=========================

The slice of this checkout was built again to its tree in two build
folders of its own, each with one spare group sought one row higher
(``SPARE_SHIFT``, 8 threads, as the final slice), and the tree builder's
count of clock buffers read from its log.

===============================  =======  =======
Slice build                      Buffers  Change
===============================  =======  =======
Final (R29 layout)               277
``spare_01_02`` one row higher   264      -4.7%
``spare_03_01`` one row higher   245      -11.6%
===============================  =======  =======

The second move misses the target of 10%, as in releases 1.2 and 2.0, and
the item stays open.

5. Trial ECO and its variant
============================

``make eco ECO=idcode_trial`` on this checkout's routed top gave ECO PASS:
one spare used (``spare_03_00_tiehi``), 2 nets rerouted, 0 of 94,219 cells
changed, the routed ECO equivalent to the patched RTL from the resets in
90 s, and IDCODE ``0x9AC15001`` at gate level. ``make eco-bad`` failed 4 of
4 bad inputs as planted. Without a reset in the equivalence job the
checker gave no answer (exit 2, 900 s), so the job now starts from
``rst_n`` and ``trst_n`` held low for 4 ticks. The variant then passed its
whole sign-off with ``frozen`` and ``--record``:

.. code-block:: text

   SIGNOFF PASS acl_top_idcode_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal the top's (+54.4 ps setup, +13.5 ps hold, 152.449 mW).
``make handoff`` also passed on these layouts.

6. Not run here
===============

The target scripts other than flat timing and the cell mix, the SPEF
comparison, the gate-level runs and the release run were not part of this
run.
