..
   ===========================================================================
   r11_release.rst
   Release 1.0 sign-off from a clean checkout
   ===========================================================================

##########################################
R11: release 1.0 from a clean checkout
##########################################

A fresh clone of commit ``ad13027`` beside the project's own checkout,
with an empty build folder, ran ``make signoff-release``. It rebuilt both
levels from RTL to GDS with their hand-off views, judged the slice and
then the top by the sign-off command's release bars (``--release``) at
8 cores, and ran the target scripts, the gate-level runs and the proofs.
Every step passed in 62.3 minutes. Peak memory is the largest resident
set of any process of the step, as GNU time reports it. The signoff/pending
list was empty.

.. code-block:: text

   PASS           build             4.8 min    1.9 GB  make all
   PASS           signoff_slice    13.2 min    5.7 GB  signoff run signoff/acl_slice.toml -j 8 --out build/signoff/acl_slice --release
   PASS           signoff_top      40.3 min   13.8 GB  signoff run signoff/acl_top.toml -j 8 --out build/signoff/acl_top --release
   PASS           targets           3.6 min    1.3 GB  make targets
   PASS           gates             0.4 min    1.2 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   6 of 6 steps passed in 62.3 min

Both levels gave SIGNOFF PASS under the release bars. The ``lock`` check
compared the locked limits, and ``record`` found every figure within 2%
of ``runs/signoff.csv`` (R10).

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both sign-off reports equalled that of R10, and the target
scripts printed the same lines. The top's summary in the hand-off, written
by ``make handoff-reports`` after the run, gives its slack by mode and
corner (ps).

.. code-block:: text

   mode     corner       recovery         setup  output_setup          hold   output_hold
   func     SS              410.6          57.8         129.9          34.3         201.0
   func     FF              713.8         257.1         254.2          11.3          99.2
   shift    SS              544.6         199.8        1615.6          32.3         199.0
   shift    FF              756.0         776.1        1747.6           9.3         105.4
   capture  SS              544.6         112.5        1615.6          32.3         199.0
   capture  FF              756.0         776.1        1747.6           9.3         105.4
   mbist    SS              410.6          57.8         129.9          34.3         201.0
   mbist    FF              713.8         257.1         254.2          11.3          99.2
   pass  drop/VDD: 1.605 % (at most 1.92), 11.2 mV at u_slice0 (97.794, 412.377)
   pass  deck: ran 258 rules
   note: the deck ran on 416 of the die's 2080 windows; --seed draws others
   pass  opens: 0 of 21118 nets open
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

``make handoff-reports`` wrote both summaries with PASS, after checking
that the sign-off had judged the same DEF, GDS and slice views that the
hand-off holds. ``make gates`` passed its four checks on the release
netlists.

.. code-block:: text

   TARGET gates-chain-top PASS acl_top: 0 of 41 chains wrong, 0 bits and 0 cells wrong, lengths 626..633, 103812 bits compared, 25748 cells checked, 16 s
   TARGET gates-bist PASS acl_top: 52 tables, no fault, no table failed, start 18 and march 2565 clk, result read 2696.5 clk after in_ready fell, simulation 2 s, 2 s

Not covered by this run: the DRC deck ran on a sample of windows, as the
sign-off command draws them, the SRAMs have no layout in either GDS, and
figures that rest on the typical-only SRAM views or on the slice's timing
views at the top are estimates. The hand-off SPEF files were not compared
with sign-off's own extraction.
