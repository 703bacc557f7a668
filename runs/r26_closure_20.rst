..
   ===========================================================================
   r26_closure_20.rst
   Closure of release 2.0's layout
   ===========================================================================

##########################################
R26: closing release 2.0's two levels
##########################################

With the outline of R24 and R25, both levels were routed and signed off.
Each build below is ``make slice`` or ``make top`` at 8 threads and seed 1,
and each sign-off a whole run. Five classes of violation were found and
fixed at their cause.

1. Slice IR drop
================

The first whole sign-off of the slice failed static IR.

.. code-block:: text

   fail drop/VDD: 0.62543 % (at most 0.48), 4.38 mV at clkbuf_leaf_16_clk (21.06, 161.19)

Release 1.2 read 0.370% on the same grid. The worst 20 um bin held four
BUFx12f clock leaves of the pin channel between tables 6 and 7, which draw
about 0.1 mW, fed through the 0.018 um followpin rails from M5 straps
5.4 um apart. The ports' move to the east edge had rebuilt the tree, and
its leaves had bunched in that channel. The slice's M5 straps now stand
2.7 um apart (``4819883``), which halves the rail run to the nearest strap.
A trial build read 0.383%, and the final sign-off 0.383%.

2. Hold at FF on ports of divided clocks
========================================

The slice read 3.4 ps of hold at FF on ``upd_lo[16]`` into ``upd_lo_q[16]``
against the specification's 5 ps, and the top missed by 3.0 ps on
``scan_in[14]`` into ``u_slice1/scan_in[6]`` in shift and capture mode. The
flow repairs hold with both corners in one session, where a divided clock
takes the slow corner's latency up to its divider at the fast corner too,
so the shift clocks' port paths looked later than they are. A hold ECO
stage now runs on the routed level of both levels (``932e7bb``): the level
is extracted and timed at FF alone, in shift and then function mode, hold
cells go where a path is under 9 ps, and the changed nets are routed
again. A last session at SS mends the slew limits that the new cells'
nets break there (``54ec239``).

==============================  =============  =============
ECO session                     Slice          Top
==============================  =============  =============
Shift at FF, hold cells         389            430
Function at FF, hold cells      114            21
Slew at SS, cells               0              24
Worst hold before, shift FF     +8.3 ps        +7.5 ps
Worst hold after, shift FF      +14.2 ps       +11.6 ps
==============================  =============  =============

The figures are the router's own extraction. A margin of 12 ps took 1,276
hold cells in the slice, and 9 ps took 538 (``HOLD_ECO_MARGIN_PS``).

3. Port buffers swapped for delay cells
=======================================

The slice's next sign-off failed slew at SS on two pins: the flow's hold
repair had swapped the buffer of ``upd_bit[0]`` for an HB1xp67 that drove
its 105 um net at 0.38 ns (limit 0.32). Every buffer on a port's net is
now kept from the tree's repair on, at both levels (``0f5c06c``), as the
top already kept its own.

4. The top's key inputs in the flow's constraints
=================================================

The top's flow constraints timed the stream inputs against clk and,
with ``-add_delay``, against ``shift_clk0``. With both corners in the
session the flow's hold repair put 370 ps of hold cells on each key bit
into the ingress register, where shift mode at FF alone has 83 ps to
spare, and function-mode setup at SS fell to +28.5 ps against the 30 ps
goal.

.. code-block:: text

   in_data[73] (in) -> hold5284 -> input1028 -> hold4135 -> hold4136 ->
   hold4137 -> hold5609 -> hold5928 -> u_ingress/beat[73]/D     28.5 ps

The flow now times the streams against clk alone, and the hold ECO times
their shift mode at FF (``0f5c06c``). That commit first dropped the flow's
shift timing of ``rst_n`` too, and the ECO then padded the wire that
``rst_n`` shares with the slices by 400 ps, so that its recovery into the
output region's reset synchronizer missed by 260 ps at SS. Only the
streams now leave the flow's shift timing (``bf1d570``). The flow's routed
setup at SS then read +43.3 ps (``u_slice0/scan_out[2]`` to
``scan_out[2]``), with ``in_valid`` to ``u_ingress/credits_used[3]`` at
+44.0 ps and ``out_ready`` to ``u_result_buffer/out_action[39]`` at
+81.7 ps.

5. Clock tree repeat test
=========================

Spare group ``spare_01_02``, then ``spare_03_01``, was sought one row
higher (``SPARE_SHIFT``, a test setting of the spare stage) and the final
slice rebuilt to its tree from the same commit.

===============================  =======  =======
Slice build                      Buffers  Change
===============================  =======  =======
Final                            210
``spare_01_02`` one row higher   277      +31.9%
``spare_03_01`` one row higher   266      +26.7%
===============================  =======  =======

The target of 10% is missed, as in release 1.2 (11 to 24%, R20), and stays
open. On the slice of R24 trial 2, before the grid and hold changes, the
same two moves gave 241 to 257 (+6.6%) and 241 to 217 (-10.0%), so the
figure moves with the placement as much as with the spare group.

6. Sign-off and targets
=======================

The candidate at ``54ec239`` passed both whole sign-offs, each run with
``--record`` (sign-off version 1.6d, one at a time, 8 threads), and the
target scripts passed 7 of 7.

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass drop/VDD: 1.3093 % (at most 1.92), 9.16 mV at _19088_ (236.979, 173.07)
   setup/func/SS 0.047218 ns, in_valid to u_ingress/credits_used[3]$_SDFF_PP0_/D

================================  ===================  ===================
Figure                            Slice                Top
================================  ===================  ===================
Power (goal 33.0 / 142.6 mW)      31.72 mW             137.95 mW
Setup slack, SS                   +122.2 ps            +47.2 ps
Hold slack                        +13.7 ps             +11.5 ps
Static IR, function               0.383%               1.32%
Static IR, shift                  0.186%               0.341%
Hold cells                        5.81%                5.27%
SLVT cells                        0.8%                 7.4%
Die area                          39,868 um2           188,425 um2
================================  ===================  ===================

Flat timing of the two netlists passed in every mode, with setup of
+42.6 ps at the least (function, SS) and hold of +11.6 ps at the least
(shift, FF). The shift phases stand 2483 to 2529 ps apart, the chains
within 0.8% of their mean, and the channel measures 8.14 um north to
south.

The top's power is 2.12 mW over release 1.2's (R21). The breakdown of
the two sign-off folders by ``flow/power_breakdown.py`` (R19) puts
1.28 mW in the four slices, 0.32 mW each, mostly clock gates (+0.21 mW)
and repair buffers (+0.08 mW), and 0.84 mW in the top's own cells: the
combinational logic's switching (+0.41 mW), the clock tree (+0.36 mW,
262 buffers against 241) and the clock gates (+0.09 mW). The hold cells
add 0.03 mW for 86 um2 more.

.. code-block:: text

   python3 flow/power_breakdown.py build/signoff/acl_top --against R21/acl_top \
       --block acl_slice=build/signoff/acl_slice/report.json \
       --against-block acl_slice=R21/acl_slice/report.json

``make gates`` passed 5 of 5, ``make handoff`` every level, mode and corner
within 0.1 ps, ``make handoff-bad`` 5 of 5, ``make handoff-spef
handoff-spef-bad`` 6 of 6, and the trial ECO passed with
4 of 4 bad patches failing (Maringa-ACL metal-only ECOs, section 5). CI dry
runs of ``.ci/run`` on ``0b69615`` and ``bba930a``, each a clean clone with
an empty home, passed 11 of 11.

A first ``make handoff-spef`` failed, because it compared the hand-off
SPEF of an earlier build with sign-off's SPEF of the final top (24 nets of
the last slew session missing). ``make handoff-spef`` does not write the
hand-off SPEF again, so it must follow ``make handoff``, as it does in
``make signoff-release``. After ``make handoff`` it passed.

The trial variant's whole sign-off with ``--record`` followed on the same
build (``frozen`` 7 of 7):

.. code-block:: text

   SIGNOFF PASS acl_top_idcode_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

Not run here: the release bars, and a clean clone's ``make
signoff-release``.
