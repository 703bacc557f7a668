..
   ===========================================================================
   interface.rst
   Ports, packets, answers and registers of the classifier
   ===========================================================================

####################################
Maringa-ACL interface specification
####################################

Maringa-ACL classifies IPv4 5-tuple keys against up to 256 rules at one key
per clock of a 1.1 GHz core clock (908 ps). Each rule matches a source prefix, a
destination prefix, a source port range, a destination port range and a
protocol range, and carries a 64-bit action. Rules are inserted and deleted
in the background and become visible together at a commit. This document
gives everything that can be seen at the ports of ``acl_top``, and the
ports of the hardened slice ``acl_slice``. Sizes come from the package
``acl_pkg``.

1. Parameters
=============

The sizes below are fixed at synthesis. ``RULES_PER_SLICE`` may lie between
32 and 64. Every other size follows from it.

============================  ==========  ==============================================
Name                          Value       Meaning
============================  ==========  ==============================================
``RULES_PER_SLICE``           64          rules held by one slice
``SLICES``                    4           slices
``SLOTS``                     256         rule slots, ``SLICES * RULES_PER_SLICE``
``KEY_BYTES``                 13          bytes in a key, one table each
``SLICE_CHAINS``              8           scan chains in each slice
``TOP_CHAINS``                9           scan chains in the top's own logic
``SCAN_CHAINS``               41          scan ports, ``SLICES * SLICE_CHAINS + TOP_CHAINS``
============================  ==========  ==============================================

A slot with global index ``s`` lies in slice ``s / RULES_PER_SLICE`` at
local bit ``s % RULES_PER_SLICE``. Only slots below ``SLOTS`` exist. A lower
slot index has the higher priority.

2. Ports of acl_top
===================

The ports of the block are listed below. Every input and output is
synchronous to the clock named in the table. ``in_ready`` and ``out_valid``
come from registers, gated only by the reset (section 9), and never depend
combinationally on ``in_valid`` or ``out_ready``.

==================  =====  ======  ==========  ================================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ================================================
``clk``             in     1                   core clock, 1.1 GHz (908 ps)
``rst_n``           in     1       async       core reset, active low
``in_valid``        in     1       clk         a beat is offered
``in_ready``        out    1       clk         the block takes the beat offered
``in_data``         in     128     clk         beat (section 3)
``out_valid``       out    1       clk         a result is offered
``out_ready``       in     1       clk         the receiver takes the result offered
``out_kind``        out    3       clk         kind of result (section 4)
``out_status``      out    2       clk         status of an answer (section 4)
``out_tag``         out    16      clk         tag of the beat that caused the result
``out_hit``         out    1       clk         a lookup matched a rule
``out_index``       out    8       clk         slot of the matching rule, or the slot named
``out_action``      out    64      clk         action of the matching rule, or answer data
``tck``             in     1                   test clock, 50 MHz, asynchronous
``tms``             in     1       tck         TAP mode select
``tdi``             in     1       tck         TAP data in
``tdo``             out    1       tck         TAP data out, changes on the falling edge
``trst_n``          in     1       async       TAP reset, active low
``scan_clk``        in     1                   scan clock, 400 MHz
``test_mode``       in     1       static      selects the shift clocks (section 11)
``scan_en``         in     1       scan_clk    shift enable
``scan_in``         in     41      shift_clk   scan chain inputs
``scan_out``        out    41      shift_clk   scan chain outputs
==================  =====  ======  ==========  ================================================

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. ``in_data`` must hold while ``in_valid`` is high and ``in_ready``
low. ``in_valid`` may fall before its beat is taken. A result is held on the
``out_*`` ports until it is transferred.

3. Ingress beats
================

3.1 Packets
-----------

Every packet starts with a beat whose top four bits give the opcode. A
lookup, delete, commit and read-back take one beat, and an insert takes
three consecutive beats. The second and third beats of an insert carry no
opcode. Beat 0 of every packet has this layout.

=============  ============================================
Bits           Field
=============  ============================================
[127:124]      opcode
[123:120]      reserved, ignored
[119:104]      tag, returned with the answer
[103:0]        arguments, by opcode
=============  ============================================

The opcodes are listed below. Any other opcode is a one-beat configuration
packet, which goes through the queue, changes nothing, and is answered in
order with kind ``UNKNOWN`` and status ``FORMAT``.

======  ==========  ======  ============================================
Code    Name        Beats   Arguments in beat 0
======  ==========  ======  ============================================
0       LOOKUP      1       [103:0] key
1       INSERT      3       [103:96] first slot, port and protocol ranges
2       DELETE      1       [103:96] slot
3       COMMIT      1       none
4       READ        1       [103:96] slot, [89:88] word
======  ==========  ======  ============================================

Bits of any beat that no table of this section names are ignored.

3.2 Key
-------

The key holds the 5-tuple in these bits. Key byte ``t`` is
``key[8t+7:8t]`` and is looked up in table ``t`` of every slice.

=============  ===================  ===============
Bits           Field                Key bytes
=============  ===================  ===============
[103:72]       source address       12 (MSB) to 9
[71:40]        destination address  8 (MSB) to 5
[39:24]        source port          4 (MSB) and 3
[23:8]         destination port     2 (MSB) and 1
[7:0]          protocol             0
=============  ===================  ===============

3.3 Insert
----------

An insert is three beats in consecutive transfers. Lookups and other
packets cannot come between them. The fields are these.

======  ===========  ==================================
Beat    Bits         Field
======  ===========  ==================================
0       [103:96]     first slot
0       [95:88]      protocol high
0       [87:80]      protocol low
0       [79:64]      destination port high
0       [63:48]      destination port low
0       [47:32]      source port high
0       [31:16]      source port low
1       [127:96]     source prefix
1       [95:64]      destination prefix
1       [61:56]      source prefix length, 0 to 32
1       [53:48]      destination prefix length, 0 to 32
2       [63:0]       action
======  ===========  ==================================

Prefix bits beyond the prefix length are
ignored in matching, and are kept in the descriptor as received. An insert whose prefix length exceeds 32, or whose low port or
protocol exceeds its high one, is refused with status ``FORMAT``.

3.4 Translation into pieces
---------------------------

The block holds a rule as one or more pieces. A piece has a byte range
``[lo_t, hi_t]`` for each key byte ``t``, and a key matches a piece when
``lo_t <= byte_t <= hi_t`` for all 13 bytes.

A prefix of length ``L`` gives each of its four bytes one range. For the
byte holding address bits ``[31-8j:24-8j]`` (``j = 0`` is the most
significant), with ``n = min(8, max(0, L - 8j))`` fixed bits, the range is
``lo = b & m`` and ``hi = lo | ~m`` over 8 bits, where ``b`` is the
prefix's byte and ``m = 0xFF << (8 - n)``. The protocol range is used as
given.

A port range ``[lo, hi]``, with high and low bytes ``lh, ll`` and ``hh,
hl``, gives one to three port pieces, in this order:

1. If ``lh == hh``, one piece: high byte ``[lh, lh]``, low byte ``[ll, hl]``.
   Otherwise:
2. If ``ll != 0``, a piece with high byte ``[lh, lh]`` and low byte
   ``[ll, 255]``.
3. A middle piece with high byte ``[a, b]`` and low byte ``[0, 255]``, where
   ``a`` is ``lh + 1`` if piece 2 exists and ``lh`` otherwise, and ``b`` is
   ``hh - 1`` if piece 4 exists and ``hh`` otherwise. It is left out when
   ``a > b``.
4. If ``hl != 255``, a piece with high byte ``[hh, hh]`` and low byte
   ``[0, hl]``.

For example ``[1000, 3000]`` gives ``(3, [232,255])``, ``([4,10],
[0,255])`` and ``(11, [0,184])``, and ``[0, 65535]`` gives one piece.

The rule's pieces are every pair of a source port piece and a destination
port piece, so a rule has ``ns * nd`` pieces, at most 9. Piece ``i * nd +
j`` pairs source piece ``i`` with destination piece ``j`` and goes into
slot ``first + i * nd + j``. All pieces carry the rule's action. The pieces
of one rule never overlap, so their order among themselves changes no
result.

4. Results
==========

Every result is one transfer on the ``out_*`` ports. Its kind is one of
these.

======  ==========  =============================================
Code    Kind        Cause
======  ==========  =============================================
0       LOOKUP      a lookup
1       INSERT      answer to an insert
2       DELETE      answer to a delete
3       COMMIT      answer to a commit
4       READ        answer to a read-back
7       UNKNOWN     answer to a beat with an unknown opcode
======  ==========  =============================================

The status of an answer is one of these. A lookup's status is always 0.

======  ==========  ==================================================
Code    Status      Meaning
======  ==========  ==================================================
0       OK          done as asked
1       SLOT        refused: a slot is missing, taken or not a rule's first
2       FORMAT      refused: a field is out of range, or the opcode is unknown
======  ==========  ==================================================

The fields of each kind of result are these. Fields not named are 0.

==========  ===============================================================================
Kind        Fields
==========  ===============================================================================
LOOKUP      ``out_hit`` is 1 if any live rule matches. ``out_index`` is the lowest matching
            slot and ``out_action`` its action. On a miss both are 0.
INSERT      ``out_index`` is the first slot. ``out_action[3:0]`` is the number of pieces
            when the status is OK, and 0 otherwise.
DELETE      ``out_index`` is the slot. ``out_action[3:0]`` is the number of pieces removed
            when the status is OK, and 0 otherwise.
COMMIT      ``out_action[0]`` is 1 when the commit switched the tables, which it does when an
            insert or delete has been accepted since the last such commit or since reset.
READ        ``out_index`` is the slot. ``out_action`` is the descriptor word asked for
            (section 6.5) when the status is OK, and 0 otherwise.
UNKNOWN     ``out_status`` is FORMAT.
==========  ===============================================================================

Every result carries the tag of the beat 0 that caused it in ``out_tag``.

5. Lookups
==========

A key matches a slot when it matches the slot's piece and the slot's
rule is live. The live rules are those that the last commit made live
(section 6). A lookup returns the lowest matching slot and that slot's
action. Lookups leave in the order they were accepted.

With no reset or BIST, a lookup accepted after the result buffer has
emptied, with ``out_ready`` held high from then on, is transferred at most 12
edges later. While the result buffer has room, beats are accepted at every
edge while no configuration work is pending. While work is pending, one edge
in four is an update slot, at which ``in_ready`` is low, so at least three
beats in four are accepted while the result buffer has room.

6. Configuration
================

6.1 Slot states
---------------

Each slot is in one of four states, reported by read-back. After a reset
every slot is free.

==========  =====================  ===============================================
Code        State                  Meaning
==========  =====================  ===============================================
0           FREE                   holds no rule
1           PENDING_ADD            inserted, not yet live
2           LIVE                   live since a commit
3           PENDING_DELETE         deleted, live until the next commit
==========  =====================  ===============================================

The state changes are these. No other change happens.

=====================  ========================  ====================
From                   Event                     To
=====================  ========================  ====================
FREE                   accepted insert           PENDING_ADD
PENDING_ADD            accepted delete           FREE
PENDING_ADD            commit                    LIVE
LIVE                   accepted delete           PENDING_DELETE
PENDING_DELETE         commit                    FREE
=====================  ========================  ====================

6.2 Queue and order
-------------------

Configuration packets enter a queue of four entries, and
are carried out one at a time in the order they were accepted. Each is
answered once, and answers leave in that same order. Lookups never wait for
the queue: they are accepted while it holds packets, and their results
leave between the answers. A lookup accepted before a configuration packet
leaves before that packet's answer, and one accepted after it may leave
before or after. ``in_ready`` is low for every beat at edge n when three or
more packets, counted from their first beat, were in the queue after edge
n - 2. A packet leaves the queue when the block starts to carry it out.

An answer is sent in the first update slot that enters the lookup pipeline
after the packet is carried out, so it leaves behind every lookup accepted
before the packet. An
insert or delete is answered when it has been checked and its slots' states
have changed, which can be long before the tables have been rewritten. That
work is finished before any later commit acts.

6.3 Insert
----------

The insert is checked in this order. A prefix length over 32, a low port
above its high port or a low protocol above its high one gives ``FORMAT``.
A slot from ``first`` to ``first + pieces - 1`` that does not exist, or is
not FREE, gives ``SLOT``. A refused insert changes nothing.

An accepted insert writes each piece's descriptor and action, makes its
slots PENDING_ADD and sets each piece's bit in the shadow tables of its
slice. The pieces may lie in two slices.

6.4 Delete
----------

A delete names a rule's first slot and removes all its pieces. It is
refused with ``SLOT`` when the slot does not exist, is FREE or
PENDING_DELETE, or holds a piece other than its rule's first. An accepted
delete clears the pieces' bits in the shadow tables. A LIVE rule's slots
become PENDING_DELETE and stay live until the next commit. A PENDING_ADD
rule's slots become FREE at once.

6.5 Read-back
-------------

A read-back returns one 64-bit word of a slot's descriptor, chosen by the
word field. It is refused with ``SLOT`` when the slot does not exist. Each
slot of a rule holds its own descriptor, which gives the rule's fields as
inserted. A slot's descriptor is all zeros after a reset, and is kept when
its rule is deleted. Bits not named read 0. The state field is read at the moment the read-back is
carried out.

======  ===========  ========================================
Word    Bits         Field
======  ===========  ========================================
0       [63:0]       action
1       [63:32]      source prefix, as inserted
1       [31:0]       destination prefix, as inserted
2       [63:48]      source port low
2       [47:32]      source port high
2       [31:16]      destination port low
2       [15:0]       destination port high
3       [63:56]      protocol low
3       [55:48]      protocol high
3       [45:40]      source prefix length
3       [37:32]      destination prefix length
3       [27:24]      number of pieces of the rule
3       [19:16]      piece number of this slot, 0 for the first
3       [15:8]       first slot of the rule
3       [1:0]        slot state (section 6.1)
======  ===========  ========================================

6.6 Commit
----------

A commit makes the pending changes live. A commit with no accepted insert
or delete since the last commit answered with ``out_action[0] = 1``, or
since reset, changes nothing and
is answered with ``out_action[0] = 0`` in the first update slot that
enters the lookup pipeline after it is taken from the queue. Any other commit waits until
every slice has finished the work of earlier packets, then switches every
slice to its new tables between two lookups and answers with
``out_action[0] = 1``. Lookups whose results leave before the commit's
answer used the old rules, and those whose results leave after it use the
new ones. At the same moment PENDING_ADD slots become LIVE and
PENDING_DELETE slots become FREE. Each slice then copies the new tables into
its shadow tables, and every later packet, read-backs included, waits for
that copy.

6.7 Requests that meet
----------------------

The outcome wherever two requests can meet on one address or resource is
this.

==========================================  ======================================================================
Case                                        Outcome
==========================================  ======================================================================
Two commands on one table entry             Commands to a slice run one at a time in queue order, so the later
                                            one reads what the earlier one wrote. Overlapping rules both match.
Commit against queued commands              The commit waits for all earlier packets' table work. Packets after
                                            it wait for its copy to the shadow tables.
Read-back of a pending slot                 Gives the descriptor and the state PENDING_ADD or PENDING_DELETE, as
                                            of the moment the read-back is carried out in queue order.
Action table against an update slot         The action table is written only in update slots, which carry no key.
                                            A slot's action is written only while the slot is FREE, so it never
                                            changes the action of a live rule.
Descriptor store against a read-back        Only the queue uses the store, one packet at a time, in order.
Insert of slots freed by a pending delete   Refused with SLOT until the commit frees them.
BIST against traffic                        Section 10.3.
Each reset alone                            Section 9.
==========================================  ======================================================================

7. Flow control
===============

``in_ready`` is low while any of these holds: reset or the clearing after
it (section 9), a BIST start request or BIST (section 10), a nearly full
configuration queue, a nearly full result buffer, or an update slot.

The result buffer holds 17 results. Each lookup holds a place in it from
its acceptance until its result is transferred, and each update slot from
its edge until the merge nine edges later, or until the transfer of the
answer that it carries. ``in_ready`` is low at edge n when the places taken
up to edge n - 2, less those freed up to edge n - 3, are 16 or more. At most
17 places are held, so a result is never dropped while ``out_ready`` is low.

8. Update slots
===============

While any configuration packet is queued or being carried out, or any
slice has a command or commit switch whose ``upd_done`` has not been
received, one clock edge in four is an update slot. No beat is accepted
at an update slot. The slot travels down the lookup pipeline in place of a
key. The slices use it to read or write their tables, the top uses it to
write the action table and to send an answer, and a commit's switch rides
in it.

9. Resets
=========

Each reset acts on its own domain only, as below.

=========================  ========================================================================================
Reset                      Effect
=========================  ========================================================================================
``rst_n`` low              ``in_ready`` and ``out_valid`` fall at once, asynchronously. Everything in the ``clk``
                           domain is reset: results not yet transferred, queued packets and their answers are
                           lost, every slot becomes FREE, and each slice clears both halves of every table entry.
                           The TAP and the BIST status fail bits are kept, and the status done bit clears
                           within about three ``tck`` cycles (below).
``rst_n`` high             The reset is held inside the block for 18 ``clk`` cycles after ``rst_n`` rises (two
                           in the synchronizer and 16 more), whatever the length of the pulse. Each slice then clears its tables, which takes 256
                           cycles, and the block clears the descriptor store. ``in_ready`` rises when all of this
                           is done, no earlier than 272 and within 400 cycles of ``rst_n`` rising. The first
                           beat offered then is taken.
``trst_n`` low             The TAP goes to Test-Logic-Reset with IDCODE in its instruction register. Nothing in the
                           ``clk`` domain changes, and BIST is not started.
``test_mode`` low          The shift-clock divider is cleared on each ``scan_clk`` edge (section 11).
=========================  ========================================================================================

A TAP write that starts BIST is ignored when the rising ``tck`` edge that
leaves Update-DR comes while ``rst_n`` is low or within 18 ``clk`` cycles
after it rises. It is taken when that edge comes 21 or more cycles after
the rise. The start crosses into ``clk`` through a synchronizer, so a write
whose edge comes between 18 and 21 cycles after the rise can be either
ignored or taken.

After ``rst_n`` falls, BIST done is cleared in the ``clk`` domain at the
second rising ``clk`` edge and reaches the status register through three
``tck`` stages (section 10.3). A Capture-DR at any of the next three rising
``tck`` edges (four, when the first samples done as it changes) can therefore
still read done = 1, and a later one reads 0.

10. TAP and BIST
================

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. ``tdo`` changes on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR. The instructions are these. Every other code
selects BYPASS.

======  ===============  =======  =============================================
Code    Instruction      Length   Register
======  ===============  =======  =============================================
0001    IDCODE           32       ``0xAAC15001`` in release 2.1.2, captured in Capture-DR
1000    BIST_CTRL        1        Update-DR with 1 starts BIST; captures 0
1001    BIST_STATUS      53       status (section 10.2), captured in Capture-DR
1111    BYPASS           1        captures 0
======  ===============  =======  =============================================

The IDCODE register holds the fields below, in the IEEE 1149.1 layout.

=========  ============  ==========  ==========================================================
Bits       Field         Value       Meaning
=========  ============  ==========  ==========================================================
[31:28]    Version       ``0xA``     revision of the layout, 10 in release 2.1.2
[27:12]    Part number   ``0xAC15``
[11:1]     Manufacturer  ``0x000``   no manufacturer code is assigned
[0]        Marker        1           IEEE 1149.1 requires 1
=========  ============  ==========  ==========================================================

Each version bit comes from a tie cell of its own, so that the version can
change by rewiring in metal alone. The version counts every layout revision
of the block in the order in which the revisions are made, whether a
revision changes the base layers or only the metal, so that no two
revisions read the same value and a tester that chooses its patterns by
IDCODE cannot load another revision's set. The values so far are these.

=========  ==========================================================
Version    Layout revision
=========  ==========================================================
1          release 1.0
2          release 1.1
3          trial metal-only ECO on release 1.1 (not released)
4          release 1.2
5          trial metal-only ECO on release 1.2 (not released)
6          release 2.0, the compact outline around a vertical spine
7          trial metal-only ECO on release 2.0 (not released)
8          release 2.1, and release 2.1.1, whose layouts read the
           version of release 2.1
9          trial metal-only ECO on release 2.1 (not released), and the
           same trial on release 2.1.1 (not released)
10         release 2.1.2, release 2.1's RTL and outline on a top laid out
           again at version 10
=========  ==========================================================

The next revision of either kind takes 11.

10.2 BIST status
----------------

The status register is shifted out least significant bit first.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[0]        done: BIST has finished since the last ``rst_n``
[52:1]     fail: bit ``1 + 13k + t`` is 1 when table ``t`` of slice ``k`` failed
=========  ====================================================================

The fail bits are copied when done rises and are kept until the next time
it rises, or until ``trst_n``.

10.3 Running BIST
-----------------

A BIST_CTRL write with 1 asks for BIST. The block then lowers ``in_ready``,
carries out no further configuration packet and sends no further slice
command. Commands of an answered insert or delete that have not yet been
sent are dropped. It waits until every accepted lookup has left the slices
and every command and commit switch already sent has finished, including the
clearing after reset, then starts the memory test in all 52 tables
together. Every lookup accepted before ``in_ready`` fell gets its
correct result. Configuration packets that have not been answered get no
answer, and an insert whose later beats are not taken because ``in_ready``
fell is discarded at ``rst_n``. The test writes and reads every word of every table with a march
and compacts the words read in a signature register beside each table. When no
table work is pending, the status done bit reads 1 at any Capture-DR from
4,100 cycles after ``in_ready`` falls. The tables then hold no rules, and
``in_ready`` stays low until ``rst_n`` is asserted.

The times of a run are exact. They are counted in rising ``clk`` edges from
the edge at which the request is taken, which is the second rising ``clk``
edge after the rising ``tck`` edge that leaves Update-DR. With no table work
pending they are those below, and lookups in flight do not change them.
Each edge is the one at which the output or register changes, so
``in_ready`` is still high at edge 2 and low from edge 3.

==============================================  ======
Event                                           Edge
==============================================  ======
``in_ready`` falls                              2
The drain ends                                  16
``bist_start`` rises at the slice ports         20
The slices sample ``bist_start``                21
``bist_done`` rises at the slice ports          2,585
The status done bit is set in ``clk``           2,587
==============================================  ======

Table work lengthens only the drain. The slices then sample ``bist_start`` 5
edges after the first edge at which the drain has ended and every slice's
``upd_done`` for the work sent to it has been received, and the later events
keep their distances. A request taken during the clearing after ``rst_n``,
no later than edge 264 after ``rst_n`` rises, therefore has ``bist_start``
sampled at edge 285 after the rise and the done bit set at edge 2,851.

The done bit reaches the status register through three flops clocked by
``tck``: the two of the synchronizer and the stage after the copy of the fail
bits. A Capture-DR therefore reads done as it stood at the rising ``tck`` edge
three edges before its own, and reads 1 from the fourth rising ``tck`` edge
after done is set. With ``tck`` at 50 MHz that is at most 2,665 cycles after
``in_ready`` falls, which leaves 1,435 cycles within the bound above.

11. Test mode
=============

``test_mode`` selects the clocks. With it low the core runs on ``clk``. With
it high the top and slice 0 run on ``shift_clk0`` and slice ``k`` on
``shift_clk<k>``, four 100 MHz clocks derived from ``scan_clk``, whose rising
edges follow each other by one ``scan_clk`` period. While ``test_mode`` is
low the divider is cleared at each ``scan_clk`` edge, and ``shift_clk0``
rises first, on the first ``scan_clk`` edge after ``test_mode`` rises. With
``test_mode`` high ``rst_n`` reaches the registers without the synchronizer
and without the 16-cycle hold, so the reset window of section 9 applies with
``test_mode`` low only, and ``scan_en`` shifts the chains. The SRAMs are
disabled while ``scan_en`` is high. With ``test_mode`` high and ``scan_en`` low, the block carries out
the clearing after reset and configuration packets on the shift clocks,
counted in ``shift_clk0`` cycles, and lookup results are undefined, because
the slices' phases follow the top's within one period.

With ``test_mode`` high, ``in_ready`` and ``out_valid`` follow ``rst_n``
through the reset gating alone. The tester must read either output no
sooner than one ``shift_clk0`` period after it moves ``rst_n``, and the
timing constraints allow that path the period.

After scan the descriptor store and the tables must be taken as holding
stale words. A shift loads chain data into every register, those of the
clearing after reset included, and words that a clearing writes while
``scan_en`` is high are lost, because the SRAMs are disabled. Before the
first beat the tester therefore lowers ``scan_en`` and then ``test_mode``,
and applies a pulse of ``rst_n`` with ``test_mode`` low. The block then
clears the tables and the store again (section 9), and a beat offered at the
283rd rising ``clk`` edge after ``rst_n`` rises, counting as the first the
edge at which the synchronizer takes the rise, or later, is taken. The 283
edges were measured by the testbench run ``+test=testmode``.

Scan port ``k * SLICE_CHAINS + c`` is chain ``c`` of slice ``k``, and port
``SLICES * SLICE_CHAINS + j`` is the top's chain ``j``. The chains are
stitched in the netlist, so in the RTL ``scan_out`` is 0.

12. Ports of acl_slice
======================

The slice is placed four times. Every port is registered inside the slice
next to the port, and every port is synchronous to the slice's ``clk``.
Its ports are these.

==================  =====  ========  ===========================================================
Port                Dir    Width     Function
==================  =====  ========  ===========================================================
``clk``             in     1         slice clock, from the top's clock mux
``rst_n``           in     1         synchronous reset, active low
``key_valid``       in     1         a lookup key is present
``key_data``        in     104       the key
``key_slot``        in     1         update slot in place of a key
``key_commit``      in     1         the commit switch, which rides in an update slot
``upd_valid``       in     1         a command, one cycle
``upd_op``          in     2         0 sets, 1 clears the bit, 2 and 3 rewrite entries unchanged
``upd_bit``         in     6         local bit, ``LOCAL_BITS`` wide
``upd_lo``          in     104       byte range lows, byte ``t`` in ``[8t+7:8t]``
``upd_hi``          in     104       byte range highs
``upd_busy``        out    1         clearing after reset, a command or a copy is running
``upd_done``        out    1         one-cycle pulse when the clearing, a command or a copy ends
``res_valid``       out    1         a lookup result is present
``res_hit``         out    1         the key matched a live rule
``res_index``       out    6         lowest matching local bit, ``LOCAL_BITS`` wide
``bist_start``      in     1         start the memory test, one cycle
``bist_done``       out    1         the test has finished, until reset
``bist_fail``       out    13        per table, valid with done
``scan_en``         in     1         shift enable
``test_mode``       in     1         test mode
``scan_in``         in     8         chain inputs
``scan_out``        out    8         chain outputs
==================  =====  ========  ===========================================================

A key entering the slice port at edge ``n`` gives its result at the slice's
result port at edge ``n + 5``. Each table word holds half A in bits
``[63:0]`` and half B in ``[127:64]``. The live half is A while the slice's
epoch bit is 0 and B while it is 1. A set or clear reads and rewrites every
entry of each table that its range covers, changing only the shadow half,
and uses only update slots. ``key_commit`` flips the epoch between the key
ahead of it and the key behind it, and the slice then copies the live half
into the shadow half of every entry, in update slots. ``upd_busy`` is 1 from
reset until the clearing ends, and ``upd_done`` pulses at its end, 259 cycles
after ``rst_n`` rises at the slice port.

When the slice samples ``bist_start`` high with its update work finished,
``bist_done`` and ``bist_fail`` follow 2,564 edges later: two to launch the
march, one for each of its 2,560 operations and two to compare the
signatures.

The top keeps to these rules at the slice ports, and the slice relies on
them:

* ``key_valid`` and ``key_slot`` are never high in the same cycle.
* ``key_valid`` stays low from reset until the clearing's ``upd_done``,
  because the clearing writes an entry of every table in every cycle.
* ``upd_valid`` may arrive in any cycle, and need not coincide with an update
  slot.
* ``upd_valid`` is never high on two edges in a row, because a second edge
  reloads the command fields, which the running command still reads.
* ``upd_valid`` and ``key_commit`` are sent to a slice only after its
  ``upd_done`` for everything sent before, including the clearing, has been
  received. ``key_commit`` is sent only for a commit that changes the rules.
* ``upd_done`` pulses once per command, per ``key_commit`` and per clearing.
  The copy starts in the first update slot after the one carrying
  ``key_commit``.
* The reset path to a slice plus the ``upd_done`` path back is shorter than
  the top's 16-cycle reset hold, during which ``upd_done`` is ignored.
* ``upd_valid`` and ``key_commit`` are asserted only while the slice is idle,
  after its last ``upd_done``. A command that arrives while the slice is busy
  is ignored, and a commit that arrives then flips the epoch but starts no
  copy.
* A table whose low byte exceeds its high byte is left unchanged by a command.
* ``bist_start`` is held until the slice's update work, including the clearing
  after reset, has finished. One run is taken per reset. A later start is
  ignored and ``bist_done`` stays high.
