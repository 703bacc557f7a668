..
   ===========================================================================
   integration.rst
   Views and rules for placing the block in the chip
   ===========================================================================

#############################
Maringa-ACL integration notes
#############################

Maringa-ACL (``acl_top``) is one ACL stage of the firewall and switch chip,
which places 16 of them. It is a hard block in the ASAP7 PDK with four
placed slices (``acl_slice``), 54 SRAMs and one supply pair. Each of the two
levels is handed over as a hard macro with its own views. The ports and
behaviour are given in the Maringa-ACL interface specification, sections 2
and 12, and the structure and budgets in the Maringa-ACL specification.

1. Views
========

1.1 Files
---------

``make handoff`` writes the views of each routed level into
``build/handoff/<level>``, where ``<level>`` is ``acl_slice`` or
``acl_top``. The views are build outputs and are not kept in the
repository. Each level has the files below.

================================  ==========================================================  ======================
File                              Content                                                     Corner or mode
================================  ==========================================================  ======================
``<level>.gds``                   layout, with the slices merged into the top                 none
``<level>.lef``                   outline, pins, obstructions and supply pins                 none
``<level>_<corner>.lib``          timing view of the whole level as one cell                  slow, typical, fast
``<level>.v``                     routed netlist with the scan chains stitched,               none
                                  without fill and tap cells
``<level>_<corner>.spef``         parasitics extracted from the routed layout                 slow, typical, fast
``<level>_<mode>_<corner>.sdc``   constraints of one mode at one corner, standing alone       every mode and corner
``<level>.stil``                  scan chains and the tester frame                            shift, capture
``acl_top_bist.json``             memory BIST description, top only                           mbist
``<level>_spares.csv``            spare cells: cell, name, position and orientation           none
``<level>_signoff.txt``           summary of the release sign-off and the target scripts      every mode and corner
================================  ==========================================================  ======================

The scan and BIST descriptions are written by ``make test-views``, on which
``make handoff`` depends. The sign-off summary is written by
``make handoff-reports`` once the release sign-off has run, because that run
judges the views.

1.2 Corners
-----------

The timing views and parasitics are given at the corners below. Each
Liberty view is written in a session that has only its own corner's
libraries loaded, because a view written with several corners loaded takes
the slow clock-to-output at the fast corner and hides hold misses in the
chip.

=========  ===============  ========  ============  =======================================
Corner     Cell libraries   Supply    Temperature   Parasitics
=========  ===============  ========  ============  =======================================
slow       SS               0.63 V    100 C         the platform's extraction rules
typical    TT               0.70 V    25 C          the same rules
fast       FF               0.77 V    0 C           the same rules
=========  ===============  ========  ============  =======================================

ASAP7 has a single set of RC rules, and sign-off extracts all three corners
with it. The three SPEF files of a level therefore hold the same values.
Each is extracted in a session of its own and named for its corner, so
that a tool can read one file per corner.

1.3 Checks
----------

The checks that read each view before hand-off are listed below. Sign-off
checks are those of the release sign-off run, and the hand-off checks run
with ``make handoff`` and ``make handoff-reports``.

==================  ====================================================================================
View                Checked by
==================  ====================================================================================
GDS                 Sign-off ``drc`` and ``lvs``. The sign-off summary confirms by checksum that the
                    hand-off file is the one they judged.
LEF                 The hand-off views check, which compares its pins, directions and supply pins
                    with each Liberty view. The slice's LEF is also read by the top's sign-off, whose
                    ``macros`` check compares it with the layout and the Liberty views.
Liberty             The hand-off views check. It requires each view's supply and temperature to equal
                    those of its corner's cells, and the clock-to-output of every output to fall from
                    slow to typical to fast. The slice's views time the slices in the top's sign-off
                    at each corner, and the top's summary confirms by checksum that they are the
                    files it read. The top's views are read by no other check.
Netlist             The gate-level chain-shift, netlist BIST and four-state runs, the scan-chain and
                    cell-mix target scripts and the scan description read this file. Sign-off writes
                    its own netlist from the same routed DEF and proves it equal to the synthesized
                    netlist (``equiv``).
SPEF                The hand-off SDC check reads each file at its corner, in every mode. Sign-off
                    extracts its own parasitics from the same rules and does not read these files.
                    ``make handoff-spef`` compares each file with sign-off's extraction of its
                    corner (section 1.7).
SDC                 The hand-off SDC check of section 1.4. The committed constraints that it is
                    written from are judged by sign-off's ``sdc``, ``constrained`` and ``exceptions``.
Scan description    Written from the routed netlist by ``make test-views``. The hand-off runs no
                    check of its own on it.
BIST description    Written from the BIST packages and control by ``make test-views``. The hand-off
                    runs no check of its own on it.
Spare map           Written from the routed DEF by ``flow/spare_map.py``, which fails on a spare
                    without a placement. The metal-only ECO stage reads it and refuses a patch that
                    changes the net of any output but a listed spare's. The floorplan check holds the
                    placed groups to their mix, share, spacing and keep-outs.
Sign-off summary    Written by ``make handoff-reports``, which fails on a missing source (section 1.6).
==================  ====================================================================================

1.4 Constraints
---------------

Each mode's SDC is the committed constraint file of that mode, read on the
routed database after one corner's parasitics and with that corner's
libraries, with the clock tree built, as sign-off reads it, and written out
resolved from the same session. Each corner has its own SDC, because the
clock reference latencies differ by corner. Input and output delays count
from the clock's arrival at a named register clock pin
(``-reference_pin``), the register nearest the mean clock arrival at that
corner, and the slow, typical and fast corners pick different registers.
A file must therefore be used only at its own corner.

The file holds SDC commands with literal values only. It sources no file
and reads no variable. Clocks are propagated.

Each file is then timed alone on the routed database at its own corner,
and its worst setup and hold slack must equal those of the committed
constraints within 0.1 ps. Any error fails the check, and so does any
warning but one. The accepted warning appears at the top in every mode
except capture, and says that case analysis on the slices' ``scan_en``
pins is not seen inside the slice's timing view. That view holds both the
shift and the functional arcs.

1.5 Estimates
-------------

All three SRAM kinds have a typical timing view only. They are the table
SRAM ``fakeram_256x128`` in the slice, and the action table
``fakeram_256x64`` and the descriptor store ``fakeram7_256x256`` at the
top. The figures below rest on these views and are estimates.

=========================================  =====================================================================
Figure                                     Basis
=========================================  =====================================================================
Sign-off slack of paths that touch an      SRAM delays at typical in every corner, derated by 10% early and late
SRAM, both levels, every corner
Hand-off SDC check slack on those paths    the same as sign-off
Liberty views of both levels at slow and   SRAM delays at typical without derate, since the views are written
fast, where an arc passes an SRAM          without derates and the reading level applies its own
=========================================  =====================================================================

The SRAMs have no layout in either GDS. Sign-off's DRC and LVS take them as
their LEF pins, and the chip must merge the memory macros' own layout.

1.6 Sign-off summary
--------------------

``make handoff-reports`` writes ``<level>_signoff.txt`` from the release
sign-off of the level and from the target scripts. It gives the verdict of
every check, the slack of every kind in each mode and corner, the IR drop,
the DRC and LVS results, and the flat-timing and target-script results. The
slice's summary keeps the target results that name a slice. The figures are
not repeated in this document.

The summary is written only from a complete and current set of sources. A
missing report or target result fails the run and leaves no summary. The
run also fails, with the reasons listed at the end of the summary, in the
cases below.

* Sign-off judged another GDS or routed DEF than the hand-off's, or at the
  top, other slice views.
* A target result is older than the level's routed DEF.
* A verdict, a check or a target result is not a pass.
* A SPEF comparison of section 1.7 is missing, failed, or is older than
  the routed DEF or than either SPEF file that it read.

1.7 Parasitics against sign-off's extraction
--------------------------------------------

``make handoff-spef`` compares each corner's SPEF with the one that the
level's sign-off run extracted for itself (``SS``, ``TT`` and ``FF`` for
slow, typical and fast), as both stand in the build. It also times the
routed level in the functional mode on each file with the corner's
libraries, one file a session, and reports the worst setup and hold slack
with each. The result of each level and corner goes to
``build/handoff/work/<level>/spef_compare_<corner>.txt``, and
``make handoff-reports`` copies its result lines into the level's summary.
Both files are read with their name maps and units, and names are compared
with their escapes removed. The comparison fails in the cases below.

================================  ===========================================================
Rule                              Limit
================================  ===========================================================
Nets in one file only             none, except a net with fewer than two terminals and no
                                  resistor, which has nothing to route
Terminals of a net in both files  equal
Total capacitance                 hand-off over sign-off from 0.97 to 1.12
Total of each net                 the sum of its capacitors, within 0.1%
Drivers without parasitics        in either timing session, only those of nets with fewer
                                  than two terminals
Worst setup and hold slack        reported, not judged
================================  ===========================================================

The only net in one file in run R12 is the slice's ``test_mode`` port,
which no cell reads. The router's file gives it the capacitance of its pin
shape, and sign-off's file leaves it out. Nets that neither file holds are
seen in the timing sessions, which list every driver without parasitics.
In R12 each of these drove a net of one terminal (unused full-adder carry
outputs, spare tie cells and the slices' unused outputs at the top).

The hand-off SPEF holds 6.8% more capacitance than sign-off's at the slice
and 7.6% more at the top, the same at every corner, because both extract
all three corners from the platform's one rules file. The two extractions
read that file differently. The router puts capacitance on the pin shapes
of cells and ports, about 0.01 fF a terminal, which sign-off's extraction
does not count. A least-squares fit over the slice's nets gives about
1.0 pF of its 3.9 pF excess to the terminals and the rest to wire
capacitance about 5% above sign-off's. Neither file includes pin
capacitance from the libraries (both are written with ``PIN_CAP NONE``),
and total resistance agrees within 1.4%. The split between grounded and
coupling capacitance differs far more than the total, because the router
keeps fewer couplings. With a coupling threshold of zero the router's
coupling came to 34.2 pF against sign-off's 34.8 pF at the slice, and its
total did not change. The timing sessions of the comparison count
couplings as ground, so the split does not move their slack.

Almost every net reads higher in the hand-off (99.0% of the slice's and
95.6% of the top's), so the ratio stays above 1 unless metal is missing.
The lower limit of 0.97 still allows a layout with more of the nets that
read lower, down to 0.71 at the top. The upper limit of 1.12 is one and a
half times the larger excess seen, rounded up, which leaves room for
another mix of pins and wire in a later layout. A file with every
capacitance doubled reads 2.135.

The totals of run R12 are given below. They are the same at every corner.

=========  ==============  ==============  ===================  ===================  ======
Level      Nets, hand-off  Nets, sign-off  Capacitance (pF),    Capacitance (pF),    Ratio
                                           hand-off             sign-off
=========  ==============  ==============  ===================  ===================  ======
slice      26,836          26,835          61.694               57.794               1.0675
top        21,096          21,096          55.304               51.393               1.0761
=========  ==============  ==============  ===================  ===================  ======

The worst functional slack of run R12 with each file is given below in ps.
Setup at slow differs by at most 1.4 ps and hold at fast by at most
1.2 ps between the two files.

=========  =========  ==============  ==============  =============  =============
Level      Corner     Setup,          Setup,          Hold,          Hold,
                      hand-off        sign-off        hand-off       sign-off
=========  =========  ==============  ==============  =============  =============
slice      slow       122.2           123.6           38.3           36.1
slice      typical    204.8           202.8           21.1           21.6
slice      fast       244.9           245.0           9.5            10.2
top        slow       59.5            58.5            34.3           34.3
top        typical    184.0           188.2           19.3           19.3
top        fast       237.5           234.3           10.0           11.3
=========  =========  ==============  ==============  =============  =============

2. Outline and pins
===================

Release 2.1, the 1.1 GHz speed grade, drops in where release 2.0 stands:
both levels keep release 2.0's outline, pin names, layers and positions,
supply pins, bumps and grid, and the project checks each level's LEF
against release 2.0's pin plan (``make check-pin-plan``). What changes for
the chip is the timing: release 2.1's Liberty views, SPEF files and
hand-off SDCs are written at a ``clk`` period of 908 ps, and the views and
SDCs of release 2.0 must not be mixed with its layout. Release 2.1 is
signed off at 908 ps only. The block's share of the key and result port
budgets shrinks to 428 ps in and 378 ps out, while the chip's side keeps
the specification's 450 ps and 500 ps (Maringa-ACL specification,
section 10), and test pins timed against ``clk`` get 363 ps.

Release 2.1.1 drops in where release 2.1 stands: the same RTL, synthesized
netlists, outline, pins, bumps, grid and constraints, on layouts whose
scan chains follow their clock gates and whose routed hold repair keeps
its cells (run R33). Its Liberty views, SPEF files and hand-off SDCs are
written from its own layouts at 908 ps, and those of release 2.1 must not
be mixed with them. The order of the flops on each scan chain differs from
release 2.1's, so scan patterns are made from release 2.1.1's routed
netlists; the chains' ports, counts and lengths do not change.

Release 2.1.2 drops in where release 2.1.1 stands: the slice is release
2.1.1's layout, and the top is laid out again, with the same outline,
pins, bumps, grid and constraints, from RTL that reads IDCODE version 10
(``0xAAC15001``, interface specification, section 10.1). The top's views,
SPEF files and hand-off SDCs are written from its own layout, and the
flops of the top's chains are ordered anew, so scan patterns are made from
release 2.1.2's routed netlists and chosen by its IDCODE.

Release 2.0 lays the slices out around a vertical spine, so its outline
and pin plan differ from those of releases 1.0 to 1.2. Release 2.0 does
not drop in where a 1.x release stands: the block is 44 um wider and
90 um lower, and the key and result pins sit at mid-height in a channel
8.1 um high instead of a spine 93 um high. The LEF of each level gives
the exact size.

=============  =====================  ===================  ==============================================
Level          Release 2.0 (um)       Releases 1.x (um)    Pins
=============  =====================  ===================  ==============================================
``acl_top``    438.912 x 429.300      394.956 x 518.940    signals on M4 to M7, supply on M9
``acl_slice``  191.268 x 208.440      191.268 x 208.440    signals on M4 (1.x: M3 and M5), supply on M6
=============  =====================  ===================  ==============================================

At the top, keys, ``clk`` and ``rst_n`` enter on the west edge and results
leave on the east edge, both within the 8.1 um channel between the north
and south slices, 210.60 to 218.70 um above the south edge. The TAP and
scan pins lie on the south edge within the spine, 193.43 to 245.48 um from
the west edge, and the north edge has no pins. The counts are given in
the Maringa-ACL specification, section 8.4. The top routes signals on M1
to M7 and its supply on M7 to M9, so chip signals cannot cross it. The
slice routes up to M6, and its ports lie on M4 in a window of its east
edge, 2 to 37 um from its south edge.

The chip's paths to and from the block must fit the port budgets, input
drive and output load given in the Maringa-ACL specification, section 10.
The top's hand-off SDCs hold these budgets.

3. Supply and IR drop
=====================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
grid is fed from bumps on M9 at a 50 um pitch, with the two rails offset by
half a pitch in both directions, and the chip's bump array must match that
grid.

The block's static IR drop is budgeted at 3% per rail, from its M9 bump
sites to the farthest cell, at 1.25 times the worse of its two workloads.
Sign-off judges the slice at 0.48% and the top at 1.92% at the workload's
power, as the Maringa-ACL specification, section 9, derives. The drop in
the package and bumps is not included and is the chip's.

4. Clocks
=========

The block has three clock inputs, listed below.

============  =============  ==================================================================
Clock         Frequency      Relation
============  =============  ==================================================================
``clk``       1.1 GHz        core clock, used while ``test_mode`` is low; 908 ps in release
                             2.1, 1.0 GHz in release 2.0 and earlier
``scan_clk``  400 MHz        used while ``test_mode`` is high, not related to ``clk``
``tck``       50 MHz         asynchronous to both
============  =============  ==================================================================

The four shift clocks are divided from ``scan_clk`` inside the block, and
no shift clock leaves it. ``test_mode`` is static. It selects the clock of
all five internal domains through plain gates, and must be changed only
while ``clk`` and ``scan_clk`` are held low to avoid a clock glitch.

5. Resets
=========

``rst_n`` resets the core and ``trst_n`` the TAP. Both are asynchronous,
active low, and each acts on its domain only. ``clk`` must run while
``rst_n`` is low, because the core registers reset synchronously. After
``rst_n`` rises the block clears its tables and raises ``in_ready`` within
the time given in the Maringa-ACL interface specification, section 9.

The recommended sequence at power-up is this:

1. Hold ``rst_n`` and ``trst_n`` low with ``test_mode`` low and ``clk``
   running.
2. Release ``trst_n`` and ``rst_n``, in either order.
3. Wait for ``in_ready`` before offering a beat.

``trst_n`` should be held low whenever the TAP is not in use.

6. Scan
=======

Scan uses the 41 ports ``scan_in`` and the 41 ports ``scan_out``, in the
order given in the Maringa-ACL interface specification, section 11. Each
slice has eight chains and the top nine of its own. The chains held 626 to
633 flops at sign-off (run R10), so a load takes about 6.3 us at the
100 MHz shift rate. The scan description of each level gives the chains
and the tester frame.

A scan test runs as follows:

1. With ``test_mode`` low, give ``scan_clk`` at least one rising edge,
   which clears the shift-clock divider. Then hold ``clk`` and
   ``scan_clk`` low and raise ``test_mode``.
2. Raise ``scan_en`` and run ``scan_clk``. The first ``scan_clk`` edge after
   ``test_mode`` rises starts ``shift_clk0``, and each shift takes four
   ``scan_clk`` periods.
3. For capture, lower ``scan_en``. With ``test_mode`` high ``rst_n``
   reaches the registers directly, and in capture both are timed against
   ``scan_clk``.
4. Before traffic, lower ``scan_en``, then ``test_mode``, and pulse
   ``rst_n`` with ``test_mode`` low, as the interface specification,
   section 11, gives. The clearing after that reset rewrites the descriptor
   store and the tables, which a shift leaves stale.

The SRAMs are disabled while ``scan_en`` is high and are not on any chain.
Capture runs on the 100 MHz shift clocks and is not an at-speed test.

7. Memory BIST
==============

BIST tests the 52 table SRAMs at speed and is run through the TAP with
``clk`` running and ``test_mode`` low. The instruction codes and the status
layout are given in the Maringa-ACL interface specification, section 10,
and the BIST description gives them for a tester. The test is run in these
steps:

1. Write the start no sooner than 18 ``clk`` cycles after ``rst_n`` rises.
   A start written earlier is ignored.
2. Load the instruction BIST_CTRL, shift a 1 into its data register and pass
   Update-DR. The block lowers ``in_ready``, lets accepted lookups finish
   and starts the test when the slices are idle.
3. Load BIST_STATUS and read its 53 bits until the done bit is 1. The
   fail bits of that read hold the result, one per table.
4. Assert ``rst_n``. The tables hold no rules after the test, and
   ``in_ready`` stays low until the reset.

Configuration packets that were not answered before the start get no
answer.

8. Known limits
===============

The limits that the chip team should know are these:

* Figures that rest on the typical-only SRAM views are estimates
  (section 1.5), and the SRAMs have no layout in the GDS.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and ran the DRC deck on a sample of
  the die's windows.
* The SPEF files hold 7 to 8% more capacitance than sign-off's own
  extraction, and fewer coupling capacitors (section 1.7).
* The descriptor store and the action table are not covered by BIST, and
  no SRAM is on a scan chain.
* BIST erases the rules, and ``rst_n`` is required after it.
* The IR budget covers the block only.
