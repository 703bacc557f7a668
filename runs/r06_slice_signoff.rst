..
   ===========================================================================
   r06_slice_signoff.rst
   Whole sign-off of the slice and flat timing
   ===========================================================================

####################################################
R06: whole sign-off of the slice, and flat timing
####################################################

Both levels were rebuilt from a clean build folder with ``make all`` at 8
threads and seed 1 (7 minutes 5 seconds), and gave the same figures as R04
and R05. The slice then went through a whole ``signoff run`` at 8 cores
(26 minutes 30 seconds), and the project's target scripts ran on both
routed levels.

1. Slice sign-off
=================

Every check passed except ``record``, which wants the run written to
``runs/signoff.csv`` by a run with ``--record``. That run has not been made.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: cell_area_um2=3799.5 power_mw=42.761 setup_slack_ns=0.12343 hold_slack_ns=0.008162
   SIGNOFF FAIL acl_slice (not signed off): 27 passed; failed: record

An earlier run of the same layout failed ``gatesim`` in the BIST run: from a
random start the TAP read 52 false fail bits. The bench held ``trst_n`` and
``rst_n`` low from time zero, so no falling edge reached the asynchronous
clears, and the TAP's fail register kept its start value. The bench now
starts both resets high and lowers them 0.1 ns later. The BIST run then
passed in the simulator from a two-state random start (seed 3), where it
had failed before the change, and ``gatesim`` passed in the run above.

2. Flat timing
==============

Flat timing reads both routed netlists with each level's extracted wires.
Before the change below, function and BIST modes missed setup by 10.8 ps
at SS from ``scan_in[30]`` through about 500 ps of hold buffers into a
slice's SI pin. With ``scan_en`` held low those pins are ignored, so the
function and BIST constraints now drop the setup check of the scan inputs
and keep their hold check.

========  ==============  =============  ==============  =============
Mode      Setup SS (ps)   Hold SS (ps)   Setup FF (ps)   Hold FF (ps)
========  ==============  =============  ==============  =============
func      +73.5           +38.3          +269.2          +9.5
shift     +338.8          +11.5          +695.6          +2.7
capture   +54.5           +11.5          +695.6          +2.7
mbist     +73.5           +38.3          +269.2          +9.5
========  ==============  =============  ==============  =============

3. Not run
==========

The whole sign-off of the top has not been run, so the functional
workload's power and IR drop at the top, against which the shift workload
is compared, are not yet measured. The chain-shift, netlist BIST and
four-state simulations of the project are not yet in the repository.
(They were added after this run, and their results on the signed-off
layouts are in R07.)
