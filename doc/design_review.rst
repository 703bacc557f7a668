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
review of the plan, rows C1 to C5 from a second review, rows D1 to D4
from the review of release 1.0, rows P1 to P5 from the review of the plan
for release 1.2, rows E1 to E4 from the review of release 1.1, rows Q1 to
Q4 from the review of the plan for release 2.0, row F1 from the review
of release 1.2, rows S1 to S4 from the review of the plan for release 2.1,
and rows G1 to G3 from the review of release 2.0. Every fix is now in the plan or in the interface
specification.

1. Findings
===========

The findings, their fixes and what covers each of them today are listed
below. A bench run is named by its ``+test=`` argument, followed by the task
of the testbench and the step in it (the label above the step) whose checks
see the case. A protocol model is named with the ``FAULT`` setting whose
counterexample shows the case, as listed in the Maringa-ACL update and
commit protocol, section 4.2. Sign-off checks are named as in the sign-off
report. The directed cases in ``tests/cases/cases.txt`` are replayed through
the reference model only, and are not bench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 35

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
     - Configuration packets wait in the rule manager's queue, which holds
       lookups only while three or more packets are queued. A commit waits in
       the queue, goes down the pipeline as a switch when every slice is
       idle, and is answered from it. A commit with no change starts no copy.
     - In ``+test=workload``, ``test_workload`` fails when fewer than 75% of
       the offered beats are taken, with a lookup offered at every edge and
       each packet sent as soon as the last one is answered. A fifth of the
       packets are commits, and subnet inserts rewrite whole tables. No model
       variant shows this case.
   * - R2
     - ``upd_busy`` reaches the top several cycles late. A commit one cycle
       after another saw idle slices and flipped the epoch back, and an
       insert sent just after a commit reached the engine before the switch,
       so the copy erased it.
     - serious
     - The rule manager marks a slice busy in the cycle it sends a command
       or switch, and clears the mark only on that slice's ``upd_done``. The
       pipeline model has the port delays.
     - In ``+test=config``, ``test_config`` checks the lookups after each
       commit of the steps "A rule of nine pieces, read back before and after
       its commit" (nine commands in a row to slice 0) and "Boundary slots and
       wrap past the last slot" (a nine-piece insert into slice 3 while the
       copy of the previous commit runs). ``acl_pipeline`` and ``acl_messages``
       with FAULT=1 and FAULT=3 show the counterexamples. The top leaves
       ``upd_busy`` open, so the late busy of FAULT=1 is shown by the models
       only.
   * - R3
     - The kit's SRAM models OR a write into the old word and start as X.
       The clearing after reset left X, a delete's clear changed nothing, and
       a march that wrote 0 over 1 read 1, so every BIST signature failed.
     - serious
     - The project writes its own model of each macro, in which a write
       replaces the word and a read in the same cycle returns the old word.
       It is used in RTL and netlist simulation and in sign-off.
     - The bench runs use these models, and their lookup checks fail when a
       write does not replace the word. In ``+test=bist``, ``test_bist`` needs
       the BIST status to read done with no fail bit. The four-state simulator
       run of the bench (``make bench-sim``) starts the models at X and fails
       on unknown result fields. Sign-off check ``gatesim`` of the slice runs
       every bench run on the slice's final netlist with these models (run
       R06). ``make gates-bist`` runs BIST through the TAP on the routed top
       with the routed slices, and ``make gates-four-state`` needs known
       outputs and results after reset from an unknown start. The last three
       are outside CI (section 2).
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
     - In ``+test=bist``, ``test_bist`` checks the steps "TAP registers,
       starting from Test-Logic-Reset" (no ``tck`` edge while ``trst_n`` is low
       at power-on), "rst_n after BIST does not start it again", "trst_n after
       BIST does not start it", "A start written while rst_n is low is ignored"
       and "A start written within the 16 cycles after rst_n rises is ignored
       too". In ``+test=resets``, the step "trst_n with tck stopped" reads
       IDCODE without loading it. The testbench fails any run in which
       ``in_ready`` is high after BIST and before ``rst_n``. No bench run has a
       failing table, so the copy of the fail bits is covered only by
       ``make gates-bad``, which plants a stuck cell in one table of the routed
       block and needs ``make gates-bist`` to report that table's fail bit
       (section 2).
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
     - Sign-off check ``slack`` of the slice passed in all four modes (run
       R06). Check ``constrained`` of the top's early sign-off
       (``make early-top``, in CI) finds no register clock pin without a clock
       in any mode. Target scripts ``flat_timing.tcl`` (both routed levels in
       all four modes, slow and fast) and ``shift_phases.tcl`` (phases 2.5 ns
       apart at the flops) cover the capture timing. ``make gates-chain-top``
       shifts all 41 chains of the routed top from an unknown start, after four
       ``scan_clk`` edges with ``test_mode`` low, and samples the chains of
       shift clock p from ``scan_clk`` edge p + 1. ``+test=testmode`` in the
       four-state simulator run of the bench (``make bench-sim``) fails when
       the divider is not cleared. Neither of these two is in CI, and the
       two-state bench does not see it (section 2).
   * - R6
     - ``in_ready`` is a register, so at the edge where a synchronous reset
       first acted the source counted a key that was dropped. The slices
       leave reset after the top, and a busy port that reset to 0 let
       ``in_ready`` rise before any table was cleared.
     - moderate
     - ``in_ready`` is gated after its register by a reset synchronizer of
       its own beside the port, which ``rst_n`` clears asynchronously. The
       top leaves the slices' ``upd_busy`` open. The rule manager's marks are
       set by reset, and each is cleared by its slice's ``upd_done`` at the
       end of the clearing. The ready register is set only once every mark
       is clear and the descriptor store has been cleared.
     - Two checks of the testbench act in every run. ``assert_reset`` needs
       ``in_ready`` and ``out_valid`` low 10 ps after ``rst_n`` falls, and
       ``sample_edge`` needs them low while ``rst_n`` is low and ``in_ready``
       to rise no earlier than 272 edges after ``rst_n`` rises.
       ``+test=resets``, ``+test=slots``, ``+test=bist`` and ``+test=trst``
       lower ``rst_n`` while ``in_ready`` is high, and ``test_resets`` applies
       a long ``rst_n`` with an insert in flight, a one-cycle pulse and a
       0.4 ns pulse.
   * - R7
     - At 32 rules per slice, slot 130 named slice 4, and a two-bit slice
       select ORed it into live rule 2. At 64, a nine-piece insert at slot
       250 wrapped to slots 0 to 2.
     - moderate
     - Only slots below 4 x ``RULES_PER_SLICE`` exist. An insert that passes
       the last slot is refused, and so are deletes and read-backs of slots
       that do not exist.
     - In ``+test=config``, ``test_config`` checks the answers and lookups of
       the step "Boundary slots and wrap past the last slot", at 64 rules per
       slice (``make bench``) and at 32 (``make bench-rps32``, in CI). The
       reference model unit tests ``test_slot_refusals`` and
       ``test_last_slots_at_32_rules_per_slice`` cover the model.
   * - R8
     - A scan flop a few um from a table input missed the SRAM's 50 ps hold
       by 13 to 26 ps at FF. Two BUFx2 on each of the 1,690 pins of a slice
       take 246 um2, and with the scan hold buffers that is 9.2% of cell
       area, over the 8% limit.
     - serious
     - The table SRAMs' clock pins are planned about 40 ps ahead of their
       channel registers, HB* hold cells are allowed, and hold buffers are
       budgeted at 300 um2 per slice.
     - Flow check ``check_routed.py`` (``make check-routed-acl_slice``) and
       target script ``cell_mix.py`` both hold the hold buffers under 8% of
       cell area and within 300 um2 in the slice (5.19% in run R06). Sign-off
       check ``slack`` of the slice covers hold at FF, as an estimate at the
       SRAM pins because the SRAM has a typical timing view only. No test for
       the clock lead, which the flow only reports (section 2).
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
     - Sign-off check ``ir`` of the slice gave 0.442% against 0.48% (run R06).
       Target scripts ``shift_power.tcl`` (shift IR drop, 0.354% in the slice
       and 0.327% at the top) and ``sram_power.py`` (specified against Liberty
       SRAM power) cover the rest. The top has no result in function, because
       its sign-off has not run (section 2).
   * - R10
     - With 5,600 slice flops in 8 chains of 700 and 3,850 top flops, five
       top chains were 8.5% over the mean and six were 7.1% under.
     - moderate
     - The slice chain count (8 to 10) and the top chain count are chosen
       together at first synthesis, before the slice ports freeze.
     - ``make chain-counts`` holds both levels' chains within 5% at synthesis,
       the flow check ``check_floorplan.py`` does so after global placement,
       and target script ``scan_chains.py`` does so over all 41 chains (0.8% in
       run R06).
   * - R11
     - The broadcast and merge registers at the spine centre were 125 to
       191 um from the slice ports, not the 60 um that the port budgets
       assumed.
     - minor
     - The broadcast and slice-result registers are duplicated beside each
       slice's port window, and the floorplan holds every register of a
       slice's port unit in a region 20 um deep in front of its window.
     - Target script ``flat_timing.tcl`` (``make flat-timing``) times both
       routed levels with extracted parasitics in all four modes (+48.5 ps
       setup and +0.4 ps hold in run R10). The flow check
       ``check_floorplan.py`` (``make check-acl_top``, in CI) holds every
       broadcast copy, top copy and slice reset register of the placed top
       within 60 um of its slice's port window, as derived in the
       Maringa-ACL specification, section 2.2, and fails on a broadcast copy
       moved to the die centre. The placed top passes it, with the
       farthest register 19.9 um from its window (run R10).
   * - C1
     - A lone ``trst_n`` after one BIST run clears the TAP's start toggle
       from 1 to 0, which the ``clk`` side took as a new start, so BIST ran
       again and overwrote the tables.
     - serious
     - ``trst_n`` is brought into ``clk`` through an asynchronously asserted
       synchronizer. While it is active, and until the cleared toggle has
       crossed, the ``clk`` side reloads its copy of the toggle without
       starting BIST.
     - In ``+test=trst``, ``test_trst`` releases a lone ``trst_n`` with ``tck``
       stopped after one BIST run, at twelve phases of ``clk`` and with four
       widths. ``in_ready`` must stay high for 400 cycles and the status must
       read done 0.
   * - C2
     - After a one-cycle ``rst_n`` pulse, ``in_ready`` rose while the slices
       were still in reset, because the top left reset first.
     - serious
     - The synchronized reset at the top is held for 16 ``clk`` cycles,
       longer than the reset and ``upd_done`` paths together, and
       ``in_ready`` stays low until every slice's clearing has ended.
     - In ``+test=resets``, ``test_resets`` checks the steps "One-cycle rst_n
       pulse in mid-traffic, then a lookup that matched before", "Pulse
       shorter than a cycle, then an insert first", "rst_n again during the
       clearing, then a lookup that matched before, offered from the release"
       and "The same with a longer second pulse, then an insert offered from
       the release", with the 272-edge check of every run. The last two lower
       ``rst_n`` in mid-traffic and again inside the clearing that follows,
       offer a beat through the clearing, and need the first beat after the
       second release, offered before the first ``clk`` edge, to be taken at
       the first edge with ``in_ready`` high. ``acl_pipeline`` FAULT=4 shows
       the same case in the model.
   * - C3
     - A BIST start took the tables while accepted keys had still to read
       them.
     - serious
     - A start request lowers ``in_ready`` and stops commands. ``bist_start``
       is sent only when accepted keys have left the slices and every slice
       is idle with its clearing finished. Commands not yet sent are dropped,
       because waiting for them hangs.
     - In ``+test=bist``, the step "A commit still queued at the request gets
       no answer" of ``test_bist`` needs BIST to end behind an answered
       nine-piece insert whose commands are not yet sent. In ``+test=drain``,
       ``test_drain`` offers lookups at every edge up to the request in six
       rounds, against rules that an early start disturbs, and requests BIST
       during the clearing after ``rst_n``. Both need BIST to end with no fail
       bit. ``acl_messages`` FAULT=4 and FAULT=5 show the counterexamples.
   * - C4
     - A delete of one slot left the other pieces of its rule live, and a
       delete could name a piece other than the first.
     - moderate
     - A delete names the rule's first slot and removes all its pieces,
       whose count is kept in the descriptor. A delete that names a later
       piece is refused with ``SLOT``.
     - In ``+test=config``, ``test_config`` checks the step "A delete of a
       later piece is refused, and of the first piece removes all", and the
       delete of slot 255 in "Boundary slots and wrap past the last slot". The
       reference model unit test ``test_delete_removes_every_piece`` covers the
       model.
   * - C5
     - A commit with no change since the last changing commit marked the
       slices busy, but no slice answered it, so the next insert waited for
       ever.
     - serious
     - Such a commit flips nothing, marks no slice and is answered at once.
     - In ``+test=config``, the packets of the step "Commits with no change,
       and an insert and delete of one pending rule" of ``test_config`` are
       never all answered when a commit with no change marks the slices.
       ``acl_messages`` and ``acl_pipeline`` FAULT=2 show the counterexamples.
       The time to the answer is not measured.

   * - D1
     - After a scan shift during the clearing after ``rst_n``, the
       descriptor store and the tables kept stale words, because a shift
       disables the SRAMs while the clearing goes on counting. Without a
       reset after scan, 828 of 1,024 read-back words and 211 of 1,805
       lookups came out wrong (run R14).
     - moderate
     - The Maringa-ACL interface specification, section 11, gives the
       return from scan: ``scan_en`` low, then ``test_mode`` low, a pulse of
       ``rst_n``, and the first beat from the 283rd edge after it. The RTL
       was not changed, because that sequence clears both memories.
     - In ``+test=testmode``, the scan-exit step fills every slot, shifts a
       full chain load into the clearing after ``rst_n`` (once with the
       pulse on ``clk``, once in test mode), follows the sequence, then
       inserts, deletes and re-inserts rules and reads back all 256 slots
       against the reference model: no word or lookup is wrong (run R14).
       ``make bench-bad`` shows the step failing without the pulse and on
       an RTL copy whose clearing skips one word. On the routed top and
       slices, whose shifts load chain data into every chained register,
       the same run passed from three bench seeds, and failed without the
       pulse with answers for packets never offered and a stalled input
       (``make gates-scan-exit``, run R18).
   * - D2
     - Flat hold in shift and capture at FF was +0.4 ps (run R10), where
       the top's sign-off on the slice views read +9.3 ps. The views were
       written with the derates unset, so their check arcs left out the 5%
       OCV of the slice's own tree and input logic: 12.3 ps on ``rst_n``
       into ``u_slice1`` (run R13).
     - moderate
     - The views are written with the derates set, which raises the setup
       and hold arcs by 12 to 17 ps at FF and leaves the delay arcs as they
       were. The top's flow then repairs hold into the slices, bounds
       ``rst_n`` into its synchronizers in the flow too, holds its inputs
       15 ps early in the flow alone, and reports shift hold at FF.
     - Target script ``flat_timing.tcl`` (``make flat-timing``), which now
       counts the top's port budgets from its own registers, reads flat
       hold of +8.8 ps or more in every mode at both corners (run R15). The
       routed check ``make check-routed-acl_top`` holds shift hold at FF to
       zero.
   * - D3
     - On the routed top of R10 the flow read worst setup +53.0 ps against
       sign-off's +57.8 ps (an earlier layout gave the +85.3 ps first
       quoted). The flow picked its port-budget reference register before
       it read the wires, and the router's extraction gave 7.6% more
       capacitance than sign-off's (run R13). The flow's report timed the
       functional mode alone, and missed a 4.9 ps hold violation in shift.
     - moderate
     - The routed reports read wires that OpenROAD extracts from the DEF
       with the kit's via resistances, as sign-off does, and read them
       before the constraints. A third session times shift hold at FF.
     - Run R13 re-timed the R10 databases: every setup and hold figure of
       the flow is within 1.0 ps of sign-off's on register and input paths,
       and output paths read 9 to 56 ps worse, on the safe side. The
       closure runs of R15 compare the routed reports with sign-off again.
   * - D4
     - The hand-off SPEF files had not been compared with sign-off's own
       extraction, and an earlier look had seen about 7% more capacitance.
     - minor
     - ``make handoff-spef`` compares each level's SPEF with sign-off's at
       every corner: nets in one file only, terminals per net, the total
       capacitance against a ratio band of 0.97 to 1.12, and the functional
       slack of a timing session on each. Its lines enter the hand-off
       summary, which fails without them.
     - Run R12: ratios 1.0675 (slice) and 1.0761 (top), no net missing but
       the slice's unwired ``test_mode``, slack within 4.2 ps between the
       files. ``make handoff-spef-bad`` shows the comparison failing on a
       deleted net, doubled capacitance and a doubled unit.

   * - P1
     - The release commit's ``make signoff-release`` runs the trial ECO,
       which rebuilds its release from the commit in ``eco/releases``. A
       commit cannot hold its own hash, and leaving the trial on release 1.1
       fails the new power goals (197.9 mW against 178.1 mW).
     - serious
     - A release that ``eco/releases`` does not yet name is the checkout
       itself: the ECO stage starts from the checkout's own routed level and
       links that build into the ECO's folder, which the trial's sign-off
       configuration names. The release's row is added in the next commit,
       which changes nothing else, and no path names one release's build.
     - The clean-clone ``make signoff-release`` of the release commit
       ``39dc997``, whose ``eco`` and ``signoff_eco`` steps ran the trial
       on the clone's own routed top (run R21, section 3).
   * - P2
     - The tables' 40 ps lead was asked at ``*/u_ram/clk``. Behind a clock
       gate that pin was thought to be no tree sink, so the macro clock
       would trail its registers at FF, the hold misses on 1,690 pins per
       slice would grow and read paths would lose about 100 ps at SS.
     - serious
     - Tried both ways. Asked at the gates' clock pins (lead plus gate
       delay), the tree builder did not take those pins as sinks and the
       macro pins came out level with their registers (0.1 to 10 ps of
       lead at SS). It traces the clock through each SRAM's gate and
       balances the macro pin as a sink, gate delay included, so the lead is
       asked at the macro pin as before (specification, section 4.5). The
       routed SRAM clock report gives each macro's lead at SS and FF, the
       lead that hold needs on its routed inputs and its gate's enable
       slacks, and fails a macro below its need.
     - ``make check-routed-acl_slice`` (lead 17.7 to 34.7 ps at FF, every table
       above its need), ``make check-routed-bad-acl_slice``, hold buffers
       3.65% of slice cell area, and sign-off setup and hold at SS and FF
       (run R21).
   * - P3
     - The macro clock pin is 25 fF. ICGx1 gives a 237 ps transition at
       typical and ICGx4 64 ps, against sign-off's 60 ps.
     - moderate
     - Each memory gate is an ``ICGx6p67DC`` (34 ps at 23 fF), held at its
       size through the tree. The tree builder may put a clock buffer after
       it, which the lead and the report include.
     - Sign-off ``clocks`` at both levels (run R21).
   * - P4
     - The slice tree's 180 extra buffers were credited with the whole rise
       of 2.9 mW and 415 um2 from release 1.0 to 1.1, and the rest of the
       rise was unassigned.
     - moderate
     - Both releases' power was compared instance by instance, and each
       SRAM's access rate measured before the goals were relied on.
     - Run R19: the rise is the clock network, 2.46 mW in the tree (mostly
       its switching into the larger clock-gate pins) and 0.47 mW and
       320 um2 in clock gates sized up. Access rates 0.68 to 0.72 for the
       tables, 0.009 for the descriptor store and 0.25 for the action table.
   * - P5
     - Version 3 for release 1.2 would read the same as the trial ECO on
       release 1.1, and later metal fixes of 1.1 would collide with 1.2's.
     - minor
     - The version counts every layout revision in order: 1.0 was 1, 1.1
       was 2, the trial on 1.1 was 3, release 1.2 is 4 and its trial 5
       (interface specification, section 10.1).
     - The sign-off bench's IDCODE check of version 4, ``make bench-bad``
       with versions 4 and 5 swapped, and the trial ECO's gate-level read of
       ``0x5AC15001`` (run R21).
   * - E1
     - Release 1.1 was named at a commit whose clean ``make
       signoff-release`` failed two of the project's own hand-off checks,
       which passed only at a later commit.
     - serious
     - A release commit must pass every step as it stands. The release
       commit of 1.2 was named only after its own clean run: ``39dc997``,
       whose clean clone passed every step of ``make signoff-release``.
     - Run R21, section 3 (two earlier candidates' clean runs failed one
       step each and were not named).
   * - E2
     - The slice's tree went from 238 to 418 buffers with no cause found,
       within a rise of 415 um2 and 2.9 mW that the tree does not explain.
     - moderate
     - Cause found: a skew limit of 25 ps under the 40 ps lead and the tree
       builder's routing reserve, which the builder met by sizing every
       clock gate up. The limit is now the lead plus 25 ps and the leaves
       aim at 45 ps.
     - Run R20: 198 buffers. Moving one spare group by one row still moves
       the count by 11 to 24% in every variant tried, so the repeat target
       stays open.
   * - E3
     - Every SRAM clock ran on every cycle, so an idle macro took as much
       of the sign-off power as a busy one.
     - moderate
     - Each SRAM's clock passes its own gate, enabled in exactly the cycles
       in which the macro is.
     - ``make bench`` probes (the macro clock rises exactly in enabled
       cycles, and reads after 64 or more idle cycles return the last word
       written), their two planted faults, and sign-off power of both
       levels (run R21).
   * - E4
     - 1,632 top register bits had no clock gate because their enables were
       late or untimed.
     - moderate
     - That figure came from the project's first synthesis. Releases 1.0,
       1.1 and 1.2 report none, and the 1,346 ungated bits of release 1.1
       were traced by unit. Gating the two largest groups saves 1.3 mW, and
       is left out of release 1.2 for want of a check that covers it.
     - Run R22, with the updated synthesis excerpt in the tool layer.
   * - Q1
     - The plan for release 2.0 moved ``clk``, ``rst_n`` and ``in_*`` to the
       north edge and ``out_*`` to the south, against the statement of
       work's west and east edges, which the floorplan check holds.
     - serious
     - Keys, ``clk`` and ``rst_n`` enter on the west edge and results leave
       on the east, within the 8.1 um channel between the slice rows, and
       the test pins sit on the south edge within the spine. The ingress's
       edge registers and credit count are held at the channel's west end,
       the output register and its ``out_ready`` select at the east end,
       and each port's buffer joins its end's region at the pin.
     - ``make check-acl_top`` (pins in the channel and the spine, and its
       run with ``in_data[0]`` moved out of the channel, which fails), and
       the routed timing of the west-pin and east-pin paths at SS:
       ``in_valid`` to ``u_ingress/credits_used[3]`` +44.0 ps and
       ``out_ready`` to ``u_result_buffer/out_action[39]`` +81.7 ps (run
       R26).
   * - Q2
     - The plan's slice outline (two table rows with the band turned to the
       east edge) and its 45 um spine left too few rows beside the
       descriptor store and in the spine's north end.
     - serious
     - The slice outline was chosen first. The plan's east band overflowed
       global routing, so release 1.1's outline is kept with the ports in
       an east window (R24). The spine is 52.056 um, the descriptor store
       stands against its west side with a 15.77 um row piece beside it,
       and the action table against its east side. The floorplan script
       reports each section's rows against its cells at the placement
       density and fails when one is short.
     - Run R24 (both slice trials), the section report in run R25 (no
       section short, the fullest 41.4%), and the placed top's global route
       with 0.1% of the die above capacity (R25).
   * - Q3
     - The trial ECO's patches expected version 4 and a release 1.2 cell and
       spare group, so ``make eco`` would fail on release 2.0.
     - minor
     - The trial ECO is rewritten for release 2.0, version 6 to 7, on its
       own AO32 and the spare group nearest the version ties, with its
       three bad patches on release 2.0's cells.
     - ``make eco`` (ECO PASS, 0 cells changed, 2 nets rerouted, IDCODE
       ``0x7AC15001``) and ``make eco-bad`` (4 of 4 fail as planted), run
       R26, and both again in the clean clone's ``make signoff-release`` of
       release 2.0, whose trial variant passed its whole sign-off with
       ``frozen`` (run R27).
   * - Q4
     - A 50 um spare grid over a 52 um spine has one column of groups,
       about 0.5% of the top's cells.
     - minor
     - The top's spare pitch is 48 um, which gives two columns of tiles.
     - ``make check-acl_top`` (17 groups, 204 cells) and the routed spare
       map, 0.90% of the routed top's cells (run R26).
   * - F1
     - The hand-off SDC was written at the slow corner and checked at the
       fast one with 20 ps of tolerance, so an integrator could read 20 ps
       of hold at FF that is not there.
     - serious
     - Each corner's own session writes the hand-off SDC of each mode, with
       that corner's reference pins, and each file is timed alone at its
       own corner. All three corners agree with the project's constraints
       to 0.1 ps, and no tolerance remains (integration notes, section 1.4).
     - ``make handoff`` (every level, mode and corner within 0.1 ps) and
       ``make handoff-bad``, whose fast-corner SDC with 1 ps more hold
       uncertainty fails by 1.0 ps (run R26).
   * - S1
     - A period of 908 ps must stand in the limits, both design
       descriptions and every SDC, with the budgets restated at 908 ps and
       the flow's own ``rst_n`` bound at 1,908 ps.
     - serious
     - ``clk`` is 908 ps in both descriptions and every SDC; ``rst_n``,
       ``trst_n`` and the ``tck`` crossings are bounded to 908 ps, the
       flow's ``rst_n`` bound is 1,908 ps, the scan ports are timed at
       363 ps (40% of 908 ps) in ``func`` and ``mbist``, and the slice's
       scan port budgets are 0.563 ns. The specification and interface give
       the stream ports' own shares as 428 ps in and 378 ps out.
     - Sign-off ``sdc`` and ``bench`` at both levels (run R29 for the slice,
       R30 for the top), and the routed ``rst_n`` recovery at SS, +227.5 ps
       into the result buffer's port reset synchronizer (R29 and R30 top
       sign-off).
   * - S2
     - The 92 ps cut breaks the ingress counts from ``in_valid`` and the
       opcode, ``out_ready`` into the result buffer's output registers and
       ``u_slice*/scan_out`` to the ``scan_out`` pins in ``func``.
     - serious
     - Every ``in_*`` pin goes into a register with no logic in front, and
       the counts come from the registered beat with the beat in flight
       added back, so ``ready`` follows release 2.0's counts edge for edge.
       ``out_ready`` keeps its path, fixed by the output region and pin
       buffers. ``scan_out`` is timed at 363 ps against ``clk`` in
       ``func``, as the interface specification states for every test pin.
     - Path-group table of release 2.0 at 908 ps (R28: top -48.0 ps, 155
       endpoints under 30 ps, ingress -48.0, ``out_ready`` -10.3,
       ``scan_out`` -11.7) against this layout (R30: no endpoint under
       30 ps at either level, ``out_ready`` to ``out_action[19]`` +56.7 ps),
       and the sign-off bench's latency of 12 cycles and peak rate of 100%
       at both levels.
   * - S3
     - The slice keeps its budget at 908 ps, and flat timing follows the
       ingress fix.
     - minor
     - The slice's port budgets are split only in its favour; it is built
       with the top's flow settings and no change of structure was needed.
     - The slice's sign-off (SIGNOFF PASS, setup +35.0 ps, hold +11.6 ps,
       run R29) and flat timing in all four modes (``make flat-timing``,
       run R30).
   * - S4
     - The interface specification ignores a BIST start whose Update-DR
       ``tck`` edge comes within 18 ``clk`` cycles after ``rst_n`` rises;
       release 2.0 ignored it for only about 15.5 cycles, since the start
       toggle's synchronizer was not counted, and took a start there that
       kept ``in_ready`` low until the next reset.
     - serious
     - The BIST control holds its start mask four ``clk`` edges past the
       core reset, counting the toggle synchronizer's three edges and a
       late-resolving first stage. The interface specification, section 9,
       says that a start 21 or more cycles after the rise is taken, and one
       between 18 and 21 cycles may be either.
     - ``make bench-window`` (in CI) and ``make bench-bist-window``, which
       sweeps the release across the window at 1.0 and 0.908 ns (38 of 38
       pass), and ``make bench-bad-bist-window``, which fails 8 of 38 on
       release 2.0's BIST control (both in CI); the sign-off bench's
       ``test=bist`` at 908 ps at both levels (R29, R30).
   * - G1
     - The hold ECO stage timed the fast corner alone, so its hold cells
       could spend the slow corner's setup margin, which this release no
       longer has.
     - serious
     - The stage's last session times the routed level at SS, removes every
       hold cell whose worst setup path is under 35 ps (sign-off's 30 ps and
       the flow's 5 ps of extraction), and gives every cell that the hold
       sessions sized its master back under the same test. Sized cells were
       first left out: in R29 a hold session turned the BUFx2 on the
       descriptor RAM address wire into an HB1xp67, and that path read
       +6.7 ps at sign-off. A first session at SS now also repairs setup on
       the extracted wires before the hold sessions.
     - ``make hold-eco-refuse-bad``: with the goal planted at 100 ns the
       check refuses every hold cell (386 of 386) and restores every sized
       cell (1 of 1) of the slice. In R30 the top's last session checked
       412 hold cells and 19 sized cells and changed none, and the
       descriptor RAM path reads +53.8 ps in the flow's routed report.
   * - G2
     - The top's hold cells went from 2.60% to 5.27% of cell area in
       release 2.0 with no cause written.
     - minor
     - The cells are grouped by start and end unit at FF (R28, R33). The
       cause first named, hold repair before routing with both corners
       loaded, was tested and withdrawn: timed with both corners and with
       FF alone, the top after its tree gave equal hold slack on register
       paths and 11.3 ps more on port paths with both corners (R33). The
       cause of the largest groups was the scan stitch: every scan hop
       with a hold cell but one crossed from one clock net to another (994
       cells at the top, 1,063 in the slice), since the chains were
       stitched by place alone. The chains now follow their clock gates,
       which took the hold cells on scan hops to 433 and 324. The routed
       hold ECO keeps the drivers of nets into blocks while it repairs
       hold, and its last session's slew repair keeps the hold cells,
       after a trial where the slew repair gave back the delay of two
       sized cells (+0.4 ps). The other large groups, ``in_data`` into the
       ingress register and the SRAM inputs, have their causes in the
       input hold window under on-chip variation and in the macros'
       views; they are written down, not changed. The top's share stays
       at 4.05% (release 2.1: 4.07%); the slice's fell from 5.70% to
       4.42%. Release 2.1.1's clean run found 191 hold cells on the top's
       shared ``scan_en`` trunk, placed by the tree stage's repair for an
       SRAM enable that it read at -316.8 ps and that reads +146.5 ps once
       routed (R34); that cause is not mended. Release 2.1.2's top, laid
       out again at IDCODE version 10, has 56 such cells and a hold share
       of 2.98%, while its tree stage still reads the action RAM's enable
       hold at -323.3 ps (R35).
     - ``make hold-groups`` and ``make cell-mix`` on the rebuilt levels,
       both levels' SIGNOFF PASS with the new layouts (R33), and the clean
       release runs of 2.1.1 (R34) and 2.1.2 (R35).
   * - G3
     - Release 2.0's rebuild from its ``eco/releases`` row was not run.
     - minor
     - It was run once.
     - ``make eco-release ECO_RELEASE=2.0`` built both levels in 3.3
       minutes and left ``6_final.def`` and ``6_final.v`` of both levels
       byte-identical to release 2.0's release run (R28).

2. Open items
=============

The weaknesses below have no test, or a test that runs outside CI.

* The gate-level checks of the routed levels (``make gates`` and
  ``make gates-bad``) and the four-state simulator run of the bench
  (``make bench-sim``) are outside CI. They alone see the clearing of the
  shift-clock divider (R5), the clearing of the SRAM models from X (R3) and
  the copy of the BIST fail bits (R4). They passed on the final netlists
  in run R10.
* The whole sign-off of the top covers its timing in the four modes (R5),
  its IR drop in function (R9) and its bench runs on the top's netlists
  (R3, R4), and passed in runs R07 and R10. It runs outside CI, in
  ``make signoff``.
* Hold into the table SRAMs at FF (R8) is an estimate, because the SRAM has
  a typical timing view only. The routed SRAM clock report checks each
  table's lead against the lead that hold needs on its routed inputs (P2),
  in ``make check-routed-acl_slice``, outside CI.
* The slice's clock tree still moves by more than 10% when one spare group
  moves by one row: 11 to 24% in release 1.2 (E2, run R20), and 27% and
  32% on release 2.0's slice (run R26).
* The return from scan of D1 runs on the routed netlists
  (``make gates-scan-exit``, run R18) from three bench seeds' chain data
  only, with cell models that have no delays. Each load is followed by one
  capture cycle before the exit; more captures, or a capture at another
  point of the clearing, were not tried.
* The hand-off SPEF files are compared with sign-off's in totals, nets and
  slack, but not coupling by coupling (D4).
