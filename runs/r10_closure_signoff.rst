..
   ===========================================================================
   r10_closure_signoff.rst
   Closure fixes and whole sign-off of both levels
   ===========================================================================

##################################################
R10: closure fixes and whole sign-off
##################################################

After R08 the locked limits gained the outline as a die-area goal at each
level. The top's ``[[retimed]]`` entry, the placement of the port registers
beside the slice windows (review finding R11), the BIST status read, the
surviving mutants and the reset tests were then taken up. Both levels were
rebuilt with ``make all`` at 8 threads and seed 1 and signed off with
``--record`` at ``-j 8``, the slice first. The top's first run of this
series failed one check, which is described in section 3.

1. RTL comparison without a retimed entry
=========================================

With the ``[[retimed]]`` entry taken out, ``signoff run --only rtl`` on the
R07 top failed (6 minutes).

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 361 s
         fail registers: 397 of 5830 registers' next states differ from the RTL: u_rule_manager.destination_port_high[0], ...
         fail macros: 9 of 1690 macro inputs differ from the RTL: u_rule_manager.u_descriptor_ram.u_ram/addr_in[0], ...
         note: 64 registers of the final netlist have no partner: u_rule_manager.u_queue.arguments[0][100], ...

Every unpaired and differing point traced back to one array. The
configuration queue stored its argument words as ``logic [103:16]
arguments [4]``. Synthesis kept the declared bit numbers (16 to 103), while
the comparison's RTL reader maps the array as a memory and numbers each
word's bits from 0. Bits 88 to 103 of each word therefore had no partner,
the other 72 bits of each word were paired with bits 16 places away, and
every register fed from them (the rule fields, the descriptor address, the
answers in the result merge) differed. No register was constant, unread,
merged or moved by synthesis.

The words are now declared ``[87:0]``, which changes no logic. The check
then proved all 5,824 registers and 97 outputs equal to the RTL with no
point left to random runs, and the entry was removed. ``make
equivalence-top`` is therefore no longer needed in CI.

2. Port registers beside the slice windows
==========================================

The new flow check of R11 measures, after global placement, the Manhattan
distance from each register of a slice's port unit to that slice's port
window, against the specification's 60 um. The R07 top failed it.

=====  ==============  ============  ===========
Slice  Broadcast (um)  Result (um)   Reset (um)
=====  ==============  ============  ===========
0      36.3            34.9          9.7
1      73.6            58.9          13.8
2      43.7            146.1         134.0
3      65.0            137.6         27.6
=====  ==============  ============  ===========

The placer had pulled the top copies of the east slices towards the merge
at the spine centre. The floorplan now draws a region 20 um deep in front
of each window, as wide as its pin span, and puts every register of that
slice's port unit (402 each) in it. Every register then lies within
19.9 um of its window after global placement, and within 19.8 um on the
routed top. The flow's own slow-corner setup slack of the routed top rose
from +26.6 to +85.3 ps on the first rebuild.

3. Placement check on the routed top
====================================

The first whole sign-off of the top in this series (32 minutes) failed only
``placement``.

.. code-block:: text

   ERROR placement    3 of 4 items passed, 19 s
         error legal: check_placement gave no verdict
   (placement/legal.log) RESULT 1 vector::_M_range_check: __n (which is 1062) >= this->size() (which is 350)

The check's legality command stops with a range error on a database that
holds regions. On a copy of the same database with the four regions and
groups removed it reported the placement clean. The top's post-tree hook
now removes the regions after the last legalization of placement, and the
registers keep their places.

4. BIST status read and BIST lengths
====================================

The netlist BIST run showed that a TAP status read at the ``tck`` edge at
which the synchronized done first read 1 returned the fail bits from
before their copy, so a tester that polled for done could read a failed
table as passing. The status now reports done from the stage after the
copy. The interface specification, section 10.3, now states the BIST times
exactly, and the bench checks them through the TAP (in the sign-off runs)
and at ``clk`` resolution inside the design (in the ``make bench`` runs).
The four mutants that only changed the BIST or drain length are now
caught.

5. Whole sign-off
=================

Both levels gave SIGNOFF PASS, with the locked die-area goals met. The
slice's figures are those of R07, since its layout did not change.

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   acl_slice figures: synth_cells=19372 die_area_um2=39868 cell_area_um2=3799.5 power_mw=42.761 setup_slack_ns=0.12343 hold_slack_ns=0.008162
   acl_top figures: synth_cells=15811 die_area_um2=2.0496e+05 cell_area_um2=3709.6 power_mw=186.01 setup_slack_ns=0.057814 hold_slack_ns=0.009301

The slice took 11.3 minutes and the top 32.4 minutes. The top's worst
slacks by mode are below, in ps.

========  ==========  =========  ==========  =========
Mode      Setup SS    Hold SS    Setup FF    Hold FF
========  ==========  =========  ==========  =========
func      +57.8       +34.3      +254.2      +11.3
shift     +199.8      +32.3      +756.0      +9.3
capture   +112.5      +32.3      +756.0      +9.3
mbist     +57.8       +34.3      +254.2      +11.3
========  ==========  =========  ==========  =========

The worst setup path is now ``in_data[126]`` to the ingress credit count
(R07: +91.8 ps). The top's IR drop is 1.61% against 1.92%, and its power
186.0 mW, both estimates where they rest on the typical-only SRAM views.

The mutants check caught 29 of 30 and 20 of 20 in the slice, and 30 of 30
and 19 of 20 at the top. The survivors are ``upd_hi_q[9]`` inverted in the
slice and ``clear_address[7]`` inverted in the rule manager, both claimed
equivalent at the ports.

6. Project scripts
==================

``make targets`` passed all seven scripts. Flat timing met every mode.

========  ==========  =========  ==========  =========
Mode      Setup SS    Hold SS    Setup FF    Hold FF
========  ==========  =========  ==========  =========
func      +48.5       +34.3      +226.8      +9.5
shift     +177.0      +27.1      +752.4      +0.4
capture   +71.1       +27.1      +752.4      +0.4
mbist     +48.5       +34.3      +226.8      +9.5
========  ==========  =========  ==========  =========

The flat hold slack of +0.4 ps in shift and capture at FF is from
``rst_n`` to the register inside ``u_slice1`` that takes its reset. It is
met, but with less than the 4 to 6 ps by which flat hold inside a block
has been seen to fall below the block's own figure.

.. code-block:: text

   TARGET scan_chain_balance 0.8% from a mean of 628.0, 626 to 633 flops (limit 5) PASS
   TARGET acl_top_hold_buffer_area 3.02% of cell area, 1678 cells, 112.2 um2 (limit 8) PASS
   TARGET acl_top_slvt_cells 4.6% of cells, 941 of 20471 (limit 32) PASS
   TARGET shift_ir_acl_top_VDD 0.327%, 2.29 mV at 32.649 mW, 240 sources (limit 1.92) PASS
   TARGET shift_vs_func_power_acl_top shift 32.65 mW, functional 186.01 mW, functional is worse, IR limit at 1.25 x 186.01 mW PASS

``make gates`` passed its four checks on the final netlists, reading the
chains and the BIST sequence from the hand-off descriptions, and ``make
gates-bad`` caught all five planted faults. ``make handoff-reports`` found
both levels' sign-off reports, target results and hand-off views in
agreement (PASS at each level). A CI dry run on a clean clone of
``c895cfd`` passed its 11 steps in 10.3 minutes.
