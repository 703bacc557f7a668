..
   ===========================================================================
   r34_release_211.rst
   Release 2.1.1 from a clean clone
   ===========================================================================

######################################
R34: release 2.1.1 from a clean clone
######################################

Release 2.1.1 carries release 2.1's RTL, synthesized netlists, constraints
and outline on layouts whose scan chains follow their clock gates and
whose routed hold ECO keeps its cells (R33). The candidate commit
``941cc95`` was cloned beside the project's checkout on this machine (15
cores, 47 GB), with an empty build folder, and ran ``make
signoff-release``, each sign-off with 12 jobs. Every step passed, so
``941cc95`` is release 2.1.1.

1. Release run
==============

.. code-block:: text

   SKIP signoff_eco_slice: the trial's release is this checkout, whose slice the signoff_slice step signs off
   PASS           build             7.5 min    1.9 GB  make all
   PASS           pin_plan          0.1 min    0.0 GB  make check-pin-plan check-pin-plan-bad
   PASS           signoff_slice    11.3 min    5.2 GB  signoff run signoff/acl_slice.toml -j 12 --out build/signoff/acl_slice --release
   PASS           signoff_top      30.9 min   13.4 GB  signoff run signoff/acl_top.toml -j 12 --out build/signoff/acl_top --release
   PASS           targets           4.0 min    1.3 GB  make targets
   PASS           spef              1.4 min    0.7 GB  make handoff-spef handoff-spef-bad
   PASS           gates             1.2 min    1.3 GB  make gates
   PASS           proofs            0.0 min    0.1 GB  make proofs proofs-bad
   PASS           eco               3.9 min    1.1 GB  make eco eco-bad ECO=idcode_trial
   PASS           signoff_eco      26.3 min   13.4 GB  signoff run signoff/acl_top_idcode_trial.toml -j 12 --out build/signoff/acl_top_idcode_trial --release
   10 of 10 steps passed in 86.6 min

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_top_idcode_trial: 31 passed; not applicable: antenna, rebuilt, faults
   ECO PASS, IDCODE read through the TAP: 9ac15001; eco-bad 4 passed, 0 failed

The clone stood beside the checkout, so sign-off's ``lock`` check ran in
every configuration and passed (0 of 4 locked files missing or changed).
Both levels' routed DEFs of the build step were byte-identical to the
checkout's (R33).

=============================  ==================  ==================
Figure                         Slice               Top
=============================  ==================  ==================
Clock                          908 ps              908 ps
Power (goal 36.6 / 159.3 mW)   34.76 mW            150.76 mW
Setup slack, SS (goal 30 ps)   +49.3 ps            +38.6 ps
Hold slack                     +13.9 ps            +14.0 ps
Static IR, function            0.266%              1.442%
Static IR, shift               0.176%              0.343%
Hold cells, share of area      4.42%               4.05%
SLVT share of cells            0.7%                8.8%
Cells without taps and fill    25,548              21,302
Die area                       39,867.9 um2        188,424.9 um2
=============================  ==================  ==================

The target scripts passed 7 of 7: flat timing in all four modes at SS and
FF (worst +24.6 ps setup, in ``capture`` at SS, and +14.0 ps hold), chains
0.8% apart with every one of 25,751 scan flops on a chain and no phase
crossing, shift phases 2436 to 2573 ps apart, and the SRAM power counted at
908 ps (1.92, 0.04 and 0.41 mW per macro against Liberty's 2.21, 0.15 and
0.86 mW). The trial ECO used one spare (``spare_03_00_tiehi``), rerouted 2
nets and changed 0 of 94,088 cells; its routed netlist is equivalent to
the patched RTL from the resets. The variant's figures equal the top's
(+38.6 ps setup, +14.0 ps hold, 150.76 mW). The next commit adds only the
row ``2.1.1 941cc95`` to ``eco/releases``.

2. A weakness found in this run
===============================

Flat setup in ``capture`` at SS fell from +98.2 ps (R31) to +24.6 ps,
within its target of 0 but under the 30 ps that the levels keep. Its path
runs from ``scan_en`` into the scan enable of ``u_slice_port1/upd_lo[102]``
through about 1.77 ns of hold cells and buffers. On the routed top, 191
hold cells lie on ``scan_en`` paths, and their hold slack in ``capture`` at
FF is +127 to +230 ps against a goal of 5 ps. The flow's own constraints
read the same paths at FF with +111 to +227 ps, and the top's database
after the clock tree stage's repair already read +175.6 ps on ``scan_en``
into slice 0 (R33, section 1). The cells on the worst path
(``hold4314`` to ``hold4328``) were placed by the clock tree stage's hold
repair, which started from 6,832 endpoints under its margin, the worst at
-316.8 ps on the action RAM's ``ce_in``, and ended at +10.1 ps. That pin
lies behind ``scan_en``, and the delay went onto the trunk of ``scan_en``
that every scan enable shares. On the routed top the same pin reads
+146.5 ps at FF from ``scan_en`` with the flow's constraints and +162.5 ps
in ``capture``: the tree stage's repair saw the RAM's clock far later than
it arrives once the tree and the SRAM clock pins are settled. Why, in the
stage's handling of the SRAM clock pins, was not read, and the cells stay.
