..
   ===========================================================================
   r33_hold_cause_21.rst
   The cause of the hold cells, mended in the scan stitch and the hold ECO
   ===========================================================================

############################################################################
R33: the cause of the hold cells, mended in the scan stitch and the hold ECO
############################################################################

Finding G2 of the review of release 2.0 asks where the top's hold cells
sit and for a fix at their cause. R28 grouped them by start and end unit
and named as their cause the flow's hold repair before routing with both
corners loaded. This run tested that cause on release 2.1's layouts (R31),
found it does not hold, found the cause of the largest groups instead,
mended it in the scan stitch, mended a fault of the routed hold ECO that
the new layouts showed, and signed both levels off whole in this checkout
with ``--record`` (12 jobs). Every layout figure below is from the flow at
8 threads, seed 1.

1. The cause named before, tested
=================================

The top's database after the clock tree and its repair (``4_1_cts.odb``
of R31's layout, 660 hold cells) was timed twice at FF with the flow's
constraints and placement parasitics: once with both corners loaded, as
the flow loads them, and once with the fast corner alone. The hold slack
of the worst path through each hold cell:

=========================================  =====  ===================================
Paths                                      Cells  Both corners against FF alone
=========================================  =====  ===================================
Register to register                       323    equal
From ports (in_data, scan_in, scan_en)     337    11.3 ps better with both corners
=========================================  =====  ===================================

The session with both corners is not more pessimistic than FF alone: on
port paths it is optimistic, which the routed hold ECO's one-corner
sessions already mend. The cause named in R28 is withdrawn.

2. Where the cells sit
======================

On R31's routed levels, each scan hop (a scan flop's ``QN`` into the next
flop's ``SI``, through buffers and hold cells) was read with the clock net
of each end. This reading, and the timing sessions of sections 1 and 2,
were one-off scripts run on the build and are not part of the repository;
``make hold-groups`` is.

=============================  ============  ============
Scan hops                      Top           Slice
=============================  ============  ============
Within one clock net           3,119         1,729
  with a hold cell             1             0
From one clock net to another  2,567         3,088
  with a hold cell             732           775
Hold cells on scan hops        994           1,063
=============================  ============  ============

Every scan hop with a hold cell but one crossed from one clock net to
another, most of them from one clock gate's branch to another's
(ICG to ICG: 731 cells at the top, 760 in the slice). The chains were
stitched by place alone after global placement, with no regard to the
clock gates, so that a chain crossed from one gate to another at about
every second hop, and the skew between two gated branches at FF is what
hold repair paid for. An example on the top: ``entries[4][50]`` behind
``clockgate$_73`` (ICGx2 in SLVT, 14.0 ps) into ``entries[5][23]`` behind
``clockgate$_84`` (ICGx2 in LVT, 22.5 ps), with the branches parting at
the leaf buffer above both.

The other large groups have causes that the method sets:

* ``in_data`` into the ingress register ``beat`` (top, 322 cells on 128
  bits): the input is held from the mean clock arrival at a reference
  register, read with the early derate on its 335 ps of clock latency,
  while the capture register is read with the late derate on 388 ps. With
  no common clock path between them the derates alone take about 35 ps,
  and each bit needs about 50 to 70 ps of delay from the port.
* The SRAM inputs (descriptor RAM at the top, the table RAMs in the slice):
  the macros' views ask for about 50 ps of hold at every corner.
* The slice's own port registers (``upd_hi``, ``upd_lo``, ``key_data``),
  for the same reason as ``in_data`` at the top.

3. Fix: chains follow their clock gates
=======================================

``flow/scan_stitch.tcl`` keeps its stripes of equal count and its path out
along the first half of each stripe and back along the second. Within each
half the flops of one clock gate now follow one another, ordered by the
gate's mean place along the half; a flop whose clock net no gate drives is
a group of its own. On R31's placed databases (``3_1_place_gp_skip_io``):

=============================  ===================  ===================
Figure                         Top                  Slice
=============================  ===================  ===================
Hops from one clock net to     2,240 to 984         3,200 to 1,107
another
Scan wire between flops        24.3 to 31.9 mm      17.2 to 31.3 mm
(Manhattan)
=============================  ===================  ===================

4. A trial that was taken back
==============================

The top's flow holds its inputs from 15 ps before the mean clock arrival,
a margin from before the routed hold ECO. A trial held them from the mean
arrival, as sign-off does. The top then had more hold cells on ``in_data``
into ``beat``, not fewer (533 cells and 38.5 um2 against 432 and
33.8 um2), with a median hold slack at FF of +42.8 ps through them and a
median of -50.5 ps without them: the reference register that the routed
level chose moved. The constraint was put back as it is in release 2.1.

5. Fix: the routed hold ECO keeps its cells
===========================================

In that trial the top's shift hold at FF read +0.4 ps after the routed
hold ECO. The shift session had sized two BUFx2 cells on ``scan_in[20]``
into slice 2 (``rebuffer3168``, ``load_slew3727``) to HB1xp67 for hold,
and the last session's slew repair at SS sized them to BUFx2 in SLVT, for
the sharp edge that the slice's pin asks. ``flow/hold_eco.tcl`` now keeps
the drivers of nets into blocks (slices and SRAMs) while hold is repaired,
so that hold cells go in front of them (1,682 cells kept at the top, 1,794
in the slice), and keeps every cell that the hold sessions added or sized
while the last session mends slew, which then buffers after them (192 at
the top, 134 in the slice). With the first change alone the same path read
+4.2 ps, since ``rebuffer3168`` drives no block pin; with both it read
+14.1 ps. On the final layouts the last session refused no hold cell at
either level.

6. Results
==========

Both levels were rebuilt (``make slice top``) with both fixes and the
constraints of release 2.1. The flow's routed reports and the target
scripts gave:

=====================================  ===========  ===========  ===========  ===========
Figure                                 Slice R31    Slice R33    Top R31      Top R33
=====================================  ===========  ===========  ===========  ===========
Worst setup, SS, func (flow)           +36.3 ps     +49.8 ps     +47.4 ps     +42.2 ps
Worst hold, func, FF (flow)            +13.6 ps     +15.9 ps     +15.5 ps     +15.9 ps
Worst hold, shift, FF (flow)           +12.0 ps     +13.9 ps     +13.5 ps     +13.9 ps
Hold cells (``make hold-groups``)      2,736        2,297        1,940        1,854
Hold cell area                         173.9 um2    150.3 um2    127.2 um2    125.2 um2
Hold cells on scan hops                1,063        324          994          433
Hold buffers, share (``cell-mix``)     5.70%        4.42%        4.07%        4.05%
SLVT share of cells (``cell-mix``)     4.8%         0.7%         11.4%        8.8%
=====================================  ===========  ===========  ===========  ===========

The top's largest group, the result buffer's scan hops, fell from 491 to
79 cells; the slice's channel-to-channel hold cells fell from 810 to 261
(48.2 to 15.7 um2). At the top the cells saved on scan hops came back
elsewhere: ``in_data`` into ``beat`` (322 to 432), the paths into the
slice ports' ``test_fail`` registers from the slices' outputs (111 to 248
cells) and the descriptor RAM's inputs (185 to 250). These paths have
the causes of section 2, and their growth follows the new layout; no
cause of its own was found for it. The top's share is unchanged, and the
slice's fell by 1.3 points.

Sign-off, ``--record``, 12 jobs:

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   34.76 mW            150.76 mW
Setup slack, SS (goal 30 ps)   +49.3 ps            +38.6 ps
Hold slack                     +13.9 ps            +14.0 ps
Static IR drop, function       0.266%              1.442%
Cell area                      3,916 um2           3,739.3 um2
=============================  ==================  ==================

Against release 2.1 (R31) the slice gains 14.3 ps of setup and the top
loses 15.8 ps, still 8.6 ps over the goal; the top's worst setup path
reads +42.2 ps in the flow's routed report. Power falls by 0.42 mW in the
slice and 1.69 mW at the top. The slice's static drop rises from 0.189%
to 0.266%, at a clock leaf buffer, within its 0.48%.

7. Clock tree repeat test
=========================

The new slice was built again to its tree in two build folders of its
own, each with one spare group sought one row higher (``SPARE_SHIFT``, 8
threads, as the final slice), and the tree builder's count of clock
buffers read from its log.

===============================  =======  =======
Slice build                      Buffers  Change
===============================  =======  =======
Final (R33 layout)               226
``spare_01_02`` one row higher   207      -8.4%
``spare_03_01`` one row higher   246      +8.8%
===============================  =======  =======

Both moves stay within the target of 10%, for the first time on a slice
of this project (release 2.1's slice: -4.7% and -11.6%, R30). Two moves
are a small sample, and no cause for the change was read beyond the new
chain order.

8. Not run here
===============

The trial ECO, its variant's sign-off, the target scripts other than the
cell mix, flat timing, the SPEF comparison and the gate-level runs were
left to a clean release run of this checkout.
