..
   ===========================================================================
   r31_release_21.rst
   Release 2.1 from a clean clone
   ===========================================================================

####################################
R31: release 2.1 from a clean clone
####################################

Release 2.1 is the 1.1 GHz speed grade, signed off at 908 ps. Its levels
and trial variant were first signed off in the project's checkout with
``--record`` (R29 slice, R30 top and trial variant). The candidate commit
``1270438`` was then cloned into an empty folder on this machine (15 cores,
47 GB), with an empty build folder, and ran ``make signoff-release``, each
sign-off with 12 jobs. Every step passed, so ``1270438`` is release 2.1.

1. Earlier candidates
=====================

Two earlier clean runs did not pass, and their commits are not releases.

* ``96f1428``: the target scripts failed, because the scan chain trace
  stopped at a CKINVDCx20 that repair had put on chain 7 of the slice;
  the chain is whole. The trace now passes clock inverters (``032597b``).
  Every other step of that run passed, the trial variant's sign-off aside,
  which was stopped.
* ``032597b``: stopped in its first sign-off, once the SRAM power report
  was found to count the specification's SRAM power at 1 GHz; it now
  counts it at the clock that it reads, 908 ps (``1270438``).

2. Release run
==============

.. code-block:: text

   SKIP signoff_eco_slice: the trial's release is this checkout, whose slice the signoff_slice step signs off
   PASS           build             7.4 min    1.8 GB  make all
   PASS           pin_plan          0.1 min    0.0 GB  make check-pin-plan check-pin-plan-bad
   PASS           signoff_slice    12.6 min    5.2 GB  signoff run signoff/acl_slice.toml -j 12 --out build/signoff/acl_slice --release
   PASS           signoff_top      28.7 min   13.3 GB  signoff run signoff/acl_top.toml -j 12 --out build/signoff/acl_top --release
   PASS           targets           3.6 min    1.3 GB  make targets
   PASS           spef              1.2 min    0.7 GB  make handoff-spef handoff-spef-bad
   PASS           gates             1.0 min    1.2 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   PASS           eco               3.5 min    1.1 GB  make eco eco-bad ECO=idcode_trial
   PASS           signoff_eco      28.9 min   13.4 GB  signoff run signoff/acl_top_idcode_trial.toml -j 12 --out build/signoff/acl_top_idcode_trial --release
   10 of 10 steps passed in 87.0 min

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_top_idcode_trial: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ECO PASS, IDCODE read through the TAP: 9ac15001; eco-bad 4 passed, 0 failed

Sign-off's ``lock`` check was not applicable in this clone, because the
locked limits are compared only where the project's folder stands beside
them, and this clone stood elsewhere. A second clone of ``1270438`` beside
the checkout then passed ``signoff lock`` (LOCK PASS, 0 of 4 locked files
missing or changed) and the ``lock`` check of all three configurations
(``signoff run ... --only lock``). Both levels' routed DEFs of the build
step were byte-identical to the checkout's (R29, R30).

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   35.181 mW           152.45 mW
Setup slack, SS (goal 30 ps)   +35.0 ps            +54.4 ps
Hold slack                     +11.6 ps            +13.5 ps
Static IR, function            0.189%              1.419%
Static IR, shift               0.182%              0.552%
Hold cells, share of area      5.70%               4.07%
SLVT share of cells            4.8%                11.4%
Die area                       39,867.9 um2        188,424.9 um2
=============================  ==================  ==================

The target scripts passed 7 of 7: flat timing in all four modes at SS and
FF (worst +46.4 ps setup, +12.6 ps hold), chains 0.8% apart with every one
of 25,751 scan flops on a chain and no phase crossing, shift phases 2451 to
2562 ps apart, and the SRAM power counted at 908 ps (1.92, 0.04 and
0.41 mW per macro against Liberty's 2.21, 0.15 and 0.86 mW).
