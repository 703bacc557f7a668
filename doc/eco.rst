..
   ===========================================================================
   eco.rst
   Metal-only changes to a released level
   ===========================================================================

###########################
Maringa-ACL metal-only ECOs
###########################

A released level of Maringa-ACL can be changed in metal and vias alone. The
change is drawn from the spare cells that both levels carry (Maringa-ACL
specification, section 8.6) and from the cells already in the logic, whose
inputs may move to other nets. No cell is added, removed, resized or moved,
so the base layers of the release stay as they were signed off. The IDCODE
version bits come from tie cells of their own, and every metal-only
revision raises the version by one (Maringa-ACL interface specification,
section 10.1).

The released RTL and scripts stay untouched. An ECO is a netlist patch
applied by a flow stage to the release's own routed database, which make
rebuilds from the release's commit, with any RTL or testbench change kept
as a patch that make applies to a copy of the release's sources. The
version counts every layout revision in order, so release 2.0 reads 6,
release 2.1 reads 8, and 2.1's first metal-only revision 9.

1. Running an ECO
=================

1.1 Files
---------

Each ECO has a folder ``eco/<name>``, and ``eco/releases`` gives the commit
of each named release. The files are listed below.

==================================  ====================================================================
File                                Content
==================================  ====================================================================
``eco/releases``                    release names and their commits
``eco/<name>/eco.mk``               the release that the ECO starts from (``ECO_RELEASE``) and the
                                    level (``ECO_LEVEL``, ``acl_top`` or ``acl_slice``)
``eco/<name>/rtl.patch``            unified diff of the RTL and testbench, applied with ``patch -p1``,
                                    and left out when neither changes
``eco/<name>/netlist.patch``        the netlist patch (section 2)
``eco/<name>/bad/*.patch``          patches that the stage's checks must refuse
``signoff/<level>_<name>.toml``     the ECO's sign-off configuration (section 4)
==================================  ====================================================================

1.2 Commands
------------

The commands below are run from the project's root. ``ECO`` defaults to
``idcode_trial``.

==========================================================  ===========================================
Command                                                     Result
==========================================================  ===========================================
``make eco ECO=<name>``                                     the whole stage and its report
``make eco-bad ECO=<name>``                                 each check of the stage failing once
``make eco-release ECO=<name>``                             the release's database alone
``signoff run signoff/<level>_<name>.toml``                 sign-off of the ECO's layout
==========================================================  ===========================================

The release is rebuilt in ``build/eco/<release>`` from ``git archive`` of
its commit, by its own make with the project's fixed 8 threads and seed.
The archive is taken again only when the commit in ``eco/releases``
changes, and the release's make redoes only the stages whose inputs
changed, so a second ECO on the same release starts at once.

A release commit cannot hold its own hash, so a release gains its row in
``eco/releases`` in the next commit. Until then a release named in
``eco.mk`` but missing from ``eco/releases`` is this checkout: the stage
starts from the checkout's own routed level in ``build`` and copies the
checkout's tracked files for ``src/``. The release run of a release commit
thus runs the trial on that commit's own layout. Either way the ECO's
folder links the release's build as ``build/eco/<name>/release``, which
the ECO's sign-off configuration names, and ``make eco-release-build``
prints that build's folder.

1.3 Outputs
-----------

The stage writes the files below into ``build/eco/<name>``.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
``src/``                    the release's sources with ``rtl.patch`` applied
``<level>.json``            design description of ``src/``, with paths from the project's root
``synth/<level>.v``         the patched RTL, synthesized by the copy's own make
``6_final.odb``             the routed ECO, with ``.def``, ``.v``, ``.sdc`` and ``.gds``
``timing/``                 slack of the release and of the ECO in each mode and corner
``eco_report.txt``          spares used, nets rerouted, cells compared, times and slack
``logs/``, ``times/``       the log and the wall time of each step
==========================  ==================================================================

2. Netlist patch
================

A patch holds one command a line, and ``#`` starts a comment. A pin is
named by its instance and pin, split at the last ``/``. A net that does
not exist is made.

.. code-block:: text

   disconnect INSTANCE/PIN
   connect    INSTANCE/PIN NET

The commands are followed in order. The router session checks the whole
patch before it edits anything, and stops on the first failing patch with
every failing line listed. The rules are given below.

====  ========================================================================================
Rule  Check
====  ========================================================================================
1     Every instance exists, is not a filler, decap or tap cell, and has the named pin, which
      carries a signal.
2     A pin is disconnected only while it is on a net, and connected only while it is on none.
3     An output that changes net, or a pin that had no net in the release, belongs to a spare
      of the level's map (``build/<level>/spares/<level>_spares.csv`` of the release).
4     A spare is used when the patch names one of its pins or connects to a net that it
      drives. In the release it drives nothing but other spares.
5     After the edit every changed net has exactly one driver, and no input of the logic is
      left open.
6     After routing, every instance has the master, place, orientation and status of the
      release, fill included, and the router's violation report is empty.
====  ========================================================================================

The spares and their tie nets are dont_touch, which the database also
applies to connections, so the session lifts the hold for each edit and
sets it again.

3. Stage
========

The stage runs the steps below in order. Each step is redone only when the
content of its inputs changes.

=============  =======================================================================================
Step           Work
=============  =======================================================================================
Release        ``git archive`` of the release's commit and its own ``make top`` (or ``slice``)
Sources        copy of the release's sources, ``rtl.patch`` and the design description
Synthesis      the copy's own synthesis target, as the release was synthesized
Route          one router session on the release's ``6_final.odb``: the checks of section 2, the
               edits, the wires of the changed nets removed, incremental global route, detailed
               route, fill, and the final database, DEF, netlist and SDC
Stream         the flow's own GDS step in the ECO's folder, with the slices merged at the top
Timing         wires of the release and of the ECO extracted from their DEF, then report sessions
               that read them ahead of the constraints, one mode and one corner a session, in the
               four modes at the slow and fast corners, as the routed levels are timed
Equivalence    the routed ECO against a reference synthesized from the patched RTL, with the
               placed levels' equivalence script; at the top the comparison starts from
               ``rst_n`` and ``trst_n`` held low for four ticks, since without a reset the
               checker gave no answer on release 2.1's top
Gate level     at the top, the four-state run of the routed ECO, which reads IDCODE through the
               TAP and compares it with the patched package
Report         the figures of ``eco_report.txt``
=============  =======================================================================================

The report compares the release's and the ECO's DEF cell by cell and net by
net, so it counts every net whose wires changed, including any that the
router moved beside the patch. It also compares the vias in the GDS with
those in the DEF, because a DEF streamed away from its LEFs loses its
signal vias with warnings only. Slack that the release already misses is
noted, and slack that the ECO makes negative or worse fails the report.

A detailed route on a routed block can stop on a pin without an access
point on a net that the patch did not touch. The session then removes the
wires of the nets named in the error as well and routes once more.

4. Sign-off configuration
=========================

Each ECO has a sign-off configuration of its own. It includes the level's
locked limits unchanged and the settings shared with the level
(``signoff/acl_top.common.toml`` at the top), and points at the ECO's
outputs: the final DEF and GDS, the resynthesized patched RTL as
``files.synth``, and the design description of the patched copy, whose
testbench is the patched copy's. The release's slices are the macros.

The ``[frozen]`` table starts from the release's final DEF and keeps the
base layers, the pins and the outline. Sign-off holds every layer that
``layers`` lists unchanged, so the list names the layers above the
router's top layer (V7, M8, V8 and M9 at the top), and leaves out M1 to M7
and their vias, which the rerouted nets use. Goals bound the cells added,
removed, resized and moved at 0.

5. IDCODE trial
===============

The trial ECO ``idcode_trial`` raises the IDCODE version of release 2.1.2
from 10 to 11. ``rtl.patch`` changes ``IDCODE_VERSION`` in the package and
``EXPECTED_VERSION``, the version that the testbench checks, in the
testbench package: the bench holds the specified IDCODE fields apart from
the RTL, so a revision changes both. Version bit 0 reaches the IDCODE
capture through pin B1 of one AO221 gate (``_23347_``), on the net of the
bit's own tie-low cell, and that pin moves to the high net of the spare
group nearest that gate, which ``spare_03_00_tiehi`` drives.

The figures below come from ``make eco`` in release 2.1.2's clean run,
before release 2.1.2 is in ``eco/releases``, so on that run's own routed
top (run R35).

======================================  =========================================
Figure                                  Trial
======================================  =========================================
Spares used                             1 (``spare_03_00_tiehi``)
Nets rerouted                           2, both changed by the patch
Cells moved, resized, added, removed    0 of 93,177
GDS vias against the DEF                +5 and +5
Equivalence with the patched RTL        proved, from the resets
IDCODE read at gate level               ``0xBAC15001``
Router session                          2.0 s, of which detailed route 0.6 s
Stage, the release already built        136 s
======================================  =========================================

Slack in ps, from the project's own timing sessions, is given below for the
release and the ECO.

========  ======  ============  ===========  ===========  ==========
Mode      Corner  Setup before  Setup after  Hold before  Hold after
========  ======  ============  ===========  ===========  ==========
func      slow    44.5          44.5         49.8         49.8
func      fast    216.2         216.2        15.9         15.9
shift     slow    152.2         152.2        47.8         47.8
shift     fast    635.8         635.8        13.7         13.7
capture   slow    110.9         110.9        47.8         47.8
capture   fast    635.8         635.8        13.7         13.7
mbist     slow    44.5          44.5         49.8         49.8
mbist     fast    216.2         216.2        15.9         15.9
========  ======  ============  ===========  ===========  ==========

``make eco-bad`` shows the checks failing (4 of 4 in run R35). A patch that
moves the output of version bit 3's tie-high, a cell of the logic, stops
with "is not a spare of the map", one with pin B3 of the AO221 stops with
"has no pin B3", and one that raises version bit 2 through ``_23353_`` in
place of bit 0 is found not equivalent to the patched RTL (exit 1) and
reads ``0xEAC15001`` at gate level. The report fails on a DEF with a moved
cell and on the release's GDS given as the ECO's.

The trial on releases 2.1 and 2.1.1, version 8 to 9 with pin B1 of the
AO221 ``_23356_`` moved to ``spare_03_00_high``, passed its whole sign-off
with ``frozen`` in release 2.1.1's clean run (run R34) and on release 2.1
(run R31). Its files stay in ``eco/idcode_trial_211``, outside the build
and CI; it runs as ``make eco`` at commit ``f47b54d``, where they stood as
``eco/idcode_trial``, with that commit's sign-off configuration.

The trial on release 2.0, version 6 to 7 with pins A2 and A3 of an AO32
moved to ``spare_02_00_high``, passed its whole sign-off with ``frozen`` in
release 2.0's clean run (run R27), and stays buildable from release 2.0's
commit.
The trial on release 1.2, version 4 to 5 with pin B1 of an AO221 moved to
``spare_01_05_high``, passed its whole sign-off with ``frozen`` in release
1.2's clean run (run R21), and stays buildable from release 1.2's commit.
The same trial on release 1.1, version 2 to 3 with pins A2 and A3 of an
AO32 moved to ``spare_01_04_high``, passed its whole sign-off with
``frozen`` (run R17). It stays buildable from release 1.1's commit. The
session's retry after an access-point error has not been needed yet, so it
is untried.
