..
   ===========================================================================
   r20_clock_tree_cause.rst
   Cause of the slice clock tree's size swings
   ===========================================================================

############################################
R20: the slice's clock tree at its cause
############################################

The slice's clock tree had 238 buffers in release 1.0 (R11), 273 once the
spares got their keep-outs, and 418 in release 1.1's final layout (R15).
This run read the tree builder's logs and layouts of these builds, reran
the tree stage alone on their saved placements (``3_place.odb``, which
gives the flow's tree to the buffer), and then rebuilt the slice of this
release with each change below. The cause of the 418 tree was found and
mended. The repeat test, one spare group moved by one row, still moves the
buffer count by more than 10% in every variant tried, so it stays open.

1. Cause
========

The large trees are not larger at the top but at the leaves. The tree
stage on saved placements gave the following.

=====================================  =======  ======  =====  =================
Tree stage on                          Buffers  Leaves  Depth  Slew at registers
=====================================  =======  ======  =====  =================
1.0, flow                              238      189     6-10   44.0 ps
1.1 with keep-outs, flow               273      238     7-10   40.4 ps
1.1 final, flow                        418      325     7-11   35.5 ps
1.1 final, spares taken out            381      321     n/r    35.6 ps
1.1 final, no SRAM lead                233      200     7-8    38.1 ps
1.1 final, skew limit 53 ps            191      n/r     n/r    45 ps
=====================================  =======  ======  =====  =================

In the 418 tree the builder sized nearly all of the 842 inferred clock
gates up from ICGx1 to the DC gates (281 ICGx5p33DC, 155 ICGx8DC, 125
ICGx4DC), where the 238 tree has mostly ICGx2. Their 5.9 fF clock pins
load the leaves, so each leaf drives 4.35 pins against 5.9 to 6.7, and the
clock gates' pins alone took 2.9 pF more of the tree's load (R19). The
builder does this when it cannot meet its skew limit. It builds the SRAMs'
40 ps lead as skew, keeps a reserve of 23 to 29 ps for routing, and had a
limit of 25 ps, which it says itself once the lead is taken away.

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 44 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose (they mostly
   add less), which takes up the limit of 25 ps. A limit of about 53 ps
   leaves room.

Whether the reserve fell under the limit decided between a 240 and a 415
tree, and the spares moved it only through the registers' placement:
taking them out of the 1.1 placement left 381 buffers.

2. Fix
======

The slice's skew limit is now the lead plus the 25 ps by which registers
may differ, 65 ps. The memory clock gates are held at their size through
the tree (specification, section 4.5), since in one trial the builder
sized them down to ICGx1 with a buffer behind each. The leaves aim at
45 ps, the slew of release 1.0's tree and well inside sign-off's 60 ps,
where the libraries' pace gave 37.5 ps eased wherever rows lacked room.

The slice of commit ``f01ca91`` built as follows. The base is before the
gates of this release's SRAM clocks were added, with its 25 ps limit.

=========================  ============  ============
Figure                     3b7f6f3       f01ca91
=========================  ============  ============
Tree buffers               243           198
Leaf buffers               210           179
Latency at SS (ps)         261.3-314.0   251.3-303.6
Skew with the lead (ps)    52.7          52.3
Setup, SS (ps)             +131.1        +111.6
Hold, FF (ps)              +9.2          +11.5
Shift hold, FF (ps)        +7.6          +9.5
Hold buffers               2.62%         3.65%
=========================  ============  ============

Clock power at sign-off is given in the release record (R21).

3. Repeat test
==============

Spare group ``spare_01_02`` was sought one row higher
(``SPARE_SHIFT=spare_01_02`` with the spares stamp removed, a test setting
of the spare stage) and the slice rebuilt. Each variant was built on the
same placement before and after the move.

===========================================================  =====  =======  ======
Variant                                                      Base   Shifted  Change
===========================================================  =====  =======  ======
Limit 25 ps (3b7f6f3)                                        243    270      +11%
Limit 53 ps                                                  197    244      +24%
Limit 65 ps, memory gates and their outputs held             217    194      -11%
Limit 65 ps, memory gates held                               243    199      -18%
Limit 65 ps, memory gates held, leaves aimed at 45 ps        198    174      -12%
Limit 65 ps, every clock gate held                           1,081  1,059    -2%
===========================================================  =====  =======  ======

No variant with a tree near 238 moves by 10% or less, so the repeat target
stays open with its best figure of 11%. The variant with the outputs held
kept its macro pins out of the tree (CTS-0940 timed them as ideal), and
the one with every gate held buffered under each ICGx1 gate, so neither
was taken. The remaining swing lies in the builder's choice of clock-gate
sizes and leaf clusters, which moves with the registers' placement. The
shipped variant is the last but one.

4. Not checked
==============

The stage-only trials on the 1.1 placement did not read every depth and
leaf count (n/r above). Clock power was not taken from sign-off for the
shifted builds, and the shifted builds were not signed off.
