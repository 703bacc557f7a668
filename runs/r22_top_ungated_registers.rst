..
   ===========================================================================
   r22_top_ungated_registers.rst
   The top's registers without a clock gate
   ===========================================================================

##############################################
R22: the top's registers without a clock gate
##############################################

The synthesis excerpt of the project's first synthesis gave 1,632 top
register bits with a late or untimed enable. Releases 1.0, 1.1 and this
release's builds report none (``tools/logs/synthesis.txt``), so this run
traced the top's ungated bits themselves, tried the largest groups, and
measured what gating them would save.

1. Ungated registers of release 1.1
===================================

Release 1.1's top synthesizes to 5,828 registers, of which 4,482 sit behind
763 inferred clock gates (synthesis summary of release 1.1's clean build, R16, and of a rebuild of
commit ``3b7f6f3``). The other 1,346 were traced in the synthesized netlist and
again in the placed one (``6_final.v``) from each clock pin back to a port.
Their clock passes no gate: 1,220 are on ``clk`` through the top's clock
mux, 122 on ``tck`` and 4 on ``scan_clk``. The spare cells' 32 flops are
left out.

Only plain enabled registers without a reset are gated. A register whose
synchronous reset is ``reset_n`` gets no gate, even with an enable, because
that reset passes the test-mode bypass (``acl_reset_mux``) and the
constraints cut every path from ``test_mode``. Synthesis does not count
these bits in its summary line at all. A small design confirmed it: the
same enable behind a reset from a register was gated, and behind the
bypass it was not, in every form tried.

The groups are given below. Power is the sum of the registers' rows of
release 1.1's ``instances.tsv`` (mW). The tree share splits each clock
buffer's power over the register clock pins that it finally reaches. It is
an estimate, and the 1,220 ``clk`` bits take 1.466 mW of the 3.464 mW in
tree buffers.

================  ===============================================  =====  ========  ===========
Unit              Class                                            Bits   Register  Tree share
================  ===============================================  =====  ========  ===========
u_rule_manager    slot states, enable, reset through bypass          512     0.622        0.615
u_rule_manager    translator outputs, no enable                      214     0.243        0.257
u_rule_manager    control, reset through bypass                       27     0.033        0.032
u_rule_manager    small set (source_index)                             2     0.002        0.002
u_result_merge    tag pipeline and merge register, no enable         152     0.253        0.183
u_result_merge    pipeline valids and answer control                  41     0.071        0.049
u_result_buffer   output register, enable reads out_ready             94     0.147        0.113
u_result_buffer   pointers and counts, reset through bypass           15     0.020        0.018
u_slice_port0..3  result index and BIST fail, no enable               76     0.096        0.092
u_slice_port0..3  key and update control, reset through bypass        32     0.047        0.040
u_ingress         credits, slots and valids                           21     0.034        0.025
u_slot_scheduler  phase                                                2     0.005        0.002
u_tap             TAP on tck                                         122     0.008        0.012
u_shift_divider   shift clock ring on scan_clk                         4     0.002        0.029
u_bist_control    BIST start and drain                                12     0.015        0.014
u_reset_stretch   reset stretch count                                  6     0.007        0.007
synchronizers     reset, trst, port, toggle and done                  14     0.017        0.017
Total                                                              1,346     1.621        1.507
================  ===============================================  =====  ========  ===========

2. Candidates
=============

Each candidate must leave every output equal in every cycle after reset.
The estimate takes 2.33 uW for each ``clk`` bit that stops (register and
tree share) and about 3.8 uW for each new gate. Duties come from the
sign-off activity of release 1.1 (``stage_valid[0]`` high 63% of cycles,
``piece[0]`` moving in 0.2%).

==============================  =====  ==========  ==========  =========
Candidate                       Bits   Estimated   Measured    Built
==============================  =====  ==========  ==========  =========
Slot states behind one gate      512   about 1.1   about 0.86  yes
Translator load a cycle later    214   about 0.4   about 0.36  yes
Tag pipeline by its valid        152   about 0.1   not built   no
Output register by fill           94   about 0.08  not built   no
==============================  =====  ==========  ==========  =========

Slot states. The states change only in reset, in ``INSERT_WRITE``,
``DELETE_STATE`` and ``COMMIT_WAIT``. A gate cell (``ICGx1``, as synthesis
uses) is placed in the rule manager with that enable. The enable comes from
the state register and ``reset_n`` alone, so it is early. Its test enable is
tied low like the inferred gates, and the scan swap connects ``scan_en`` to
it (seen in the placed netlist, where the router sized it to ``ICGx8DC``).

Translator. Its inputs move only with ``load_insert``, ``load_delete``,
``restart_piece`` and ``advance_piece``. A new register ``translator_load``
holds their OR, and is set in reset. The translator's output registers
load only while it is high. They then hold exactly what a load in every
cycle would give, from the second reset cycle on, so the commands to the
slices and ``destination_pieces`` are unchanged.

Tag pipeline. ``stage_tag``, ``lookup_tag_late`` and ``lookup_index`` are
read only behind their valid, so they could load with it. At 63% valid it
saves about 0.1 mW, below the 0.2 mW bar.

Output register. The out fields hold whenever ``fill`` is low, so ``fill``
is a timed enable. At the workload's rate it saves under 0.1 mW.

3. Results
==========

Both kept changes were built in a worktree of ``3b7f6f3`` with
``make top THREADS=4``. The synthesis summary before and after is given
below.

=======  ===========  ==========  ==========  =====================
Build    Clock gates  Gated bits  Registers   Cells, area
=======  ===========  ==========  ==========  =====================
Before   763          4,482       5,828       15,741, 6,156.0
After    799          4,696       5,829       15,963, 6,194.1
=======  ===========  ==========  ==========  =====================

The 512 slot states do not appear in that line, because their gate is
instantiated. The placed netlist has 5,208 gated register bits and 621
ungated ones (1,346 before).

The power of the sign-off check (``signoff run signoff/acl_top.toml --only
power -j 4 --out build/signoff/top_power``, after ``--only power`` on the
slice) is given below in mW.

===================  ========  ========
Figure               Before    After
===================  ========  ========
power_mw             10.480    9.180
clock_power_mw       4.765     4.239
sequential_power_mw  3.080     2.323
macro_power_mw       0.970     0.964
===================  ========  ========

By instance, the slot-state registers fell from 0.622 to 0.102 mW, the
translator registers from 0.242 to 0.002 mW and the tree buffers from
3.460 to 2.972 mW (253 to 236 buffers). The 36 new inferred gates take
0.020 mW and the slot-state gate 0.002 mW.

Timing after routing, from the build's own reports, is given below (ps).

============================  ======  ======
Check                         Before  After
============================  ======  ======
Setup, slow                   100.9   50.9
Hold, slow                    31.6    33.9
Hold, fast                    10.1    9.6
Hold, shift at fast           8.1     7.6
============================  ======  ======

The worst setup path after the change runs from ``in_valid`` to
``u_ingress/credits_used[4]``, which the change does not touch. The loss
is placement and was not looked into further.

``make bench`` and ``make bench-rps32`` passed 12 of 12 each on the changed RTL.

4. Decision
===========

Neither change is in release 1.2. The top already signs off at about 136
mW against its goal of 178.1 mW (R21), so the 1.3 mW do not decide the
goal, while both changes carry a risk that no check of the project
covers. The slot-state gate is a clock gate in the RTL in front of
registers, and the top's equivalence check (``make equivalence-top``)
ended inconclusive at 8 threads once the RTL held the two memory clock
gates (R21). It proves the top at the 6 threads that the flow now pins,
but whether it still does with a third RTL gate was not tried. The translator's load rests
on an argument over every writer of its inputs, checked by the two benches
alone. A gate held open changes power only, so each new enable term also
gives mutants that no output can see. Both stay open in the README with
these figures.

5. Not checked
==============

The top's power runs of section 3 did not add the slices' power (the note says
their power is only what Liberty states), so ``power_mw`` is the top's own
cells and its two SRAMs. The slices are unchanged.

The sign-off's mutant, gate-level and full checks were not run. The
enable terms added here can give mutants that no output sees (a gate held
open changes power only). ``make bench-slice`` was skipped because no
slice file changed.
