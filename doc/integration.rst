..
   ===========================================================================
   integration.rst
   Notes for placing and connecting the block in the chip
   ===========================================================================

#############################
Maringa-ACL integration notes
#############################

Maringa-ACL (``acl_top``) is one ACL stage of the firewall and switch chip,
which places 16 of them. It is a hard block in the ASAP7 PDK with four
placed slices, 54 SRAMs and one supply pair. Its ports and behaviour are
given in the Maringa-ACL interface specification, and its structure and
budgets in the Maringa-ACL specification.

No view has been built or signed off yet. The figures below are planned or
estimated, as marked.

1. Views
========

The Makefile builds the views below from a clean checkout. They are build
outputs and are not kept in the repository.

=============  ================================  ===============================================
View           Level                             Content
=============  ================================  ===============================================
GDS            ``acl_top``, ``acl_slice``        Layout, with the slices merged into the top
LEF            ``acl_top``, ``acl_slice``        Outline, pins, obstructions and supply pins
Liberty        ``acl_top``, ``acl_slice``        One per corner, SS (0.63 V, 100 C) and FF
                                                 (0.77 V, 0 C)
Netlist        ``acl_top``, ``acl_slice``        Verilog with the scan chains stitched
SPEF           ``acl_top``, ``acl_slice``        Parasitics of the routed layout
SDC            ``acl_top``                       One per mode (``func``, ``shift``, ``capture``
                                                 and ``mbist``)
=============  ================================  ===============================================

The SRAM macros have a typical-only timing view, which sign-off derates by
10%. Block timing in the Liberty views rests on it and is an estimate.

2. Outline and pins
===================

The outline is 395 x 526 um (estimated), fixed at RTL freeze from the
slice's starting utilization. Keys, ``clk`` and ``rst_n`` enter on the west
edge and results leave on the east edge, both within the height of the
spine at mid-height. The TAP and scan pins lie on the south edge, and the
north edge has no pins. The counts and planned layers are given in the
Maringa-ACL specification, section 8.4. The block routes signals on M1 to M7
and its supply on M7 to M9, so chip signals cannot cross it.

The chip's paths to and from the block must fit the port budgets, input
drive and output load given in the Maringa-ACL specification, section 10.

3. Supply and IR drop
=====================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
grid is fed from bumps on M9 at a 50 um pitch, with the two rails offset
by half a pitch in both directions, and the chip's bump array must match
that grid.

The block's static IR drop is budgeted at 3% per rail, from its M9 bump
sites to the farthest cell, at 1.25 times the worse of its two workloads.
Its split between the slice and the top, and the estimated power, are given
in the Maringa-ACL specification, section 9. The drop in the package and
bumps is not included and is the chip's.

4. Clocks
=========

The block has three clock inputs, listed below.

============  =============  ==================================================================
Clock         Frequency      Relation
============  =============  ==================================================================
``clk``       1.0 GHz        core clock, used while ``test_mode`` is low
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

Scan uses the 38 ports ``scan_in`` and ``scan_out``, in the order given in
the Maringa-ACL interface specification, section 11. The chain counts can
change at first synthesis to balance the chains. Each chain holds about
700 flops (estimated), and a load takes about 7 us at the 100 MHz shift
rate.

A scan test runs as follows:

1. Hold ``clk`` and ``scan_clk`` low and raise ``test_mode``.
2. Raise ``scan_en`` and run ``scan_clk``. The first ``scan_clk`` edge after
   ``test_mode`` rises starts ``shift_clk0``, and each shift takes four
   ``scan_clk`` periods.
3. For capture, lower ``scan_en``. With ``test_mode`` high ``rst_n``
   reaches the registers directly, and in capture both are timed against
   ``scan_clk``.

The SRAMs are disabled while ``scan_en`` is high and are not on any chain.
Capture runs on the 100 MHz shift clocks and is not an at-speed test.

7. Memory BIST
==============

BIST tests the 52 table SRAMs at speed and is run through the TAP with
``clk`` running and ``test_mode`` low. The instruction codes and the status
layout are given in the Maringa-ACL interface specification, section 10.
The test is run in these steps:

1. Write the start no sooner than 16 ``clk`` cycles after ``rst_n`` rises.
   A start written earlier is ignored.
2. Load the instruction BIST_CTRL, shift a 1 into its data register and pass
   Update-DR. The block lowers ``in_ready``, lets accepted lookups finish
   and starts the test when the slices are idle.
3. Load BIST_STATUS and read its 53 bits until the done bit is 1.
4. Read the fail bits, one per table.
5. Assert ``rst_n``. The tables hold no rules after the test, and
   ``in_ready`` stays low until the reset.

Configuration packets that were not answered before the start get no
answer.

8. Known limits
===============

The limits that the chip team should know are these:

* No level has been built or signed off, and the figures here are planned
  or estimated.
* The descriptor store and the action table are not covered by BIST, and
  no SRAM is on a scan chain.
* BIST erases the rules, and ``rst_n`` is required after it.
* The scan chain counts can change at first synthesis.
* The IR budget covers the block only.
