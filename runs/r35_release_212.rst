..
   ===========================================================================
   r35_release_212.rst
   Release 2.1.2: the top at IDCODE version 10, from a clean clone
   ===========================================================================

####################################################################
R35: release 2.1.2, the top at IDCODE version 10, from a clean clone
####################################################################

Release 2.1.1 had been laid out again (R33) but still read release 2.1's
IDCODE version, 8. Release 2.1.2 sets the version to 10 in the RTL, lays
the top out again from it and keeps the slice's layout. The runs below
were made on this machine (15 cores, 47 GB) on 2026-12-25; every build ran
at 8 threads and every sign-off with 12 jobs.

1. IDCODE version 10
====================

``IDCODE_VERSION`` in the package and the version tie cells read 10, and
the locked sign-off bench expects 10. The bench runs ``test=resets`` and
``test=bist`` (``make bench``):

.. code-block:: text

   RTL at version 8, bench expecting 10 (a clone of the commit before the change):
   BENCH ERROR cycle 9023: IDCODE scan read IDCODE 8ac15001, wrong fields: version 8, expected a
   BENCH ERROR cycle 1160: IDCODE scan read IDCODE 8ac15001, wrong fields: version 8, expected a
   FAIL  test=resets                0.29 s
   FAIL  test=bist                  0.76 s

   RTL at version 10:
   PASS  test=resets                0.36 s
   PASS  test=bist                  0.80 s

The bench's bad cases for the version now expect 11 against RTL at 10,
and put RTL at 11 under a bench that expects 10; both were caught by
``test=bist`` (``make bench-bad-idcode_expected bench-bad-idcode_version``).

2. Stage check on generated clocks
==================================

The timer's setup check names a generated clock that no clock source
reaches as ``Warning: There is 1 generated clock not connected to a clock
source.``, which the stage check's log reader had no pattern for. It now
fails on that line, and on any other summary line of the setup check that
it has no pattern for. ``make check-acl_slice check-acl_top`` plants both
lines in a copy of each level's own log; on the checkout both copies
failed as planted (``FAIL generated clocks without a source`` and ``FAIL
unread finding``), and the real logs passed.

3. The top at version 10
========================

The new RTL changes four tie cells, and synthesis of the top gave a
different netlist, so the top's whole layout differs from release 2.1.1's.
The first build (``make slice top``) left the top's worst setup at SS at
+6.8 ps in the flow's routed report, against +42.2 ps on release 2.1.1's
top rebuilt from its commit on the same machine:

.. code-block:: text

   slack  depth  startpoint                                 endpoint
     6.8     22  u_rule_manager/u_queue/head[0]/QN          u_rule_manager/u_descriptor_ram/u_clock_gate/ENA
    24.0     24  u_rule_manager/u_queue/head[0]/QN          u_rule_manager/u_descriptor_ram/u_ram/ce_in
    35.8      4  in_data[45]                                u_ingress/beat[45]/D

The routed setup repair ended at that path ("Unable to repair all setup
violations"). Read against release 2.1.1's top:

* The path from the queue head through the slot-state lookup into the
  descriptor RAM's enable was 22 cells against 19, and arrived 38 ps
  later (1,096.3 against 1,058.1 ps).
* The gate's enable is checked against its clock pin, which is early:
  in both layouts the gate sits about 200 um from the macro's clock pin,
  near its enable logic, and the tree builder drives the pin through two
  clock buffers behind the gate (about 85 ps). The gate's clock arrived
  at 1,209.4 ps against 1,227.7 ps.
* The gate, ``ICGx6p67DC``, has an enable setup of 115.1 ps on this path.
  The kit's plain gates have about 59 ps at SS with 40 ps slews, the DC
  gates about 107 ps. The RTL sizes the gate to drive the macro pin
  itself, as it does in the slice, but at the top the buffers behind the
  gate drive the pin. The action RAM's gate has a clock buffer behind it
  too.

A trial that held the nets behind the top's gates, so that the tree
builder would put its delay in front of them, was stopped once its tree
stage reported a 685 ps slew at a register pin: the gate would have
driven the 200 um wire to the macro alone. Moving the gate beside the
macro was not tried, since the enable reaches ``ce_in`` at the macro 170
ps after it reaches the gate, and the gate's longer setup would then be
counted from that later arrival.

The flow now makes the top's two memory gates ``ICGx5_ASAP7_75t_R``
before the tree is built (``flow/acl_top/pre_cts.tcl``; specification,
section 4.5); the slice's gates stay as the RTL gives them. Rebuilt, the
top read:

=====================================  ==================  ==================
Figure (flow's routed reports)         First build         Gates swapped
=====================================  ==================  ==================
Worst setup, SS, func                  +6.8 ps             +44.5 ps
Descriptor RAM gate enable, SS         +6.8 ps             +44.5 ps
Worst hold, func, FF                   +15.6 ps            +15.9 ps
Worst hold, shift, FF                  +13.6 ps            +13.7 ps
Cells named hold*, share of area       2.08%               2.31%
=====================================  ==================  ==================

Sign-off's ``slack`` and ``electrical`` groups on that top passed with
+44.1 ps setup and +13.9 ps hold. The trial ECO's patch and bad patches
name cells of the synthesized netlist, which the swap does not change.

4. Release run
==============

The candidate commit ``902281a`` was cloned beside the project's checkout,
with an empty build folder, and ran ``make signoff-release``.

.. code-block:: text

   SKIP signoff_eco_slice: the trial's release is this checkout, whose slice the signoff_slice step signs off
   PASS           build             5.5 min    1.8 GB  make all
   PASS           pin_plan          0.1 min    0.0 GB  make check-pin-plan check-pin-plan-bad
   PASS           signoff_slice     9.2 min    5.2 GB  signoff run signoff/acl_slice.toml -j 12 --out build/signoff/acl_slice --release
   PASS           signoff_top      27.3 min   13.3 GB  signoff run signoff/acl_top.toml -j 12 --out build/signoff/acl_top --release
   PASS           targets           2.9 min    1.3 GB  make targets
   PASS           spef              1.0 min    0.6 GB  make handoff-spef handoff-spef-bad
   PASS           gates             0.7 min    1.3 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   PASS           eco               3.0 min    1.1 GB  make eco eco-bad ECO=idcode_trial
   PASS           signoff_eco      26.2 min   13.8 GB  signoff run signoff/acl_top_idcode_trial.toml -j 12 --out build/signoff/acl_top_idcode_trial --release
   10 of 10 steps passed in 75.9 min

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_top_idcode_trial: 31 passed; not applicable: antenna, rebuilt, faults
   ECO PASS, IDCODE read through the TAP: bac15001; eco-bad 4 passed, 0 failed

Every step passed, so ``902281a`` is release 2.1.2. The clone stood beside
the checkout, so sign-off's ``lock`` check ran in every configuration and
passed. The trial variant read +44.6 ps setup, +13.9 ps hold and
150.60 mW.

Both levels' routed DEFs of the build step were byte-identical to the
checkout's. The slice's was also byte-identical to the slice of release
2.1.1 (``941cc95``) rebuilt from its commit on this machine (``make top``
in a folder of its own), so the slice's layout is release 2.1.1's.

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   34.76 mW            150.60 mW
Setup slack, SS (goal 30 ps)   +49.3 ps            +44.1 ps
Hold slack                     +13.9 ps            +13.9 ps
Static IR, function            0.266%              1.426%
Static IR, shift               0.176%              0.294%
Hold cells, share of area      4.42%               2.98%
SLVT share of cells            0.7%                9.2%
Cells without taps and fill    25,548              20,487
Die area                       39,867.9 um2        188,424.9 um2
=============================  ==================  ==================

The top's worst setup paths in sign-off's ``func`` timing at SS are
``in_data[8]`` into ``u_ingress/beat[8]`` (+44.1 ps) and the queue head
into the descriptor RAM's gate enable (+44.6 ps).

The target scripts passed 7 of 7: flat timing in all four modes at SS and
FF (worst +37.1 ps setup, in ``func`` and ``mbist`` at SS, +108.6 ps in
``capture`` at SS, and +14.0 ps hold), chains 0.8% apart with every one of
25,751 scan flops on a chain and no phase crossing, shift phases 2436 to
2575 ps apart, and the SRAM power counted at 908 ps (1.92, 0.04 and
0.41 mW per macro against Liberty's 2.21, 0.15 and 0.86 mW). The gate-level
runs passed 5 of 5, and the hand-off SPEF comparison and its bad copies
passed. The trial ECO used one spare (``spare_03_00_tiehi``), rerouted 2
nets and changed 0 of 93,177 cells; its routed netlist is equivalent to
the patched RTL from the resets, and it reads ``0xBAC15001`` at gate level.
Its bad patches failed 4 of 4; the one that raises bit 2 reads
``0xEAC15001``. The next commit adds only the row ``2.1.2 902281a`` to
``eco/releases``.

5. Hold cells on ``scan_en``
============================

Release 2.1.1's record (R34) found 191 hold cells on the top's ``scan_en``
paths, placed by the clock tree stage's hold repair. Counted the same way
(cells named ``hold*`` among the buffers and inverters that ``scan_en``
reaches through buffers and inverters alone), release 2.1.1's top rebuilt
from its commit on this machine has 191, and release 2.1.2's top 56. The
tree stage's SRAM clock report of release 2.1.2's top still gives the
action RAM's gate enable a hold slack of -323.3 ps, against +104.9 ps at FF
in the routed report, so the cause is unchanged and is not mended here.
