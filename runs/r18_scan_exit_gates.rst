..
   ===========================================================================
   r18_scan_exit_gates.rst
   Return from scan on the routed netlists
   ===========================================================================

##################################################
R18: return from scan on the routed netlists
##################################################

Run R14 checked the return from scan of the Maringa-ACL interface
specification, section 11, in the RTL alone, where a shift changes no
register. This run checks it on the routed netlists of release 1.1, where
each shift loads chain data into every chained register.
``make gates-scan-exit`` ran in the project checkout at commit ``fcd14fb``
on the project build's routed top and slice, whose netlists are the same
files as those of release 1.1 rebuilt from ``0da235f`` (equal checksums).

1. Run
======

``tests/gates/scan_exit.py`` runs the sign-off bench's scan-exit run
(``+test=scanexit``) on the routed top, with the routed slice netlist in
each of the four slice instances, the cell models written from Liberty
(no delays) and the SRAM models. It makes one run for each bench seed 1, 2
and 3, which choose the rules and the random chain data. Each run has the
two rounds of R14: a shift in the clearing that follows ``rst_n`` on
``clk``, and one in the clearing that ``rst_n`` starts on the shift clocks.
Each load ends with one capture cycle (``scan_en`` low, every shift clock
once). Each round then lowers ``test_mode``, pulses ``rst_n``,
inserts, deletes and re-inserts rules, looks up a key in the piece of every
slot held before the scan and reads back all 1,024 descriptor words.

``make gates-bad`` runs it again with ``+exit_reset=0``, so that each round
leaves test mode without the ``rst_n`` pulse. That case must fail with
bench errors.

2. Results
==========

.. code-block:: text

   TARGET gates-scan-exit PASS acl_top: 0 bench errors, 0 of 16794 read-back words and lookups differ over 6 of 6 rounds, bench seeds 1 2 3, simulation 33 s, 33 s
   TARGET gates PASS 5 of 5 gate-level checks passed
   TARGET gates-bad PASS 6 of 6 bad inputs failed their check as planted

==================  ============  ====================  =============================================
Exit, netlist       Bench seed    Rounds summarized     Result
==================  ============  ====================  =============================================
``rst_n`` pulse     1, 2 and 3    6 of 6                no bench error; 0 of 6,150 read-back words
                                                        and 0 of 10,644 lookups differ; ``in_ready``
                                                        rose at the 283rd edge after each pulse
no ``rst_n`` pulse  1             1 of 2                first round clean (0 of 1,024 words, 0 of
                                                        1,805 lookups); in the second, 4 answers with
                                                        no packet outstanding at cycles 41,349 to
                                                        41,352, then no packet taken for 200,000
                                                        cycles with 269 beats queued (6 errors)
no ``rst_n`` pulse  2             0 of 2                answers and lookup results with nothing
                                                        outstanding from cycle 12,159 on (20 errors)
no ``rst_n`` pulse  3             0 of 2                3 answers with no packet outstanding from
                                                        cycle 12,124, then no packet taken for
                                                        200,000 cycles (5 errors)
==================  ============  ====================  =============================================

The netlist fails otherwise than the RTL without the pulse. In R14 the RTL
kept stale descriptor words and table entries and answered wrongly. The
netlist, whose result path and flow control hold chain data after the
shift, sends answers for packets that were never offered and then stops
taking packets. With the pulse every round of every seed is clean, so the
sequence of the interface specification, section 11, is also what the
netlist needs. The three runs took 33 s of simulation in all, and the
three failing runs 116 s, most of it waiting for the bench's time limits.

3. Not checked
==============

The cell models have no delays, so the run checks the sequence's function
and not the timing of ``test_mode`` and ``rst_n`` against the clocks, which
sign-off's timing in the shift and capture modes covers. Only the chain
data of three bench seeds, and one capture cycle after each load, were
tried. The failing runs were not traced to
the registers whose chain data causes the spurious answers; the reset
stretcher's counter and its ``released`` flag are on the top's chains, so
what the chain data leaves there may decide whether the core is held in
reset after the shift, which would explain why the first round of seed 1
came out clean, but that was not checked. The run uses the sign-off bench
without the probes that reach inside the design.
