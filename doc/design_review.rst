..
   ===========================================================================
   design_review.rst
   Review findings against the plan and their coverage
   ===========================================================================

############################
Maringa-ACL design review
############################

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and recomputed its budgets, and each
fault below was shown with its failing case. Rows R1 to R11 come from that
review of the plan, and rows C1 to C5 from a second review. Every fix is now
in the plan or in the interface specification.

1. Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are named by their ``+test=`` argument, and the directed
cases behind them are in ``tests/model/cases.txt``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A wildcard byte makes an insert rewrite 256 entries in two slots each,
       about 2,000 cycles, and a nine-piece insert about 18,400. A commit
       that held ``in_ready`` low until the engines were idle stopped lookups
       for that long, against 0.75 per cycle.
     - serious
     - Configuration packets wait in the rule manager's queue and never hold
       lookups. A commit waits in the queue, goes down the pipeline as a
       switch when every slice is idle, and is answered from it. A commit
       with no change starts no copy.
     - ``+test=workload`` (``lookup_rate_pct`` at least 75), ``acl_messages``
       and ``acl_pipeline`` models
   * - R2
     - ``upd_busy`` reaches the top several cycles late. A commit one cycle
       after another saw idle slices and flipped the epoch back, and an
       insert sent just after a commit reached the engine before the switch,
       so the copy erased it.
     - serious
     - The rule manager marks a slice busy in the cycle it sends a command
       or switch, and clears the mark only on that slice's ``upd_done``. The
       pipeline model has the port delays.
     - ``+test=commit_commit_insert``, ``+test=commit_insert``,
       ``+test=commit_delete_across_slices``, ``+test=pieces_in_one_slice``,
       ``acl_pipeline`` FAULT=1 and FAULT=3
   * - R3
     - The kit's SRAM models OR a write into the old word and start as X.
       The clearing after reset left X, a delete's clear changed nothing, and
       a march that wrote 0 over 1 read 1, so every BIST signature failed.
     - serious
     - The project writes its own model of each macro, in which a write
       replaces the word and a read in the same cycle returns the old word.
       It is used in RTL and netlist simulation and in sign-off.
     - ``+test=commit_delete_across_slices``, ``+test=insert_lookup_commit``,
       BIST simulation on the final netlist
   * - R4
     - With ``trst_n`` low and no ``tck`` edges the TAP never reset, so a
       random BIST start could overwrite the tables. A lone ``rst_n`` after
       BIST started it again, and a Capture-DR just after a lone ``rst_n``
       read done with no fail.
     - serious
     - The TAP resets asynchronously on ``trst_n`` in non-scan flops. BIST
       start is a toggle reloaded during ``rst_n``, fail bits are copied into
       the ``tck`` domain on the synchronized done edge, ``in_ready`` is low
       and no update slot is granted while BIST runs, and ``rst_n`` must
       follow BIST.
     - ``+test=reset_during_bist``, ``+test=reset_trst_after_bist``,
       ``+test=bist_under_traffic``, BIST simulation on the final netlist
   * - R5
     - The shift-clock divider had no clock in ``func`` and no reset, so
       timing saw unclocked registers and the four-state simulation left
       every shift clock X. In ``capture``, ``scan_en`` timed at 40% of
       ``shift_clk0`` (4.0 ns) arrived after ``shift_clk1`` had captured.
     - moderate
     - ``scan_clk`` and the shift clocks are defined in every mode and stopped
       by case analysis in ``func`` and ``mbist``. The divider is cleared
       while ``test_mode`` is low and ``shift_clk0`` rises first. ``scan_en``
       and ``rst_n`` are timed against ``scan_clk`` in ``capture``.
     - Sign-off timing in all four modes, four-state reset simulation,
       chain-shift simulation
   * - R6
     - ``in_ready`` is a register, so at the edge where a synchronous reset
       first acted the source counted a key that was dropped. The slices
       leave reset after the top, and a busy port that reset to 0 let
       ``in_ready`` rise before any table was cleared.
     - moderate
     - ``in_ready`` is gated after its register by the asynchronously
       asserted reset. ``upd_busy`` resets to 1 and the rule manager's marks
       are set by reset and cleared by the clearing's ``upd_done``.
     - ``+test=reset_pulse_during_copy``, ``+test=reset_pulse_during_clear``,
       ``acl_pipeline`` FAULT=4
   * - R7
     - At 32 rules per slice, slot 130 named slice 4, and a two-bit slice
       select ORed it into live rule 2. At 64, a nine-piece insert at slot
       250 wrapped to slots 0 to 2.
     - moderate
     - Only slots below 4 x ``RULES_PER_SLICE`` exist. An insert that passes
       the last slot is refused, and so are deletes and read-backs of slots
       that do not exist.
     - ``+test=slot_boundary`` built at 32 and ``+test=slot_boundary_64``
       at 64 rules per slice, reference model unit tests
   * - R8
     - A scan flop a few um from a table input missed the SRAM's 50 ps hold
       by 13 to 26 ps at FF. Two BUFx2 on each of the 1,690 pins of a slice
       take 246 um2, and with the scan hold buffers that is 9.2% of cell
       area, over the 8% limit.
     - serious
     - The table SRAMs' clock pins are planned about 40 ps ahead of their
       channel registers, HB* hold cells are allowed, and hold buffers are
       budgeted at 300 um2 per slice.
     - Hold-buffer area script after routing, sign-off hold at FF
   * - R9
     - At 1.15 to 1.45 W/mm2 the top drops 2.5 to 3.0% with point feeds,
       above a 2.0% share, while the slice drops about 0.2% of its 1.0%.
       The Liberty files already give 2.8 mW per SRAM, so adding only the
       excess over Liberty would have been negative.
     - moderate
     - The 3% is split 0.6% to the slice and 2.4% to the top (0.48% and
       1.92% at sign-off). Each rail's bumps are on a 50 um pitch, offset
       by half a pitch between rails, and fed at pad-sized groups of source
       points. Liberty's SRAM power stands where it exceeds the
       specification's figure.
     - Sign-off IR drop at both levels, shift-power script, SRAM power
       comparison script
   * - R10
     - With 5,600 slice flops in 8 chains of 700 and 3,850 top flops, five
       top chains were 8.5% over the mean and six were 7.1% under.
     - moderate
     - The slice chain count (8 to 10) and the top chain count are chosen
       together at first synthesis, before the slice ports freeze.
     - Chain balance script
   * - R11
     - The broadcast and merge registers at the spine centre were 125 to
       191 um from the slice ports, not the 120 um that the port budgets
       assumed.
     - minor
     - The broadcast and slice-result registers are duplicated beside each
       slice's port window.
     - Flat timing across the hierarchy
   * - C1
     - A lone ``trst_n`` after one BIST run clears the TAP's start toggle
       from 1 to 0, which the ``clk`` side took as a new start, so BIST ran
       again and overwrote the tables.
     - serious
     - ``trst_n`` is brought into ``clk`` through an asynchronously asserted
       synchronizer. While it is active, and until the cleared toggle has
       crossed, the ``clk`` side reloads its copy of the toggle without
       starting BIST.
     - ``+test=reset_trst_after_bist``
   * - C2
     - After a one-cycle ``rst_n`` pulse, ``in_ready`` rose while the slices
       were still in reset, because the top left reset first.
     - serious
     - The synchronized reset at the top is held for 16 ``clk`` cycles,
       longer than the reset and ``upd_done`` paths together, and
       ``in_ready`` stays low until every slice's clearing has ended.
     - ``+test=reset_pulse_during_clear``, ``acl_pipeline`` FAULT=4
   * - C3
     - A BIST start took the tables while accepted keys had still to read
       them.
     - serious
     - A start request lowers ``in_ready`` and stops commands. ``bist_start``
       is sent only when accepted keys have left the slices and every slice
       is idle with its clearing finished. Commands not yet sent are dropped,
       because waiting for them hangs.
     - ``+test=bist_under_traffic``, ``+test=bist_during_clear``,
       ``+test=bist_after_answered_insert``, ``acl_messages`` FAULT=4 and
       FAULT=5
   * - C4
     - A delete of one slot left the other pieces of its rule live, and a
       delete could name a piece other than the first.
     - moderate
     - A delete names the rule's first slot and removes all its pieces,
       whose count is kept in the descriptor. A delete that names a later
       piece is refused with ``SLOT``.
     - ``+test=delete_later_piece``, ``+test=commit_delete_across_slices``,
       reference model unit tests
   * - C5
     - A commit with no change since the last changing commit marked the
       slices busy, but no slice answered it, so the next insert waited for
       ever.
     - serious
     - Such a commit flips nothing, marks no slice and is answered at once.
     - ``+test=commit_commit_insert``,
       ``+test=insert_commit_commit_insert``, ``acl_pipeline`` and
       ``acl_messages`` FAULT=2
