..
   ===========================================================================
   r14_scan_exit.rst
   Return from scan after a shift in the clearing
   ===========================================================================

##################################################
R14: return from scan after a shift in the clearing
##################################################

A shift during the clearing after ``rst_n`` leaves stale words in the
descriptor store and stale entries in the tables. The SRAM wrappers hold
the macros off while ``scan_en`` is high, and the clearing's counters run
on through the shift, so the words they address in that time are never
written. The interface specification (section 11) now requires the tester
to lower ``scan_en`` and ``test_mode`` after scan and to apply a pulse of
``rst_n``, which clears the store and the tables again. This run checks
that sequence in the RTL with ``make bench`` and shows the check failing
with ``make bench-bad``.

1. Bench step
=============

The step runs at the end of ``+test=testmode``, because the sign-off bench
takes twelve runs at most, and alone as ``+test=scanexit``. It has two
rounds:

1. Every free slot gets a one-piece rule, committed with lookups in
   traffic. ``rst_n`` is pulsed on ``clk``, and 60 edges into the clearing
   ``test_mode`` rises and one load of 634 vectors is shifted with random
   ``scan_in``.
2. Every slot is filled again. ``rst_n`` is pulsed in test mode, which
   starts the clearing on ``shift_clk0``, and 30 cycles later the same load
   is shifted.

Each round then lowers ``scan_en`` and ``test_mode``, pulses ``rst_n`` with
``test_mode`` low, offers a read-back from the release and requires it to
be taken at the 283rd edge. It inserts four rules (one of them four pieces
across the slice 0 to 1 boundary, one in the last slot), commits, deletes
and commits, inserts them again and commits, with lookups after each
commit. It then looks up a key inside the piece of every slot held before
the scan and reads back all four words of all 256 slots. Every answer and
lookup is checked against the bench's reference model, and a step that
sees any mismatch prints ``stale state after leaving test mode``.

2. Results
==========

The counts below are the mismatches against the reference model in each
round, from the step's own summary lines. The first two rows are ``make
bench``. The others are ``make bench-bad``, whose cases must fail.

========================================  ========  ===============  ==============  ======
Exit, RTL                                 Round     Read-back words  Lookups         Result
========================================  ========  ===============  ==============  ======
``rst_n`` pulse, unedited                 clk       0 of 1,025       0 of 1,771      pass
``rst_n`` pulse, unedited                 shift     0 of 1,025       0 of 1,757      pass
no ``rst_n`` pulse, unedited              clk       828 of 1,024     211 of 1,805    fail
no ``rst_n`` pulse, unedited              shift     876 of 1,024     222 of 1,778    fail
``rst_n`` pulse, clearing skips word 151  clk       4 of 1,025       0 of 1,784      fail
``rst_n`` pulse, clearing skips word 151  shift     4 of 1,025       0 of 1,778      fail
========================================  ========  ===============  ==============  ======

.. code-block:: text

   BENCH NOTE scan exit, shift in the clearing on clk: 0 of 1025 read-back words and 0 of 1771 lookups differ from the reference model
   BENCH NOTE scan exit, shift in the clearing on shift_clk0: 0 of 1025 read-back words and 0 of 1757 lookups differ from the reference model
   PASS  test=testmode              0.52 s

   BENCH NOTE scan exit, shift in the clearing on clk, no rst_n after it: 828 of 1024 read-back words and 211 of 1805 lookups differ from the reference model
   BENCH ERROR cycle 12475: lookup beat 00f78128282828282828282828282828 accepted at cycle 12463: expected kind 0 status 0 tag f781 hit 0 index 00 action 0000000000000000, seen kind 0 status 0 tag f781 hit 1 index 28 action 2cc5a82eb7d34ebd
   CAUGHT build/bench/bad/scan_exit_no_reset/logs: test=scanexit,exit_reset=0

   BENCH ERROR cycle 27798: packet 40bbf8972d70060f393a618a8496c9e5 accepted at cycle 27765: expected kind 4 status 0 tag bbf8 hit 0 index 97 action 0000000000000000, seen kind 4 status 0 tag bbf8 hit 0 index 97 action 9797979797979797
   CAUGHT build/bench/bad/clear_skip/logs: test=scanexit

Without the pulse the store keeps the old descriptors from slot 43 on in
the first round and from slot 31 on in the second (read from the run's
transaction log), and the tables keep the old rules beyond the entry that
their clearing had reached, so the old keys hit slots that are FREE (from
slot 40 on in the first round). With the pulse the store and the tables are clean in
both rounds, and ``in_ready`` rose at the 283rd edge each time. The same
step passed in the simulator's four-state run (``make bench-sim`` with
both run names), in ``make bench-rps32`` and in ``make bench-log-check``.

3. Not checked
==============

The RTL simulation shows only the writes that the disabled SRAMs drop. In
the RTL a shift changes no register, because the chains are stitched in
the netlist alone, so the clearing keeps counting through it. In the
netlist a shift replaces the state of the clearing, of the slot states and
of every other chained register with chain data, and a capture with
``scan_en`` low can then write the SRAMs from that state. Neither is
simulated here, and no gate-level run covers the exit. The rule that
``test_mode`` moves only while ``clk`` and ``scan_clk`` are low was kept by
the bench, and a change at another time was not tried.
