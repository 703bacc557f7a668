..
   ===========================================================================
   r12_spef_compare.rst
   Hand-off SPEF against sign-off's extraction
   ===========================================================================

###################################################
R12: hand-off SPEF against sign-off's extraction
###################################################

The hand-off SPEF of each level and corner was compared with the SPEF that
the level's sign-off run extracted for itself, and the routed level was
timed in the functional mode on each file. The inputs were the routed
databases, hand-off views, slice abstracts, target results and sign-off
results of the build whose sign-off gave the R10 and R11 figures (slice
setup +123.4 ps, top +57.8 ps at SS), copied into a build folder of their
own. ``make handoff-spef`` took 60 s for both levels and all three
corners, with at most 0.63 GB in a timing session (the top) and 0.06 GB in
a comparison. ``make handoff-spef-bad`` and ``make handoff-reports`` then
ran on the same files.

1. Results
==========

Every comparison passed. The result lines of the top at the slow corner,
as the top's summary holds them, are these.

.. code-block:: text

   SPEF acl_top slow nets PASS: 21096 hand-off, 21096 sign-off, 0 lost, 0 unwired in one file only, 0 with unlike terminal counts
   SPEF acl_top slow capacitance PASS: 55.304 pF hand-off, 51.393 pF sign-off, ratio 1.0761, allowed 0.97 to 1.12
   SPEF acl_top slow slack: setup 59.5 hand-off, 58.5 sign-off, difference +1.0; hold 34.3 hand-off, 34.3 sign-off, difference -0.0 ps
   SPEF acl_top slow annotation PASS: every driver of two or more terminals has parasitics with each file

The figures of every level and corner are given in the Maringa-ACL
integration notes, section 1.7. The three hand-off files of a level are
equal but for their names, as are sign-off's three, so the net counts and
capacitance are the same at every corner and only the libraries change the
slack. The sum of the net totals of sign-off's file equals the wire
capacitance in sign-off's own report (57.7936 pF at the slice, 51.3930 pF
at the top), which confirms that the comparison reads the file as sign-off
does. The sessions on sign-off's files came within 0.7 ps of the slack in
sign-off's reports at SS and FF, so the slack differences come from the
files and not from the sessions.

2. Cause of the 7% excess
=========================

The router's file holds 6.8% more capacitance at the slice and 7.6% more at
the top. The split below is that of the slice at the slow corner, in pF.

=======================  ==========  ==========  ======
Capacitance              Hand-off    Sign-off    Ratio
=======================  ==========  ==========  ======
Total                    61.694      57.794      1.0675
Grounded                 35.102      22.969      1.5282
Coupling                 26.592      34.824      0.7636
=======================  ==========  ==========  ======

A least-squares fit of each net's excess over its terminal count and
sign-off's grounded and coupling capacitance of the net gave 0.0101 fF a
terminal (1.0 pF over the 100,579 terminals), and 8.1% of the grounded and
2.4% of the coupling capacitance (2.7 pF, 4.7% of sign-off's total). The
fit accounts for 3.7 of the 3.9 pF and halves the spread of the per-net
excess, but does not remove it. The terminal share matches the slice's ``test_mode`` port, which joins
no cell and has 0.0077 fF of pin shape in the router's file and no net in
sign-off's. Two trial extractions of the slice by the router, outside the
flow, showed which parts move. With ``-coupling_threshold 0`` its coupling
rose to 34.245 pF and its grounded capacitance fell to 27.449 pF, with the
total unchanged at 61.694 pF. With ``-context_depth 1`` the total fell to
59.400 pF. The excess therefore lies in how the two extractions model the
wires and pins from the same rules, and not in the units, the corners or
pin capacitance, which neither file includes.

3. Failing inputs
=================

``make handoff-spef-bad`` passed its six steps. The comparison failed on
the slice's slow SPEF with the ``clk`` net deleted, both on the net count
and in the timing session, and on the file with every capacitance doubled
and on the one with its unit doubled. The same file written in nF and kohm
gave a report equal to that of the file itself. The slice's summary failed
without a comparison file, and with the comparison of the deleted net.
Paths below are given from the project's root.

.. code-block:: text

   SPEF acl_slice slow nets FAIL: 26835 hand-off, 26835 sign-off, 1 lost: clk (only in the sign-off file), 1 unwired in one file only
   SPEF acl_slice slow annotation FAIL: no parasitics on clk (clk, 2 terminals) with the hand-off file
   SPEF acl_slice slow capacitance FAIL: 123.388 pF hand-off, 57.794 pF sign-off, ratio 2.1350, allowed 0.97 to 1.12
   FAIL missing source build/handoff/work/bad/spef_compare_none.txt

4. Not covered
==============

The comparison judges totals, net names and terminal counts. It does not
compare the resistance or the nodes of a net, and it does not compare
coupling capacitors pair by pair, so crosstalk figures taken from the
hand-off files are not checked against sign-off. The slack differences are
reported and not judged, and only the functional mode is timed. The limits
were derived from this one build of the two levels. ``make signoff``
runs both targets after the two sign-off runs, and CI runs neither,
because both need the routed levels and a sign-off run.
