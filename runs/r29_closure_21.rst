..
   ===========================================================================
   r29_closure_21.rst
   First closure of the 908 ps speed grade
   ===========================================================================

##############################################
R29: first closure of the 908 ps speed grade
##############################################

This checkout carries release 2.1's changes: constraints at 908 ps, the
registered ingress, the BIST start window fixed to the interface
specification, release 2.0's pin plan at both levels, a flow that repairs
setup to 35 ps, and a hold ECO that refuses cells under the setup goal.
Both levels were built with ``make slice top`` (8 threads) and signed off
whole in this checkout with ``--record``, 12 jobs each. The slice is signed
off at 908 ps. The top misses its setup goal on one path. No release run
was made.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail setup_slack_ns: 0.006731 (at least 0.03)
   SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   35.181 mW           152.45 mW
Setup slack, SS (goal 30 ps)   +35.0 ps            +6.7 ps (missed)
Hold slack                     +11.6 ps            +13.5 ps
Sign-off workload              38,134 cycles       38,134 cycles
=============================  ==================  ==================

The top's worst path runs from the rule manager's ``state[0]`` through the
queue logic into the descriptor RAM's address pin. Its last 354 ps are one
AO332 and three buffers on a long wire to the macro, with slews up to
224 ps. The same group read +33.8 ps in the placement before the last
ingress change and -22.3 ps on release 2.0's layout (R28), so it moves with
placement. No fix was tried in this run.

2. Ingress and the workload
===========================

The first registered ingress lowered its thresholds by three beats at all
times. The sign-off workload then ran 35,902 cycles in place of 38,134, the
bench completed 53 configuration packets in place of 36, and the SRAMs were
clocked 11% more per cycle, so the slice read 39.0 mW against its goal of
36.6 mW. The ingress now adds the beat or slot credit in its register back
to the counts, so ``ready`` follows release 2.0's counts edge for edge. The
workload returned to 38,134 cycles with 1,397,636 clocked SRAM cycles, equal
to release 2.0's, and the slice to 35.181 mW.

3. Timing at placement and routing
==================================

With the constraints at 908 ps and the flow's setup margin at 35 ps, the
flow's own reports (``make path-groups``) gave these worst setup figures at
SS in ``func``.

=================================  ===========  ===========
Run                                Slice        Top
=================================  ===========  ===========
Release 2.0's layout (R28)         +63.4 ps     -48.0 ps
Constraints at 908 ps              +47.0 ps     +27.6 ps
Pins fixed at the pin plan         +36.3 ps     +15.1 ps
Registered ingress                 +36.3 ps     +33.8 ps
Ingress with the beat added back   +36.3 ps     +6.1 ps
=================================  ===========  ===========

The hold ECO's slow-corner check read 340 of the slice's and 455 of the
top's hold cells and refused none. Flat timing on the registered-ingress
layout gave +19.7 ps setup in ``func`` at SS and +1.3 ps hold in ``shift``
at FF. The pin plan check passed at both levels on every run since the pins
were fixed.

4. Not run
==========

The target scripts, the SPEF comparison, the gate-level runs, the trial
ECO on the final layout and its variant's sign-off, the slice tree's
repeat test and the release run were not run on the last layout. The
trial ECO was run once on an earlier layout of this checkout.
