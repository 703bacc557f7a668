..
   ===========================================================================
   r08_release_signoff.rst
   make signoff from a clean checkout
   ===========================================================================

##########################################
R08: make signoff from a clean checkout
##########################################

A fresh clone of commit ``464f78a`` ran ``make signoff`` with an empty
build folder. The target rebuilt both levels from RTL to GDS, ran the
whole sign-off of the slice and then of the top at 8 cores, and then the
target scripts, the gate-level runs and the proofs. Every step passed in
54.5 minutes. Peak memory is the largest resident set of any process of
the step, as GNU time reports it.

.. code-block:: text

   PASS           build             3.0 min    1.9 GB  make all
   PASS           signoff_slice    12.7 min    4.6 GB  signoff run signoff/acl_slice.toml -j 8 --out build/signoff/acl_slice
   PASS           signoff_top      35.3 min   14.0 GB  signoff run signoff/acl_top.toml -j 8 --out build/signoff/acl_top
   PASS           targets           3.1 min    1.3 GB  make targets
   PASS           gates             0.4 min    0.5 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   6 of 6 steps passed in 54.5 min

Both levels gave SIGNOFF PASS, and their ``record`` checks found every
figure within 2% of ``runs/signoff.csv`` (R07). The figures were the same
as in R07.

.. code-block:: text

   SIGNOFF PASS acl_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS acl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check had nothing to compare in the clone, which has no lock
folder beside it. It passed in the project's own checkout in R07.

All 44 target lines of ``make targets`` passed, ``make gates`` passed its
four checks, and the reset-bypass proof held with ``test_mode`` high and
failed on the broken bypass, as it must.

A later commit added a config step to the bench (R07, section 6). It
changes neither the RTL nor the layouts. The bench, coverage and mutants
checks of both levels passed on it in the CI steps, and the whole sign-off
was not run again.
