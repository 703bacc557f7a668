..
   ===========================================================================
   r19_power_breakdown.rst
   Where the power goes in releases 1.0 and 1.1
   ===========================================================================

##################################################
R19: where the power goes in releases 1.0 and 1.1
##################################################

Release 1.1 (commit ``0da235f``, run R16) signs off at 45.7 mW per slice
and 197.9 mW at the top, against 42.8 and 186.0 mW for release 1.0
(commit ``ad13027``, run R11). The next release must come at least 10%
below 1.1. This run splits both releases' sign-off power into groups and
units, assigns the rise from 1.0 to 1.1 to single instances, and measures
how often each SRAM is enabled in the sign-off workload.

Every figure comes from the sign-off power check: the typical corner,
extracted parasitics and the activity of the workload simulated on the
final netlist (38,174 ns at a 1 ns clock). ``flow/power_breakdown.py``
reads a level's sign-off folder (``power/instances.tsv``, the sign-off's
own register and clock lists in ``power/clocks.log``, ``report.json``) and
the kit's LEFs for cell sizes. It fails when a line of the table cannot be
read, a column is missing, or the groups do not add up to the report's
``power_mw`` within 1%. At the top, each slice's power is the slice run's
own ``power_mw``, as in sign-off. The commands of this run were as
follows, where R16 and R11 stand for those runs' sign-off folders.

.. code-block:: text

   python3 flow/power_breakdown.py R16/acl_slice --against R11/acl_slice --units --macro-clocks
   python3 flow/power_breakdown.py R16/acl_top --against R11/acl_top --units --macro-clocks \
       --block acl_slice=R16/acl_slice/report.json --against-block acl_slice=R11/acl_slice/report.json

1. Rebuild of release 1.0
=========================

Release 1.0's slice was rebuilt in a detached worktree of ``ad13027`` with
an empty build folder (``make slice THREADS=4``), and the sign-off power
check was run on it alone (``--only power -j 4``, 156 s). It needed no other
group. The rebuild repeats R11 exactly: its final DEF and its instance
table are byte for byte those of R11, and every power figure is equal.

.. code-block:: text

   PASS  power        3 of 3 items passed, 156 s
   figures: power_mw=42.761
   CTS-0018     Created 238 clock buffers.

The check that the script fails on bad input was run on broken copies of
R16's slice table. Each exits with status 1.

.. code-block:: text

   FAIL .../acl_slice: groups add to 42.883 mW, report gives 45.708 mW
   FAIL .../instances.tsv:93440: unparsed power value in 'hold5491  HB2xp67_ASAP7_75t_R  n/a ...'
   FAIL .../instances.tsv: missing columns leakage_w

``tests/flow/power_breakdown_test.py`` repeats these three cases on a
small made-up level.

2. Groups
=========

The groups are named by the flow's instance names and the sign-off's
lists. The clock tree holds the tree builder's buffers (``clkbuf_*``), the
clock gates are the ICG cells, and "clock, other" holds the other cells on
a clock net (the top's clock multiplexers). Registers come from the
sign-off's register list. Hold buffers are ``hold*``, port buffers
``input*`` and ``output*``, repair buffers ``rebuffer*`` and spares
``spare_*``. Fill, decap and tap cells draw no power. Cell area is the
LEF area of every standard cell but fill and tap, which equals the
report's ``cell_area_um2``.

The slice's groups are given below (mW, um2).

================  =========  =========  =========  =========
Group             1.0 (R11)  1.1 (R16)  Area 1.0   Area 1.1
================  =========  =========  =========  =========
SRAM macros       36.725     36.725     n/a        n/a
Clock tree        3.032      5.489      62.5       109.7
Clock gates       1.295      1.769      247.5      567.2
Sequential        1.182      1.194      1,828.1    1,828.1
Hold buffers      0.026      0.029      172.3      178.8
Port buffers      0.030      0.031      22.4       22.3
Repair buffers    0.208      0.188      177.3      188.8
Spares            0          0          0          29.5
Tie cells         0          0          0.4        0.4
Combinational     0.263      0.283      1,289.2    1,290.3
Total             42.761     45.708     3,799.5    4,215.0
================  =========  =========  =========  =========

Leakage is 1.702 mW (1.0) and 1.708 mW (1.1), of which the 13 SRAMs give
1.676 mW and the clock gates 0.021 and 0.026 mW. The top's groups are
given below (mW, um2). Its macros are the four slices and its own two
SRAMs, which draw 5.660 mW (1.0) and 5.659 mW (1.1).

================  =========  =========  =========  =========
Group             1.0 (R11)  1.1 (R16)  Area 1.0   Area 1.1
================  =========  =========  =========  =========
Four slices       171.045    182.831    n/a        n/a
SRAM macros       5.660      5.659      n/a        n/a
Clock tree        3.509      3.464      75.3       67.2
Clock gates       1.079      1.132      304.9      305.3
Clock, other      0.015      0.022      1.2        1.2
Sequential        3.059      3.076      2,125.8    2,125.8
Hold buffers      0.052      0.080      100.9      115.3
Port buffers      0.119      0.160      24.9       27.7
Repair buffers    0.965      0.970      245.2      243.2
Spares            0          0          0          23.6
Tie cells         0          0          3.1        3.3
Combinational     0.511      0.495      828.3      818.6
Total             186.014    197.889    3,709.6    3,731.0
================  =========  =========  =========  =========

The standard cells by threshold voltage are given below (fill and tap left
out; leakage in mW, area in um2). SLVT carries most of the standard-cell
leakage, but all of it is under 0.04 mW at either level. R16's SLVT shares
(2.3% and 1.2% at the slice) count cells, not area.

=========  ==================  ==================  ==================  ==================
Vt         Slice 1.0           Slice 1.1           Top 1.0             Top 1.1
=========  ==================  ==================  ==================  ==================
RVT        0.003, 91.6% area   0.003, 84.2% area   0.003, 84.6% area   0.003, 85.4% area
LVT        0.002, 3.9% area    0.006, 11.2% area   0.004, 8.9% area    0.004, 8.4% area
SLVT       0.020, 4.4% area    0.023, 4.5% area    0.033, 6.5% area    0.032, 6.3% area
=========  ==================  ==================  ==================  ==================

3. Units
========

The synthesis flattens most of the logic, so cells named at the level
itself, such as the clock tree, the repair buffers and the merged logic,
stand in their own row. The slice's units are given below (mW), with the
thirteen generate instances added together.

======================  =========  =========
Unit                    1.0 (R11)  1.1 (R16)
======================  =========  =========
g_table[*].u_table      36.725     36.725
Cells of the slice      3.781      6.254
g_table[*].u_channel    1.968      2.362
u_and_tree              0.256      0.335
u_encoder               0.011      0.011
u_bist                  0.010      0.011
u_engine                0.009      0.009
======================  =========  =========

The top's units are given below (mW).

======================  =========  =========
Unit                    1.0 (R11)  1.1 (R16)
======================  =========  =========
u_slice0 to u_slice3    171.045    182.831
Cells of the top        5.156      5.169
u_rule_manager          3.976      3.988
u_result_merge          3.348      3.348
u_slice_port0 to 3      1.339      1.383
u_result_buffer         0.576      0.583
u_ingress               0.514      0.522
Others                  0.059      0.066
======================  =========  =========

4. The rise from 1.0 to 1.1
===========================

In the slice, the SRAMs, the registers and the logic are unchanged, and
the whole 2.947 mW rise is in the clock network. Instances were matched by
name. The table below gives each group's change by kind (mW, um2).

==============  ==============================  =======  =========  ==========  =======
Group           Change                          Total    Internal   Switching   Area
==============  ==============================  =======  =========  ==========  =======
Clock tree      199 buffers added               +2.058   +0.863     +1.193      +52.2
Clock tree      19 buffers removed              -0.215   -0.101     -0.114      -5.0
Clock tree      219 buffers kept                +0.614   -0.003     +0.617      0
Clock gates     825 of 842 resized              +0.479   +0.528     -0.054      +319.7
Clock gates     17 kept                         -0.005   -0.002     -0.003      0
Sequential      5,014 kept                      +0.012   +0.012     0.000       0
Hold buffers    178 added, 946 resized          +0.003   +0.003     0.000       +6.5
Port buffers    9 resized                       +0.001   0.000      +0.001      -0.1
Repair buffers  518 added, 416 removed          -0.020   -0.001     -0.019      +11.5
Spares          240 added, tied off             0        0          0           +29.5
Combinational   101 added, 98 removed           +0.020   +0.003     +0.017      +1.1
Total                                           +2.947   +1.302     +1.639      +415.5
==============  ==============================  =======  =========  ==========  =======

The largest single contributors are added leaf buffers of the tree, such
as ``clkbuf_leaf_146_clk`` and ``clkbuf_leaf_122_clk`` at about +0.035 mW each.
No single instance outside the clock network changed by more than
0.004 mW.

The clock gates were resized from the plain ICG cells to the larger
``DC`` ones: 317 ``ICGx2_SL`` and 207 ``ICGx2_L`` became, among others,
281 ``ICGx5p33DC_L``, 155 ``ICGx8DC_SL`` and 125 ``ICGx4DC_L``. This adds
0.53 mW of their own internal power and 320 um2, the largest area item.
Their clock pins are larger too, so the tree that drives them carries more
load. To split the tree's switching, the load of its nets was taken from
the sign-off SPEF (TT, wire only) and the Liberty pin capacitances. The
estimate in mW is the load at 0.49 mW/pF (0.7 V, two edges a nanosecond).

=============================  =========  =========  =========  ===========
Load on the tree's nets (pF)   1.0 (R11)  1.1 (R16)  Change     About (mW)
=============================  =========  =========  =========  ===========
Clock pins of the 842 ICGs     2.108      5.046      +2.938     +1.44
Inputs of tree buffers         0.400      0.824      +0.424     +0.21
Wire                           0.938      1.290      +0.352     +0.17
Register and other pins        0.180      0.234      +0.054     +0.03
Clock pins of the 13 SRAMs     0.325      0.325      0          0
Total                          3.951      7.719      +3.768     +1.85
=============================  =========  =========  =========  ===========

The measured switching of the tree rose by 1.70 mW. The root net from the
``clk`` port is in the load but is charged to no instance, which accounts
for part of the 0.15 mW by which the estimate is higher. The nets behind the clock gates lost
0.23 pF of wire, which matches the gates' small switching fall.

So the rise has three parts. The larger clock-gate cells draw 0.47 mW
more themselves. Their larger clock pins add about 1.44 mW of switching
on the tree, with 0.17 mW more of tree wire. The 180 extra tree buffers
that drive the load draw 0.76 mW of their own internal power and about
0.21 mW at their inputs. Registers, hold cells, port buffers, spares and
repair add up to under 0.02 mW. The earlier estimate holds for area
(180 buffers of 0.262 um2 give 47.2 um2), and for the buffers' own internal
power (0.76 mW). It misses the 1.70 mW that the tree spends driving its
load, most of it the resized gates' clock pins, and the 0.47 mW and
320 um2 of the gates themselves. Why the gates were resized in 1.1 was not
traced.

At the top, the four slices give 11.786 mW of the 11.875 mW rise
(4 x 2.947 mW). The top's own cells rose by 0.089 mW: hold buffers
+0.028 (228 more), port buffers +0.041, clock gates +0.053 and the
sequential group +0.017, clock multiplexers +0.007 and repair buffers
+0.005, less 0.045 in the clock tree (31 fewer buffers), 0.016 in the
logic and 0.001 in the SRAMs.

5. SRAM access rates
====================

Each SRAM's clock pin is charged 1.345 pJ on every rising and every
falling edge, whether or not ``ce_in`` is high (the macro Liberty copies
in the sign-off folders). With the free-running clock that is 2.690 mW a
macro. The access rate is the share of the workload with ``ce_in`` high,
from the static probability of that pin in the sign-off's activity. Gating
each macro's clock with ``ce_in`` would charge the clock pin only in
enabled cycles. The table below gives the clock-pin power of R16 per
macro type (mW).

====================================  =====  ============  =======  =======  =======
Macro                                 Count  Access (%)    Today    Gated    Saving
====================================  =====  ============  =======  =======  =======
Tables, fakeram_256x128 (slice)       13     67.7 to 71.7  34.970   24.222   10.748
Action table, fakeram_256x64          1      24.6          2.690    0.662    2.028
Descriptor store, fakeram7_256x256    1      0.9           2.690    0.024    2.666
====================================  =====  ============  =======  =======  =======

The tables are ``g_table[0..12].u_table/u_ram``, the action table is
``u_result_merge/u_action_ram/u_ram`` and the descriptor store
``u_rule_manager/u_descriptor_ram/u_ram``. The clock pins draw 76% of the
slice's 45.7 mW. Gating would save at most 10.7 mW a slice (23.5%) and
47.7 mW at the top (4 x 10.748 + 4.694, 24.1% of 197.9 mW). R11 gives the
same access rates and clock-pin power, since the workload and the macros
did not change.

6. Not checked
==============

The saving from gating is what the sign-off's Liberty charges. A real
memory would likely draw less on a disabled cycle than this model does.
The saving also leaves out the gating cells' own power and the timing of
``ce_in`` into a clock gate. The access rate equals the share of cycles
only if ``ce_in`` changes at clock edges, which was not checked. The split
of the tree's load was computed for this run from the SPEF and Liberty by
a script that is not kept in the project, and uses one supply and
frequency for every net. Only the typical corner and the sign-off workload
were used, and glitch power is not counted. Only release 1.0's slice was
rebuilt; its top was taken from R11 as it stands. The cause of the clock
gates' resizing in 1.1 was not looked for in the 1.1 flow logs.
