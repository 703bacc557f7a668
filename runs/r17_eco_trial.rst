..
   ===========================================================================
   r17_eco_trial.rst
   Trial metal-only ECO on release 1.1 and its sign-off
   ===========================================================================

##################################################
R17: trial metal-only ECO on release 1.1
##################################################

The trial ECO ``idcode_trial`` raises the top's IDCODE version from 2 to 3
by rewiring alone. It is not released. ``make eco ECO=idcode_trial`` ran in
the project checkout at commit ``52fe685``, which names release 1.1 as
commit ``0da235f`` in ``eco/releases``. The stage rebuilt the release from
that commit in a folder of its own, patched a copy of its sources
(``IDCODE_VERSION`` to 3), synthesized the patched RTL, applied the netlist
patch to the release's routed top and rerouted the changed nets.

1. Stage
========

The rebuilt release's routed top was identical to the project build's
(same DEF checksum). The stage's report gave these figures.

.. code-block:: text

   ECO idcode_trial on release 1.1 (0da235f)
   Patch: 4 commands, check passed
   Spares used: 1
     spare_01_04_tiehi                 TIEHIx1_ASAP7_75t_R       (220.374, 284.580) um
   Cells: 135751 compared by master, place and orientation, 0 changed, 0 added, 0 removed
   Nets rerouted: 2 of 21217 (2 changed by the patch, 0 others moved by the router)
   Equivalence: equivalence of acl_top at 6_final: exit 0
   Gate-level read: TARGET gates-four-state PASS acl_top: unknown samples after reset in_ready 0 out_valid 0 tdo 0
     IDCODE read through the TAP: 3ac15001

The stage took 356 s with the release rebuild and 149 s without it, of
which the router session took 2.2 s and its detailed routing 0.8 s. Setup
and hold were unchanged in every mode at both corners (func at SS +59.8 and
+32.4 ps, shift at FF +772.7 and +7.6 ps, before and after), because the
two rerouted nets are constants. ``make eco-bad`` passed 4 of 4: the
patches that use a logic cell as a spare and name a missing pin were
refused, the patch that rewires one of the two pins was found not
equivalent and read ``0x2AC15001`` at gate level, and the report failed on
a moved cell and on the release's GDS.

2. Sign-off
===========

The release's own slice, in the stage's release build, passed its whole
sign-off with ``-D slice_build=build/eco/1.1/build/acl_slice`` (29 passed,
``record`` included), which the trial's ``levels`` check needs.

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole sign-off of the trial's variant configuration
(``signoff/acl_top_idcode_trial.toml``, with ``[frozen]`` on the release's
routed DEF) first failed its bench, gatesim, coverage and mutants checks:
the bench expected IDCODE version 2, because the RTL patch raised the
package's version but not the testbench's own expected value. The patch now
changes both (commit ``63e248c``); the router's output is unchanged, since
synthesis does not read the testbench. The second run, at commit
``63e248c`` with ``-j 8 --record``, passed in 35.2 minutes with 13.7 GB at
most, and wrote the variant's record row to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2085 s
   SIGNOFF PASS acl_top_idcode_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ==========================================
Sign-off figure                    Variant
=================================  ==========================================
``frozen``: base layers            0 changes
``frozen``: pins, outline          0 changes, 0 changes
``frozen``: V7, M8, V8, M9         0 changes each
``cells_added``, ``_removed``      0, 0
``cells_resized``, ``_moved``      0, 0
``nets_rerouted``                  2
Setup, func SS / hold, shift FF    +57.6 ps / +7.6 ps
Power                              197.9 mW
Static IR drop                     1.71%
Bench                              latency 12, rates 100% and 75%; the
                                   IDCODE checks read version 3
=================================  ==========================================

Setup, hold, power and IR drop equal those of the release's own sign-off
(run R16), as the two rerouted nets are constants. The ``record`` check
wrote 18 figures to ``runs/signoff.csv`` and, as its note says, compared
none. DRC ran on 416 of the die's 2,080 windows.

Release 1.0 was also rebuilt by ``make eco-release ECO_RELEASE=1.0
ECO_LEVEL=acl_top`` in 3.2 minutes, and its routed top DEF equalled that of
the release run R11 byte for byte.
