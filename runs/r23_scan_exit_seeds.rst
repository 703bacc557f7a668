..
   ===========================================================================
   r23_scan_exit_seeds.rst
   Return from scan on release 1.2's netlists, twenty seeds
   ===========================================================================

##########################################################
R23: return from scan on release 1.2, twenty bench seeds
##########################################################

Run R18 checked the return from scan of the Maringa-ACL interface
specification, section 11, on the routed netlists of release 1.1 with the
chain data of three bench seeds. This run repeats it on the routed
netlists of release 1.2, commit ``39dc997``, with twenty seeds.

1. Run
======

In the clean clone of ``39dc997`` that ran ``make signoff-release`` for
run R21, after its ``gates`` step had passed (three seeds, as in R18), the
same target ran again into a folder of its own:

.. code-block:: text

   make gates-scan-exit GATES_OUT=<own folder> GATES_SCAN_EXIT_OPTIONS="--seeds 1 2 ... 20"

Each seed chooses the rules and the random chain data, and each run has
the two rounds of R18: a shift in the clearing that follows ``rst_n`` on
``clk``, and one in the clearing that ``rst_n`` starts on the shift clocks,
each load ending with one capture cycle, then ``test_mode`` low, the
``rst_n`` pulse, rule inserts, deletes and re-inserts, a lookup in the
piece of every slot held before the scan and a read-back of all descriptor
words.

2. Results
==========

.. code-block:: text

   TARGET gates-scan-exit PASS acl_top: 0 bench errors, 0 of 111283 read-back words and lookups differ over 40 of 40 rounds, bench seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20, simulation 157 s, 157 s

Every round of every seed read back 0 of 1,025 words different from the
reference model, and 0 of 1,687 to 1,814 lookups per round. The run took
2.6 minutes.

3. Not checked
==============

The case without the ``rst_n`` pulse was run with three seeds only, in
``make gates-bad`` of the same release run, where it failed as planted.
The cell models have no delays, and each load ends with one capture cycle
only, as in R18. The default of ``make gates`` stays at three seeds.
