..
   ===========================================================================
   r27_release_20.rst
   Release 2.0 from a clean clone
   ===========================================================================

##########################################
R27: release 2.0 from a clean clone
##########################################

Release 2.0 lays the four slices out around a vertical spine (runs R24 to
R26). Its levels and trial variant were first signed off in the project's
checkout with ``--record`` (R26). The candidate commit ``a34f9ab`` was then
cloned beside the checkout, with an empty build folder, and ran ``make
signoff-release`` on this machine (15 cores, 47 GB), each sign-off with 12
jobs. Every step passed, so ``a34f9ab`` is release 2.0.

1. Release run
==============

The summary of the run is given below.

.. code-block:: text

   PASS           build             7.2 min    1.9 GB  make all
   PASS           signoff_slice    12.5 min    5.1 GB  signoff run signoff/acl_slice.toml -j 12 --out build/signoff/acl_slice --release
   PASS           signoff_top      28.1 min   13.5 GB  signoff run signoff/acl_top.toml -j 12 --out build/signoff/acl_top --release
   PASS           targets           4.1 min    1.3 GB  make targets
   PASS           spef              1.4 min    0.7 GB  make handoff-spef handoff-spef-bad
   PASS           gates             1.0 min    1.4 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   PASS           eco               4.1 min    1.1 GB  make eco eco-bad ECO=idcode_trial
   PASS           signoff_eco      27.1 min   13.4 GB  signoff run signoff/acl_top_idcode_trial.toml -j 12 --out build/signoff/acl_top_idcode_trial --release
   9 of 9 steps passed in 85.6 min

The run's figures equal those of the checkout's runs in R26 to the digits
recorded.

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ECO PASS, IDCODE read through the TAP: 7ac15001; eco-bad 4 passed, 0 failed

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Power (goal 33.0 / 142.6 mW)   31.72 mW            137.95 mW
Setup slack, SS                +122.2 ps           +47.2 ps
Hold slack                     +13.7 ps            +11.5 ps
Static IR, function            0.383%              1.32%
Die area                       39,867.9 um2        188,424.9 um2
=============================  ==================  ==================

The signoff_eco_slice step was skipped, as designed: the trial's release
is the checkout itself, whose slice the signoff_slice step signs off. The
sign-offs with 12 jobs took 12.5, 28.1 and 27.1 minutes, against 15.8,
38.5 and 39.2 with 8 jobs in release 1.2's clean run (R21).

2. Not done
===========

The CI dry run of ``.ci/run`` ran on ``bba930a``, before the release
commit, whose only later change is the sign-off job count. The rebuild of
release 2.0 from its row in ``eco/releases`` (``make eco`` from the
release's commit) was not run.
