..
   ===========================================================================
   r07_top_signoff.rst
   Whole sign-off of both levels and the top's fixes
   ===========================================================================

##################################################
R07: whole sign-off of both levels
##################################################

Both levels were rebuilt from an empty build folder with ``make all`` at 8
threads and seed 1 (3 minutes 7 seconds on this machine), with the figures
of R05 and R06. The top then went through its first whole ``signoff run``.
Its misses were traced to the constraints, the top was routed again five
times, and both levels were then signed off with ``--record``, the slice
first, since the top's ``levels`` check needs the slice's own run of the
same GDS. All sign-off runs used ``-j 8``.

1. First sign-off of the top
============================

The first run (37 minutes) failed four checks. Every other check passed,
among them ``drc``, ``lvs``, ``ir``, ``gatesim``, ``coverage`` and
``mutants``.

.. code-block:: text

   FAIL  slack        80 of 84 items passed
         fail hold/shift/FF: -0.022747 ns (at least 0), scan_in[14] to u_slice1/scan_in[6]; 18 of 13928 endpoints miss
   FAIL  crossings    11 of 13 items passed
         fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice3.scan_in[7] (clk)
   FAIL  rtl          4 of 6 items passed
         fail registers: 397 of 5830 registers' next states differ from the RTL: u_rule_manager.destination_port_high[0], ...
   FAIL  levels       0 of 1 items passed
         fail acl_slice: no run of its own has judged this GDS
   SIGNOFF FAIL acl_top (not signed off): 25 passed; failed: rtl, crossings, slack, levels

**slack.** The flow saw the same miss (-21.5 ps in the shift clock's group
at FF), but its hold repair could not add delay on these scan inputs. In
the flow's merged constraints the same pins were also timed against
``clk`` with the 400 ps input budget, which left 38.8 ps of setup slack
at SS. That setup check is false, because with ``test_mode`` low
``scan_en`` is held low and the scan inputs reach only SI pins. It had
been dropped in function and BIST modes (R06) but not in the flow. It now
stands once in the top's shared constraints, against the core clocks, so
the flow reads it too.

**crossings.** With no setup check, sign-off takes ``scan_in`` as an
asynchronous input, and it cannot see inside the slice's view that these
pins feed only SI pins. The 32 paths into the slices' ``scan_in`` pins are
listed in function and BIST modes as scheme ``other``, with that reason.

**rtl.** The comparison pairs registers by name. In the rule manager and
the result merge it left 53 RTL registers and 64 netlist registers
without a partner, and the registers they feed then differed. The
equivalence checker proves the placed netlist equal to the RTL with
registers free and scan held off (``make equivalence-top``, 77 s,
EQUIVALENT). The two units are listed under ``[[retimed]]``, so that the
comparison falls back on random runs for what they feed.

**levels.** The slice's GDS in this build folder had not been judged by a
run of its own. The slice's run in section 3 supplies it.

2. Top flow runs
================

Each run below rebuilt the top from the clock tree on (about 1.5 minutes)
with the slice unchanged. T8's figures are from the first sign-off run.
T9 to T15 were timed with the router in each sign-off mode, with the
slice's views and the top's extracted wires, at SS and FF. Slack is in ps.

=====  ===============================================  =========  =========  ==========  ==========
Run    Change                                           Setup SS   Hold FF    Setup SS    Hold SS
                                                        (func)     (shift)    (capture)   (shift)
=====  ===============================================  =========  =========  ==========  ==========
T8     as R05                                           +81.0      -22.7      +97.2       +37.3
T9     scan_in setup check dropped in the flow too      +66.6      -1.0       n/a         +22.9
T10    streams timed against shift_clk0 in the flow     -29.1      +5.7       +134.6      +28.8
T11    T10 with the 1.0 ns rst_n bound in the flow      -160.6     +7.7       n/a         +30.8
T12    T11 without the flow's rst_n-to-handshake path   +5.0       -246.6     +30.7       -422.3
T13    T10 with a 1.0 ns rst_n bound to listed pins     +17.7      -242.1     +15.2       -397.1
T14    T10 with a 2.0 ns rst_n bound to listed pins     +45.3      -146.8     +102.2      -189.4
T15    T10, function-mode bound ends at synchronizers   +39.7      +5.7       +134.6      +28.8
=====  ===============================================  =========  =========  ==========  ==========

T9 left one miss of 1.0 ps from ``in_data[110]`` into the ingress in shift
mode. The flow had timed the streams against ``clk`` alone, so its hold
repair never saw them against ``shift_clk0``. The streams are now timed
against both clocks in the flow.

T10 then missed function mode's 1.0 ns bound on ``rst_n`` by 29.1 ps, at
the reset bypass gates of slice ports 2 and 3. Hold repair for the test
modes, where ``rst_n`` is timed against ``scan_clk`` from the edge, had
lengthened that wire. In function mode ``test_mode`` is low, so the bypass
gates do not pass ``rst_n``, and the path ends there. T11 to T14 tried to
give the flow the bound instead. In T11 the bound took the path from
``rst_n`` to ``in_ready`` and ``out_valid`` over from its multicycle path
(-4,529 ps in the flow) and upset repair. In T12 that path was dropped in
the flow, and the bound then held every path through the bypasses, where
the test modes need about 400 ps of hold delay. In T13 and T14 the bound
ran only to the synchronizers and the bypass pins. T13 counted the flow's
1.0 ns input delay of ``rst_n`` against it (-197.8 ps in the flow), and in
both the timer ended the hold paths at those pins, so the flow no longer
saw the test modes' hold. T15 keeps the flow as in T10 and ends function
mode's bound at the synchronizers' clear pins, which are the only pins
where ``rst_n`` acts with ``test_mode`` low. T15 is the routed top that
was signed off.

3. Sign-off
===========

The slice (13 minutes 29 seconds) and then the top (36 minutes 13 seconds) were run
with ``--record``, and their figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS acl_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: cell_area_um2=3799.5 power_mw=42.761 setup_slack_ns=0.12343 hold_slack_ns=0.008162
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=3611.2 power_mw=184.81 setup_slack_ns=0.091761 hold_slack_ns=0.007308

The top's power figure holds the four slices' own figures, and its IR drop
(1.61% at 11.2 mV, against the specification's 1.92%) carries their
current. The worst slacks by mode are below, in ps.

========  ==============  =============  ==============  =============
Mode      Setup SS        Hold SS        Setup FF        Hold FF
========  ==============  =============  ==============  =============
func      +91.8           +33.5          +277.7          +9.3
shift     +425.2          +31.5          +766.0          +7.3
capture   +110.5          +31.5          +766.0          +7.3
mbist     +91.8           +33.5          +277.7          +9.3
========  ==============  =============  ==============  =============

Between the first and the last run the top's own cells grew from
3,568.2 to 3,611.2 um2, and its hold buffers fell from 3.54% to 2.62% of
cell area.

4. Project scripts on the signed-off layouts
============================================

Flat timing read both routed netlists with each level's extracted wires
(``make flat-timing``). Every mode met at both corners.

========  ==============  =============  ==============  =============
Mode      Setup SS (ps)   Hold SS (ps)   Setup FF (ps)   Hold FF (ps)
========  ==============  =============  ==============  =============
func      +39.7           +33.2          +273.4          +8.9
shift     +398.6          +30.4          +753.0          +6.9
capture   +101.4          +30.4          +753.0          +6.9
mbist     +39.7           +33.2          +273.4          +8.9
========  ==============  =============  ==============  =============

The gate-level runs (``make gates``) passed on the routed netlists.

.. code-block:: text

   TARGET gates-chain-slice PASS acl_slice: 0 of 8 chains wrong, lengths 626..627, 0 lockup latches, 20064 bits compared
   TARGET gates-chain-top PASS acl_top: 0 of 41 chains wrong, lengths 626..633, 0 lockup latches, 103812 bits compared
   TARGET gates-bist PASS acl_top: 52 tables, no fault, no table failed, done read at 4016 cycles
   TARGET gates-four-state PASS acl_top: unknown samples after reset in_ready 0 out_valid 0 tdo 0

The target scripts (``make targets``) all passed, after a fix to the make
rules that had stopped the floorplan targets from running.

.. code-block:: text

   TARGET slice_utilization 55.8% (limit 56 +- 1) PASS
   TARGET slice_channel_u_slice0_u_slice2 8.00 um (limit 10) PASS
   TARGET scan_chain_balance 0.8% from a mean of 628.0, 626 to 633 flops (limit 5) PASS
   TARGET scan_lockup_latches 0 phase crossings, 0 without a latch (limit 0) PASS
   TARGET acl_slice_hold_buffer_area 5.19% of cell area, 3092 cells, 197.1 um2 (limit 8) PASS
   TARGET acl_top_hold_buffer_area 2.62% of cell area, 1448 cells, 94.6 um2 (limit 8) PASS
   TARGET acl_top_slvt_cells 2.6% of cells, 519 of 20125 (limit 32) PASS
   TARGET shift_ir_acl_top_VDD 0.328%, 2.29 mV at 32.453 mW, 240 sources (limit 1.92) PASS
   TARGET shift_vs_func_power_acl_top shift 32.45 mW, functional 184.81 mW, functional is worse, IR limit at 1.25 x 184.81 mW PASS

The shift workload draws 32.5 mW at the top and 7.5 mW in a slice, against
184.8 mW and 42.8 mW for the functional workload, so the function mode's
drop bounds the grid. Its figures rest on typical-only SRAM views and are
estimates.

5. Exceptions with a proof or an assertion
==========================================

The test modes drop the removal check at the reset synchronizers' stages.
``make proofs`` shows with a SAT proof that each synchronizer passes its
pin straight through with ``test_mode`` high, from any state of its
stages. The same proof fails with ``test_mode`` low, and on a copy of the
bypass with its select swapped (``make proofs-bad``), as it must.

The multicycle path from ``rst_n`` to ``in_ready`` and ``out_valid`` in
shift and capture rests on the tester reading either output no sooner
than one ``shift_clk0`` period after it moves ``rst_n``. The bench now
fails any test-mode read made sooner. In ``+test=testmode`` it counted
2,423 reads and none early, and ``in_ready`` and ``out_valid`` were low
at every read while ``rst_n`` was low. A copy of the bench with one read
added at the moment ``rst_n`` rises failed with that error. The bench had
read ``in_ready`` at that moment before, and now waits one period first.

6. Open and not run
===================

The top's mutants check passed (96.7% of all mutants and 90% of control
mutants killed), with three survivors that no test kills:

* ``drained`` stuck at 1 in the BIST drain counter, and its reset value
  of 1 instead of 0. Both change only how many cycles the drain lasts
  before BIST starts (up to 16 more, or one fewer of its 15), which the
  interface specification does not bound.
* Bit 7 of the descriptor clearing address inverted. The clearing then
  visits the 256 addresses in another order and ends after the same 256
  cycles, so the mutant is equivalent.

The slice's mutants check passed too (93.3% killed), with three survivors:

* ``upd_hi_q[9]`` inverted at the register's output, the upper bound of a
  byte range in table 1. The inverted bit also feeds the register's hold
  path, so the bit flips on every cycle between commands, and the table
  loads its bound two edges after ``upd_valid``, when the flips have
  cancelled. A wrong bound would need ``upd_valid`` high on two edges in a
  row, which the top never sends, so the mutant is equivalent at the
  block's ports. A copy of the RTL with the same inversion at each of the
  208 bound bits, fed back in the same way, passed every bench run.
  Without the feedback, every one of the 208 was killed by the bench
  before, and by a new config step after this run that looks up keys at
  and past both bounds of every byte of four narrow rules in slice 0.
* In the BIST controller, the test for the last march element stuck at 1
  or compared with a wrong constant. The last element then takes two
  operations a word, which lengthens BIST by 256 cycles within the
  4,100-cycle bound of the interface specification, and reads nothing
  more into the signature.

A fresh clone rebuilt with ``make all`` gave final netlists and DEFs of
both levels byte for byte equal to the ones signed off here. ``make
signoff`` from a clean checkout is recorded in R08.
