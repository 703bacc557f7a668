..
   ===========================================================================
   r15_release_11_closure.rst
   Spares, version ties and closure of release 1.1
   ===========================================================================

######################################################
R15: spares, version ties and closure of release 1.1
######################################################

Release 1.1 adds spare-cell groups at both levels and four tie cells that
give the IDCODE version, and takes up the review findings on release 1.0
(design review D1 to D4). Both levels were rebuilt from RTL at 8 threads and
seed 1 after each change below, and the final layout was signed off with
``--record`` at ``-j 8``, the slice first. Figures are from the project
checkout's own build.

1. Spare groups in the SRAM pin strips
======================================

The first build with spares placed groups at the free spot nearest each
tile centre, clear of the macros' halos and the hard blockages. In the slice
that put eleven groups inside the 3 um soft strips along the SRAM pins,
which are kept for the hold buffers of the SRAM inputs. The tree builder
then made a deeper tree, and the slice's first sign-off moved every main
figure past its record (``record`` failed, all else passed).

.. code-block:: text

   [INFO CTS-0018]     Created 463 clock buffers.
   [INFO CTS-0901]  Latency 321.5 - 380.8 ps, skew 59.3 ps, largest slew at a register 36.4 ps
   fail power_mw: 45.998, recorded as 42.761 (within 0.855)
   fail setup_slack_ns: 0.092107, recorded as 0.12343 (within 0.02)

A build with the spare stage skipped gave 238 clock buffers, the figure of
release 1.0, so the spares alone had moved the tree. The spare stage now
takes every blockage as a keep-out, and the floorplan check fails on a
group in one. The tree then had 273 buffers and 251 to 308 ps of latency.

2. Slice views with the derates set
===================================

The derated views (design review D2) raised the hold arcs of the slice pins
by 12 to 17 ps at FF. The top's next routed layout missed hold in shift by
4.9 ps on ``rst_n`` into ``u_slice0``, which the flow's own reports did not
show, because they timed the functional mode alone. A one-corner session on
the views read -3.7 ps on that path and flat timing -4.5 ps, so the views
now agree with flat timing to within 1 ps. The routed reports now time shift
hold at FF as well.

Two attempts at the top's repair followed.

=============================================  ==========  =========  ============  ==========
Top, routed                                    Setup SS    Hold FF    Shift hold    Hold cells
=============================================  ==========  =========  ============  ==========
Hold margin 10 ps (flow settings of 1.0)       +68.8       +11.2      -4.9          2.43%
Hold margin 25 ps                              -158.4      +22.2      n/a           8.39%
Hold margin 10 ps, rebuilt                     -159.9      +10.2      n/a           1.90%
Flow bound on ``rst_n``, input hold 15 ps      +44.6       +10.7      +8.7          2.75%
Port buffers put back (final)                  +59.8       +9.6       +7.6          3.09%
=============================================  ==========  =========  ============  ==========

The larger margin overran the 8% hold-cell target. The failing setup path of
the last two rows ran from ``rst_n`` into the reset synchronizers through
600 ps of delay cells, which hold repair had put on the wire that the
synchronizers share with the slices' ``rst_n`` pins. The flow times
``rst_n`` only against ``scan_clk``, so it did not see the bound of func.
The flow's constraints now carry that bound on top of the 1000 ps shift
input delay. The flow also picks each budget's reference register on
estimated wires, and after routing the reference of ``shift_clk0`` arrived
later, which left ``in_data[34]`` with 0.8 ps of hold in shift. The flow
alone now holds every input from 15 ps before the mean arrival.

3. Version tie cells
====================

In the first builds tie repair gave the second load of each version bit a
tie cell of its own, so a metal-only change of a bit had to rewire two nets.
A hook before the floorplan's tie repair marks the four tie cells and their
nets dont_touch, and fails unless it finds all four. Each bit now has one tie
cell and one net, which drives pins A2 and A3 of one AO32 gate.

4. Port buffer at in_data[124]
==============================

The top's first whole sign-off of this series passed every check but one.

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 368 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: in_data[124]

The port had its buffer after port buffering, but the placer's last
timing-driven repair, whose changes it keeps, took it out. A stage after
global placement now buffers any input that reaches logic, leaving clock
ports to the tree builder. It put back the buffers of ``in_data[124]`` at
the top and ``rst_n`` in the slice, and the tree's repair keeps the top's
port buffers from there on.

5. Final figures
================

The final layout of both levels gave these figures.

==============================  ==============  ==============
Figure                          Slice           Top
==============================  ==============  ==============
Flow setup, SS (ps)             +132.0          +59.8
Flow hold, FF (ps)              +10.5           +9.6
Flow shift hold, FF (ps)        +8.5            +7.6
Hold cells                      4.24%           3.09%
Placed instances                25,545          20,733
Spare cells                     240 (0.94%)     192 (0.93%)
==============================  ==============  ==============

Flat timing of the two routed levels, with the top's port budgets counted
from its own registers, gave setup of +55.1 ps or more and hold of +8.3 ps
or more in every mode at both corners (func and mbist +10.3 ps, shift and
capture +8.3 ps at FF). The gate-level runs passed 4 of 4 and their planted
faults 5 of 5. The CI floorplan check holds both levels' spares to their
mix, share, spacing and keep-outs, and fails on a group moved into a halo.

The final slice passed its whole sign-off with ``--record`` in 19 minutes.
The top, whose whole run of section 4 had passed all else, was signed off
with ``--record`` on the checks that give the main figures, electrical
included, and its whole sign-off was left to the release run R16.

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4215 power_mw=45.708 setup_slack_ns=0.13484 hold_slack_ns=0.008547
   SIGNOFF PARTIAL acl_top (not signed off): 12 passed; not applicable: record
   figures: ... cell_area_um2=3731 power_mw=197.89 setup_slack_ns=0.057561 hold_slack_ns=0.007567

The target scripts passed 7 of 7 on the final layout, with hold cells at
4.87% of the slice's cell area and 3.40% of the top's and SLVT at 1.2% and
4.1%. Not run in this record: the hand-off views and their reports, which
the release run writes.
