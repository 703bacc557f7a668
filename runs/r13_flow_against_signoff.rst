..
   ===========================================================================
   r13_flow_against_signoff.rst
   Flow timing against sign-off, and flat hold against the slice views
   ===========================================================================

####################################################################
R13: flow timing against sign-off, and flat hold against the views
####################################################################

Every figure in this record comes from the databases, views and reports of
run R10, copied into a build folder of their own. The flow's routed-timing
sessions were run again on the copied routed databases of both levels at 4
threads, and flat timing was run again in the variants described in
section 2. Sign-off was not run. Its figures are those of its R10 reports
(``timing/MODE/CORNER`` and ``parasitics``), and slack is in ps.

1. Flow timing against sign-off
===============================

1.1 The figures compared
------------------------

The flow's slow-corner setup slack of +85.3 ps quoted in R10 was read on
the first rebuild of that series, before the port-register regions were
removed after placement. On the routed top that sign-off judged, the
flow's own report read +53.0 ps against sign-off's +57.8 ps, so the flow
was 4.8 ps pessimistic rather than 27.5 ps optimistic. Both worst paths
run from ``in_data[126]`` to ``u_ingress/credits_used[4]``. The table
below sets them side by side in func mode at SS, before and after the fix
of section 1.3.

==================================  ===============  ===============  ===============
Item                                Flow, R10        Flow, fixed      Sign-off
==================================  ===============  ===============  ===============
Launch reference register           A                B                C
Launch clock arrival (late)         459.5            455.7            456.1
Input delay                         450.0            450.0            450.0
Port to D (cells and wires)         375.3            375.8            375.9
Data arrival                        1284.8           1281.5           1282.0
Capture clock arrival (early)       389.5            392.1            391.9
Uncertainty                         30.0             30.0             30.0
Reconvergence credit                0.0              0.0              0.0
Library setup                       21.8             22.1             22.1
Slack                               +53.0            +58.5            +57.8
==================================  ===============  ===============  ===============

The reference registers are ``u_result_merge/stage_tag[1][10]`` (A),
``u_rule_manager/u_queue/destination_length[3][0]`` (B) and its neighbour
``destination_length[3][1]`` (C).

Both sides derate cells and wires by 0.95 early and 1.05 late, read the
same libraries, use one set of RC rules at both corners and time the same
clocks, so corners and clocks play no part. Two causes remain.

1.2 Causes
----------

The port budgets come first. The SDC takes the register nearest the mean
clock arrival as the reference of each port budget, and measures the
arrivals while it is read. The flow read the SDC before it extracted the
wires, so the reference was chosen on a tree without wires, where
``stage_tag[1][10]`` lay nearest a mean of 277 ps. With the wires that
register arrives 6.4 ps after the mean of 422 ps. Sign-off reads its own
extraction first and takes ``destination_length[3][1]``, which lies at
the mean.

The extraction comes second. The flow extracted with the router's own
extractor, and sign-off extracts in OpenROAD from the DEF with a
resistance on every via. The router's SPEF has 7.6% more capacitance in
all (55.30 pF against 51.39 pF) and 1.3% less resistance. The nets of the
worst path show the same pattern, as the lines below give for a few of
them (router first, then sign-off).

.. code-block:: text

   net                        C1 fF     C2 fF    R1 ohm    R2 ohm
   clk                        7.345     7.062     908.8     911.6
   clknet_2_0_0__06245_      22.713    23.536    2590.7    2601.4
   clknet_leaf_108__06245_    5.174     4.357    2027.6    2068.9
   net957                     6.349     5.885     791.3     797.0
   net3850                    7.052     7.500    1017.3    1028.2

With the SDC read after the router's wires the top read +59.5 ps, 1.7 ps
better than sign-off, and hold near the worst path read up to 5.9 ps
better than sign-off at SS and 5.6 ps at FF. That is the extraction's
share.

1.3 Fix
-------

The routed-timing step now extracts each level in OpenROAD from its
``6_final.def``, with each cut layer given the platform's via resistance
(``flow/extract_routed.tcl``), and both corner sessions read that SPEF
before the SDC (``flow/load_stage.tcl``). The SPEF equals sign-off's net
for net on both levels. The top's placed-stage report was run again and
did not change. The table below gives the func-mode worst slack of the flow
before the fix, after the first step (wires ahead of the SDC, router's
extraction), after both steps, and of sign-off.

=======  ===========  ==========  ==========  ==========  ==========
Level    Corner       R10 flow    Step 1      Fixed       Sign-off
=======  ===========  ==========  ==========  ==========  ==========
top      SS setup     +53.0       +59.5       +58.5       +57.8
top      SS hold      +34.3       +34.3       +34.3       +34.3
top      FF setup     +240.0      +237.5      +234.3      +254.2
top      FF hold      +10.0       +10.0       +11.3       +11.3
slice    SS setup     +126.0      +122.2      +123.6      +123.4
slice    SS hold      +38.3       +38.3       +36.1       +36.1
slice    FF setup     +244.9      +244.9      +245.0      +252.5
slice    FF hold      +9.5        +9.5        +10.2       +10.2
=======  ===========  ==========  ==========  ==========  ==========

The fixed flow was also compared with sign-off at every endpoint of the
top (14,158 setup and 14,066 hold), from sign-off's slack lists. The
differences, flow minus sign-off, are below, followed by the project's
routed check on the fixed top's reports.

=====================  =================  =================  =================
Paths                  Setup SS           Hold SS            Hold FF
=====================  =================  =================  =================
register to register   at most +0.8       at most +1.0       at most +0.4
from an input port     at most +0.7       at most +0.9       at most +0.9
to an output port      -18.8 to -56.2     -18.7 to -56.2     -9.0 to -33.2
=====================  =================  =================  =================

.. code-block:: text

   PASS  slow setup slack 58.5 ps
   PASS  slow hold slack 34.3 ps
   PASS  fast setup slack 234.3 ps
   PASS  fast hold slack 11.3 ps

1.4 Remaining differences
-------------------------

The worst setup at SS reads 0.7 ps better than sign-off. The two timers
compute delays a little differently on the same wires, and the flow's
reference register is the neighbour of sign-off's, 0.4 ps earlier.

The flow reads every path to an output port 9 to 56 ps worse than
sign-off. For an output budget the router's timer takes the reference
register's early arrival with the reconvergence credit of the shared tree,
and sign-off's timer takes its late arrival with no credit. This is why
the worst FF setup reads +234.3 ps against +254.2 ps (``out_tag[7]``) in
the top, and +245.0 ps against +252.5 ps (``scan_out[7]``) in the slice.
The flow errs on the safe side here and was left so.

The routed report times func mode only. A trial session of the fixed flow
in shift mode read FF hold +2.6 ps on ``in_data[73]``, where sign-off's
worst reads +9.3 ps and that path +26.1 ps. On the divided shift clocks the
router's timer gives no reconvergence credit between a port's reference
register and the capture register. OpenROAD's timer, which sign-off runs,
gives 24.2 ps there, as a session of this run on sign-off's database
showed. The flow is again the pessimistic side.

2. Flat hold against the slice views
====================================

2.1 The path compared
---------------------

Flat timing gave +0.4 ps of hold in shift and capture at FF, from
``rst_n`` to ``u_slice1/reset_n$_DFF_P_``. The top's sign-off, reading the
slice's views, gives that path +11.9 ps at ``u_slice1/rst_n``. Its worst
hold of +9.3 ps is on a chain path inside the top. The two readings of the
same path are set side by side below, the views as the router's timer
reads them with sign-off's wires (sign-off itself gives 11.9 ps).

=============================================  ==============  ==============
Item (FF, shift)                               Flat            Views
=============================================  ==============  ==============
``rst_n`` to the slice pin, from its budget    219.6           220.1
Clock at the buffer ahead of the slice pin     212.4           211.8
Clock from that buffer to the register         174.6           in the view
Data from the slice pin to D                   76.6            in the view
Register hold                                  -8.3            in the view
View hold constraint, with 6.1 ps of wire      n/a             78.7
Slack                                          +0.4            +12.1
=============================================  ==============  ==============

Without derates the clock takes 166.3 ps and the data 80.6 ps, so the
slice needs 77.4 ps (latency plus the register's hold, less the data),
and the view's constraint equals that to within 1.3 ps. Flat timing
derates the latency late and the data early, which takes 8.3 ps and
4.0 ps more. The views are written with the derates unset, so the 12.3 ps
of on-chip variation inside the slice is missing from every hold check at
a slice pin. The cause is confirmed.

2.2 Every mode
--------------

Flat timing was run again with the derates of every cell and net inside
the four slices set to 1.0, and the top's derates kept. The worst
top-to-slice hold paths at FF are below, with the views' figure from
sign-off at the slice pin.

=========  ==================================================  ========  ==================  ========
Mode       Path                                                Flat      Without slice OCV   Views
=========  ==================================================  ========  ==================  ========
func       ``u_slice_port0/key_data[67]`` to ``u_slice0``      +43.2     +54.6               +54.9
func       ``u_slice_port2/key_data[11]`` to ``u_slice2``      +46.7     +58.3               +57.9
func       ``u_slice_port0/upd_lo[97]`` to ``u_slice0``        +46.8     +58.6               +58.7
shift      ``rst_n`` to ``u_slice1``                           +0.4      +12.7               +11.9
shift      ``scan_in[28]`` to ``u_slice3``                     +3.6      +15.0               +12.7
shift      ``scan_in[12]`` to ``u_slice1``                     +7.6      +19.1               +17.0
shift      ``rst_n`` to ``u_slice0``                           +12.1     +24.7               +22.0
=========  ==================================================  ========  ==================  ========

Capture mode gives the same paths and figures as shift, and mbist the
same as func.

Without the slices' derates, flat timing agrees with the views to within
2.7 ps on each of these paths. Over all top-to-slice hold endpoints at FF
(1,476 in func, 24,888 in capture) the derates take 12.2 ps at the median
(15.6 ps in capture) and 20.8 ps at most, and at most 13.1 ps on the paths
within 30 ps of the worst. At SS they take 21.4 ps at the median and
35.0 ps at most, where these paths have 120 ps of hold slack or more.

2.3 Chain budgets in flat timing
--------------------------------

The chain ports of phases 1 to 3 are timed against ``shift_clk1`` to
``shift_clk3``. At the top with slice views no register of the top runs on
those clocks, so their budgets count from the phase clock itself. Flat
timing sees the slices' registers, and its budgets count from one inside
the slice (``u_slice3/g_table[8].u_channel/u_misr/signature[5]`` for
``shift_clk3``), 187 ps after the edge that the top with views counts
from. Flat timing therefore read ``scan_in[28]`` to ``u_slice3`` as
+169.3 ps. The shift and capture rows above count these budgets as the top
with views does, by setting them again after the SDC in the flat session.

2.4 Budget for the slice inputs
-------------------------------

The slice's input -min budget must cover the on-chip variation that the
views leave out. That is 12.3 ps on ``rst_n`` into ``u_slice1`` at FF,
13.1 ps at most on the top-to-slice paths within 30 ps of the worst, and
20.8 ps on any top-to-slice path at FF. Note that the slice's own hold
check of ``rst_n`` reads +31.3 ps at FF, and of ``scan_in[4]`` +23.5 ps. A
budget lowered by less than that slack adds no delay inside the slice. The
slice adds the 12.3 ps on ``rst_n`` only once its budget falls by the slack
and the gap together, about 44 ps.

3. Not checked
==============

Sign-off was not run on the fixed flow's output, and the flow change was
run only on the copied R10 databases, not through a rebuild, so placement
and repair are as in R10. During repair after the tree the flow still
chooses its port-budget references on estimated wires. The abstracts and
the hand-off SPEF files still come from the router's extraction (6.7% more
capacitance than sign-off's on the slice). Flat timing reads the router's
SPEF files of both levels, and its script was not changed for the chain
budgets of section 2.3. The endpoint comparisons and the flat variants
were made with session scripts that the project does not keep.
