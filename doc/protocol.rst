..
   ===========================================================================
   protocol.rst
   Update and commit protocol and its models
   ===========================================================================

######################################
Maringa-ACL update and commit protocol
######################################

The rule manager in the top changes rules in the slices while lookups go on.
It sends each slice set and clear commands on the ``upd_*`` port, and a
commit as a switch (``key_commit``) that rides down the key pipeline in an
update slot. Each slice runs one command, one copy or its clearing at a time,
and pulses ``upd_done`` when it ends. The rule manager keeps its own busy
mark for each slice and clears it on that slice's ``upd_done``. The slice
also has an ``upd_busy`` output, but the top leaves it open, because it
would reach the rule manager several registered cycles late.
Because the update engine reads table words in one update slot and writes
them in a later one, the protocol was model-checked in Murphi before the
engine's RTL was written.

1. Protocol
===========

1.1 Messages
------------

The messages between the units are listed below. Every message that a
receiver does not expect in its current state is an error in the models.

=====================  ==============  ==============  ==================================================
Message                From            To              Sent when
=====================  ==============  ==============  ==================================================
command                rule manager    slice engine    a packet's piece must be set or cleared and the
                                                       slice's mark is clear
switch (flip)          rule manager    every slice     a commit after a change, once every mark is clear
answer                 rule manager    result stream   a packet is carried out, in an update slot
``upd_done``           slice engine    rule manager    a clearing, a command or a copy ends
``upd_busy``           slice engine    none            a level, left open by the top
``bist_start``         top             every slice     BIST was asked for, keys have left the slices and
                                                       every mark is clear
=====================  ==============  ==============  ==================================================

1.2 Busy marks
--------------

The rule manager sets a slice's mark in the cycle it sends that slice a
command or a switch, and clears it on that slice's ``upd_done``. A slice
receives a command or a switch only while its mark is clear, so it is always
idle when one arrives. An ``upd_done`` that arrives while the mark is clear
is an error. The marks are set by reset, and the ``upd_done`` that ends each
slice's clearing clears them. The register behind ``in_ready`` is set only
once all four have cleared and the descriptor store has been cleared.

1.3 Packets and commits
-----------------------

One packet is carried out in each update slot, in queue order. An insert or
delete is answered when it is carried out, and its commands then go to their
slices, lowest slot first and one at a time per slice. The next packet is
not carried out until every command of the previous one has been sent, so
commands to one slice stay in queue order.

A commit with no accepted insert or delete since the last commit that
switched the tables is answered in the next update slot. It sends no switch
and sets no mark. Any other commit waits until every mark is clear and no
command is left to send. It then sends the switch in an update slot, sets
every mark, and the answer rides with the switch. Each slice flips its epoch
as the switch passes its table stage, starts its copy in the next update
slot, and pulses ``upd_done`` when the copy ends. A command can reach a
slice sooner than a switch sent before it, because the ``upd_*`` path has
fewer registers than the key pipeline. The mark set by the switch is what
keeps the next command back until the copy has ended. The models let
packets after the commit be carried out and answered while the copy runs,
with only their commands waiting. The RTL is stricter and holds every later
packet until the copy ends, which is one of the orders the models explore.

1.4 Reset
---------

The top holds its reset for 16 cycles after ``rst_n`` rises and ignores
``upd_done`` while it does. A slice sees the reset later, through the
pipelined reset, and a command that ends just before that can still pulse
``upd_done``. The hold must therefore be longer than the reset path to the
slices plus the ``upd_done`` path back, and longer than the path from the
slice input to the output register, so that the results of keys caught in
the slices are dropped too. In the plan the reset and ``upd_done`` paths take
two registers each (the top's register beside the port window and the
slice's port register), and the slice input is 8 cycles from the output
register, so 16 cycles leaves a margin.

1.5 BIST
--------

A BIST request lowers ``in_ready``. From then on no packet is carried out and
no command is sent, and the commands of an answered packet that were not yet
sent are dropped, because BIST overwrites the tables and ``rst_n`` must
follow it. ``bist_start`` is sent when every mark is clear, every accepted
key has left the slices and the clearing after reset has ended.

2. Decisions
============

The models fixed the points below, which the interface specification leaves
open. Each is built into the models and should be built into the RTL.

===  ====================================================================================================
ID   Decision and reason
===  ====================================================================================================
D1   The rule manager uses its own marks, never ``upd_busy``. A mark cleared from a late ``upd_busy``
     let a second command reach a busy engine (section 4.2, P1).
D2   A switch marks every slice and is cleared by the copy's ``upd_done``. Without it a command sent after
     the switch reached the engine before the switch (P3).
D3   A commit with no change sends no switch and marks nothing. If it marked the slices, no ``upd_done``
     would ever clear them, and the next insert would hang (P2).
D4   Commands are sent in any cycle once the mark is clear. The engine works only in update slots.
D5   The switch's own update slot is not used for table access. The copy starts in the next update slot.
D6   An engine reads a word in one update slot and writes it in the next. The shadow half is chosen by the
     epoch at the write, which is safe because no switch can arrive while a command runs.
D7   Marks are set by reset and cleared by the clearing's ``upd_done``. ``upd_done`` is ignored during the
     16-cycle reset hold (P4).
D8   Commands not yet sent are dropped at a BIST request. Waiting for them would hang (section 4.1).
D9   A packet with an unknown opcode is queued and answered in order like a configuration packet.
D10  In the models, packets after a commit are carried out while the copy runs, and only their commands
     wait for the marks. The RTL holds the packets themselves until the copy ends, a subset of these
     orders, and answers a later commit with no change once it reaches the head of the queue.
===  ====================================================================================================

3. Models
=========

3.1 Message model
-----------------

``model/acl_messages.m`` models the units as separate processes that take
steps in any order, so every message can be delayed by any amount. Commands
and ``upd_done`` pulses travel on their own channels, and keys, answers and
switches share one ordered channel through the slices to the result stream.
It checks the items below.

===========  ===================================================================================
Property     Check
===========  ===================================================================================
Ownership    A command, switch or ``bist_start`` reaches only an idle slice. No ``upd_done``
             arrives without a mark. At most one command is in flight to a slice.
Data         An idle, unmarked slice holds the live rules in its live half and the pending
             ones in its shadow half. Every lookup result equals the rules of the last switch
             whose answer left before it.
Order        Answers leave in the order their packets were accepted.
Deadlock     From every state, a state can be reached with every packet answered, no command
             left and every mark clear (Murphi liveness).
===========  ===================================================================================

Its sizes are these.

==================================  ======  ===========
Size                                Model   Design
==================================  ======  ===========
slices                              2       4
rule slots (one bit per slice)      2       256
table entries                       1       256
configuration queue                 1       at least 3
key pipeline items in flight        2       about 12
commands in flight per slice        1       1
==================================  ======  ===========

It leaves out ``rst_n`` in mid-traffic (it is modelled only after BIST),
read-backs, two pieces in one slice and the cycle timing, which the pipeline
model covers.

3.2 Pipeline model
------------------

``model/acl_pipeline.m`` advances the whole block by one clock cycle per
step. It has the key pipeline from decode to the table stage, the update
slot scheduler, the rule manager with its queue, slot states, descriptors and
marks, the registered ports between the rule manager and the slices, and in
each slice the engine, the epoch and a table of two entries whose words hold
two halves of two bits. Only the stalls that the plan states are modelled
(``in_ready`` low at update slots, on a full queue and until the clearing
ends, commands held by marks, and commits held until every mark is clear).
There is no bypass. It checks ownership and deadlock as the message model
does, checks every key value at the table stage against the rules of the
last switch, and checks after each step that an idle slice's halves match
the slot states. One ``rst_n`` pulse may come at any cycle, and keys or
switches that are in the slices when it comes must still be inside the top's
reset hold when they would reach the output.

Its sizes and delays are these.

==================================  ======  ===========
Size or delay, cycles               Model   Design
==================================  ======  ===========
slices                              2       4
bits per slice                      2       64
table entries                       2       256
update slot, one edge in            2       4
decode to table stage               3       3
command to engine                   1       about 2
``upd_done`` to rule manager        2       about 2
reset to slice                      2       about 2
reset hold after ``rst_n`` rises    5       16
configuration queue                 1       at least 3
slots in use at once                2       256
==================================  ======  ===========

It leaves out BIST, the output stages (the pipeline is a shift register, so
order is fixed there and checked in the message model), ``out_ready``, the
action table, read-backs, range masks other than entry 0 alone and both
entries, and a second ``rst_n``. With the design's one slot in four it grew
to 7.1 million states and its liveness proof ran past 7 minutes, so the
period is 2.

Both models carry an ``upd_busy`` level only in broken variant 1
(section 4.2, P1). The pipeline model then delays it by the same two
registers as ``upd_done``, as planned, and the message model lets it be
stale by any amount. Otherwise both models clear a mark only on
``upd_done``, as the RTL does.

3.3 Running
-----------

``make model`` runs both models with 2 threads and fails when either finds
an error or runs past 300 s. ``make model FAULT=n`` runs broken variant
``n`` instead and fails unless it is caught, and ``make model-faults`` runs
every variant. The variant is the constant ``FAULT`` in each model. The
results of the last run are these.

==================  ==========  ==========  ========
Model               States      Rules       Time
==================  ==========  ==========  ========
``acl_messages``    1,876,066   7,745,159   39 s
``acl_pipeline``    2,779,872   7,124,760   133 s
==================  ==========  ==========  ========

4. Findings
===========

4.1 Found in the design
-----------------------

Both models pass with the protocol of section 1. Before that, the message
model found one hang. A BIST request came after an insert had been answered
but before its command was sent, while the slice was still copying after a
commit. The rule manager then sent no more commands and the BIST start
waited for that command. Interface specification, section 10.3 allows this
reading ("carries out no further configuration packet" and "every slice has
finished its current work"). Decision D8 removed it. The message model shows
the hang again with ``FAULT=5``, and the ``+test=bist`` bench run needs BIST
to end in that situation (section 4.2, M5). The directed case
``bist_after_answered_insert`` does not model it, because its replay through
the reference model skips the TAP lines. The same search also showed that
two switches can be in flight at once (a copy can end before the first
switch's answer leaves), which the model now allows.

4.2 Broken variants
-------------------

Each model was run with every broken variant below, and each was caught. The
counterexample of each is written as a directed case in
``tests/cases/cases.txt``. These cases are not bench runs.
``tests/model/test_cases.py`` replays them through the reference model only.
The last column names the bench run whose checks see the case by its
``+test=`` argument, followed by the task of the testbench and the step in it
(the label above the step).

.. list-table::
   :header-rows: 1
   :widths: 4 6 20 32 38

   * - ID
     - FAULT
     - Broken variant
     - First counterexample
     - Bench run and step
   * - P1
     - 1
     - marks cleared from the late ``upd_busy``
     - a two-piece insert in one slice sent its second command one cycle
       after the first, before the model's delayed ``upd_busy`` had risen
     - In ``+test=config``, ``test_config`` checks the lookups after the
       commit of the step "A rule of nine pieces, read back before and after
       its commit" (nine commands in a row to slice 0). The top leaves
       ``upd_busy`` open, so the late busy itself is shown by the models
       only.
   * - P2
     - 2
     - a commit with no change marks the slices
     - commit, commit, insert: the commit with no change set marks that no
       ``upd_done`` clears, and the insert's commands were never sent
       (liveness)
     - In ``+test=config``, the packets of the steps "Commits with no change,
       and an insert and delete of one pending rule" and "Commit-commit,
       commit-insert and insert-commit back to back" of ``test_config`` are
       never all answered when a commit with no change marks the slices.
   * - P3
     - 3
     - the switch sets no mark
     - insert across slices 0 and 1, commit, delete: the delete's clear
       commands reached both engines as the switch reached the table stage.
       In the message model the copy's ``upd_done`` came with no mark set
     - In ``+test=config``, ``test_config`` checks the lookups after the
       commits of the steps "Boundary slots and wrap past the last slot" (a
       nine-piece insert into slice 3 while the copy of the previous commit
       runs), "Commit-commit, commit-insert and insert-commit back to back"
       (an insert right behind a commit) and "A rule whose pieces lie in two
       slices, deleted" (a delete across slices 0 and 1 while the copy runs).
   * - P4
     - 4
     - reset hold of 1 cycle (pipeline model)
     - ``rst_n`` during the clearing: the clearing's ``upd_done`` reached the
       top after its hold, ended initialization, and the second clearing's
       ``upd_done`` then came with no mark set
     - In ``+test=resets``, the steps "rst_n again during the clearing, then
       a lookup that matched before, offered from the release" and "The same
       with a longer second pulse, then an insert offered from the release"
       of ``test_resets`` apply ``rst_n`` in mid-traffic and again inside the
       clearing that follows. The steps "One-cycle rst_n pulse in
       mid-traffic, then a lookup that matched before" and "Pulse shorter
       than a cycle, then an insert first" apply ``rst_n`` while the copy
       after a commit runs, and every run checks that ``in_ready`` rises no
       earlier than 272 edges after ``rst_n`` rises.
   * - P5
     - 5
     - commands write the live half (pipeline)
     - an inserted rule matched before its commit
     - In ``+test=config``, ``test_config`` checks the lookups made before
       the commit in the steps "A rule of nine pieces, read back before and
       after its commit" and "Delete then lookup: the deleted rule stops
       matching at the commit".
   * - M4
     - 4
     - ``bist_start`` without waiting (message)
     - a BIST request during the clearing after reset reached a slice that
       was still clearing
     - In ``+test=drain``, the step "A request while the slices clear their
       tables after rst_n" of ``test_drain`` needs BIST to end with no fail
       bit. The six rounds of the step "Lookups at every edge until in_ready
       falls for the request" need the same, with keys still in the slices at
       the request, and a result for every key.
   * - M5
     - 5
     - BIST waits for unsent commands (message)
     - the hang of section 4.1 (liveness)
     - In ``+test=bist``, the step "A commit still queued at the request gets
       no answer" of ``test_bist`` needs BIST to end behind an answered
       nine-piece insert whose commands are not yet sent.

In the pipeline model P3 is first caught by the table check, because the
rule manager counts the slot as live while the switch is still on its way.
With that check removed it is caught as a busy engine, as in the table above.
The search runs on two threads, so the first counterexample reported can
differ between runs of one variant. In the message model FAULT=1 is reported
either as a second command sent before the first was taken or as a BIST
start that reached a busy engine.

5. Reference model
==================

``model/acl_model.py`` models interface specification sections 3 to 10 at
the level of transactions. It takes accepted beats, translates inserts into
pieces, keeps slot states and descriptors, and gives each configuration
packet its answer in queue order. A lookup's result depends on where it
leaves, so the model gives the live rules of every changing commit, and a
lookup is resolved against the rules of the last changing commit whose
answer left before it.

``tests/model/check_log.py`` replays the ``TXN IN`` lines of a bench log
through the model and checks the ``TXN OUT`` lines. The rules below are the
ones that it applies.

==========================  ======================================================================
Rule                        Check
==========================  ======================================================================
Answers                     Every field matches, in the order the packets were accepted.
Lookups                     Every field matches, in the order the keys were accepted, against the
                            rules of the last changing commit answered before the result.
Lookup ahead of a packet    A lookup accepted before a packet leaves before that packet's answer.
Reset                       Results outstanding at ``TXN RESET`` are lost. Every other result must
                            appear before the log ends.
Log                         The log starts with ``TXN RESET``, has ``IN`` and ``OUT`` lines, no
                            unparsed line and no cycle that goes back.
==========================  ======================================================================

The checker exits with 1 on the first mismatch and 2 on a log that cannot be
read. The unit tests in ``tests/model`` include corrupted logs that must fail,
and ``tests/model/test_cases.py`` replays every directed case through the
model.
