..
   ===========================================================================
   specification.rst
   Architecture, floorplan, clocking and budgets of the classifier
   ===========================================================================

##########################
Maringa-ACL specification
##########################

Maringa-ACL is the ACL stage of a firewall and switch chip that carries 16
of them for 4,096 rules. It classifies IPv4 5-tuple keys against
4 x ``RULES_PER_SLICE`` rules with a bit-vector lookup, at one key per cycle
of a 1.1 GHz core clock (908 ps), in the ASAP7 PDK. Rules are inserted and deleted in
the background and become live together at a commit. The ports, packets,
answers and registers are given in the Maringa-ACL interface specification.

Figures marked *estimated* are computed from cell and macro data before
synthesis. Figures marked *planned* are targets that no run has measured
yet. A measured figure names the run it comes from.

1. Design
=========

1.1 Levels and names
--------------------

The design has two levels. The slice is hardened once and placed four
times, and the top holds the common logic around the four slice instances.
The names in the table below are used unchanged in the RTL, the
constraints, the sign-off configurations and the scripts.

=======  ==============  ======================  ==================  ========================
Level    Module          Instances               Cells (planned)     SRAMs
=======  ==============  ======================  ==================  ========================
Slice    ``acl_slice``   ``u_slice0`` to         27,000 each         13 x 256x128
                         ``u_slice3``
Top      ``acl_top``     one                     13,000              1 x 256x256, 1 x 256x64
=======  ==============  ======================  ==================  ========================

The plan gave the block about 121,000 placed instances in all, of which
40,000 are unique, and 54 SRAMs. The measured counts, with
``RULES_PER_SLICE`` at 64, its largest accepted value, are given below
against the plan. Placed instances are counted in the routed netlist,
with the clock tree, the repair buffers and the spare cells, and without
taps and fill (run R15).

=======  ==================  ==================  ====================
Level    Planned             Synthesized         Placed
=======  ==================  ==================  ====================
Slice    27,000 each         19,372 each         25,545 each
Top      13,000              15,697              20,733
Block    121,000             93,185              122,913
=======  ==================  ==================  ====================

The design was neither padded nor cut to meet the plan, and the block
lies 1.6% above the planned instance count. Of the placed instances, 240
in each slice and 192 at the top are spare cells (section 8.6).

The package ``acl_pkg`` sets the size through ``RULES_PER_SLICE``, which is
planned at 64. Any value from 32 to 64 is accepted, and it changes the
slice's cell count more than any other choice. The slice is instantiated
with no parameter override and carries no slice index. The top sends
global rule ``r`` to slice ``r / RULES_PER_SLICE`` at local bit
``r % RULES_PER_SLICE``. A lower global index has the higher priority.

1.2 Slice units
---------------

The slice contains the units below.

================  ==========================================================================
Unit              Function
================  ==========================================================================
Port registers    Register each slice port beside the port, on both inputs and outputs.
Table bank        Thirteen tables, one per key byte, each a 256x128 macro behind a wrapper.
                  Bits [63:0] are half A and bits [127:64] half B. The slice's epoch bit
                  selects which half is live, and the other half is the shadow.
Lookup path       Reads the 13 tables at the key's bytes and keeps the live halves. A
                  two-level AND tree and a priority encoder turn them into a hit and a
                  6-bit local index.
Update engine     Sets or clears one local bit over 13 byte ranges in the shadow halves,
                  copies the live halves into the shadow halves after a commit, and clears
                  both halves after reset. It uses update slots only.
BIST              One controller runs a march over the 13 tables in parallel at speed.
                  A 128-bit MISR beside each table compacts its read data and is compared
                  with the expected signature there.
================  ==========================================================================

1.3 Top units
-------------

The top contains the units below.

================  ==========================================================================
Unit              Function
================  ==========================================================================
Ingress           Takes the 128-bit valid/ready stream and separates lookups from
                  configuration packets.
Translator        Turns an insert's prefixes, port ranges and protocol range into pieces
                  of 13 byte ranges. Each port range gives up to three pieces, and an
                  insert takes up to nine consecutive slots.
Rule manager      Keeps the slot states and the 256x256 descriptor store, queues
                  configuration packets in order, marks slices busy and sends commands
                  and commit tokens.
Slot scheduler    Grants one update slot in four while work is pending.
Merge and action  Chooses the lowest-index hit over the four slices and reads the
                  256x64 action table.
Result            Returns lookups and answers through a result FIFO, which also holds
                  the results in flight while ``out_ready`` is low.
Test              The IEEE 1149.1 TAP, the shift-clock divider, the five clock muxes, the
                  reset synchronizers and the BIST start and status crossings.
================  ==========================================================================

2. Lookup pipeline
==================

2.1 Registers by edge
---------------------

A key accepted at clock edge 0 is registered at the edges below. Its result
is transferred at edge 12 when ``out_ready`` is high.

======  ==============================================  ==============================================
Edge    Register                                        Place
======  ==============================================  ==============================================
0       Ingress register                                West edge, at the spine
1       Decode                                          Spine, west end
2       Broadcast copy, one per slice                   Spine, beside the slice's port window
3       Slice port register                             Slice port
4       SRAM address sampled                            Table macros
5       Live-half read register                         Channel beside each table macro
6       AND partial                                     Slice logic band
7       AND final                                       Slice logic band
8       Slice result (hit, local index)                 Slice port
9       Top copy of the slice result, one per slice     Spine, beside the slice's port window
10      Action SRAM address, from the merge             Spine centre
11      Output register                                 East edge, at the spine
======  ==============================================  ==============================================

The four-way merge is not registered separately. It runs from the four top
copies at edge 9 into the action SRAM's address at edge 10.

2.2 Latency budget
------------------

The 12 cycles are spent as follows: three to reach the slice port register
(edges 0 to 3), five inside the slice (edges 3 to 8), three back to the output
register at the east edge (edges 8 to 11) and one for the transfer. No edge is
spare. The spine cannot take an extra stage, and a path that misses its cycle
is mended in the RTL before placement.

The longest wire of each stage, taken from the floorplan of section 8, is
given below.

=========  ==================================================================  ====================
Edges      Path                                                                Length (estimated)
=========  ==================================================================  ====================
1 to 2     Decode to the broadcast copies of ``u_slice2`` and ``u_slice3``     290 um
2 to 3     Broadcast copy to the slice port register                           60 um
3 to 4     Slice port register to the farthest table address pin               290 um
8 to 9     Slice port register to the top copy                                 60 um
9 to 10    Top copies through the merge to the action SRAM address             150 um
10 to 11   Action SRAM read data to the output register                        190 um
=========  ==================================================================  ====================

The broadcast copies and the top copies are duplicated beside each slice's
port window. A single set at the spine centre would sit more than 120 um
from the slice ports instead of 60 um (estimated).

Each slice's broadcast copies, top copies and the register that drives its
``rst_n`` are held beside its port window. The floorplan puts every
register of the slice's port unit in a region 20 um deep in front of the
window and as wide as its span, and the flow check measures them after
global placement. The
window is the box around the slice's signal pins in the top. A register's
distance is the Manhattan distance from the centre of its cell to the
nearest point of that box, and it must not exceed 60 um, the wire planned
for edges 2 to 3 and 8 to 9 in the table above. The wire to a pin at the
far end of the window is longer by up to the window's 64 um, which is the
margin allowed over the planned wire. The spine centre lies 116 um from
every window by this measure, so a register placed there fails.

2.3 Throughput
--------------

With no configuration work pending a key is accepted at each edge, which
is 1.0 key per cycle. While work is pending the slot scheduler takes one
edge in four as an update slot, and lookups run at 0.75 key per cycle.
Configuration packets wait in the rule manager's queue and do not hold the
key stream, because a single wildcard insert occupies a slice for thousands
of cycles (section 3.2).

3. Update engine and commit
===========================

3.1 Update slots
----------------

An update slot is a bubble in the key pipeline. It reaches the 52 tables
and the action table at the edge where a key would. The slot scheduler
grants one slot in four while a configuration packet is queued or being
carried out, or while a slice is busy, and none otherwise. A commit token
rides in an update slot.

3.2 Commands and their duration
-------------------------------

A command sets or clears one local bit over 13 byte ranges. For each table
the engine reads an entry of the range in one update slot and writes it
back in the next, changing only the shadow half. The 13 tables work in
parallel, and a command lasts as long as its widest range.

The macros have no write mask, and the write carries the whole word with the
live half as it was read one slot earlier. This is safe because no other
writer touches the table while a command runs, and the epoch cannot change
until all four slices are idle.

The durations below follow from two slots per entry and one slot in four
cycles.

=========================================  ===================  ============
Operation                                  Entries per table    Cycles
=========================================  ===================  ============
Command with exact bytes only              1                    8
Command with a wildcard byte               256                  2,048
Insert of nine wildcard pieces             9 x 256              18,432
Copy-back after a commit                   256                  2,048
Clear after reset                          256                  256
=========================================  ===================  ============

The clear after reset writes both halves of one entry in each table in
each cycle, because no key is accepted until it ends.

3.3 Busy marks and commit
-------------------------

The rule manager marks a slice busy in the cycle it sends a command or a
commit token to that slice, and clears the mark on the slice's ``upd_done``
pulse. Each slice also has an ``upd_busy`` output, which the top leaves
open. It would arrive several registered cycles late, and no decision to
send rests on it.

A commit waits in the queue until all four marks are clear. It then travels
down the key pipeline as a token, all four slices flip their epoch between
the same two keys, and the commit is answered from the token. Each engine
then copies the new live halves into the shadow halves, and the next command
to that slice waits for the copy. A commit with no change since the last
changing commit flips nothing, marks no slice busy and is answered at once.

3.4 Protocol model
------------------

The update and commit protocol is model-checked in Murphi (``make model``),
with the port delays between the rule manager and the slices in the model.
Its runs and what they found are given in the Maringa-ACL update and
commit protocol, section 3.3.

4. Memories
===========

4.1 Macros
----------

Each SRAM is a macro of the ASAP7 platform behind a wrapper module. The
macros are listed below.

================  ======================  ==============  =======  ==============================================
Memory            Macro                   Size (um)       Count    Port used by
================  ======================  ==============  =======  ==============================================
Table             ``fakeram_256x128``     16.72 x 84.0    52       lookup read, update read or write, clear, BIST
Descriptor store  ``fakeram7_256x256``    33.25 x 84.0    1        rule manager
Action table      ``fakeram_256x64``      16.72 x 42.0    1        lookup read, write in an update slot
================  ======================  ==============  =======  ==============================================

Each macro has one port and its pins on the west edge on M4. Its timing
view is typical only, with 218 ps clock to output and 50 ps setup and hold.
Sign-off derates the macros by 10% for want of slow and fast views, and any
timing figure that rests on them is an estimate.

4.2 Simulation models
---------------------

The platform's behavioural models OR a write into the old word and start as
X. With them the clear after reset would leave X, a delete's clear would
change nothing, and a march writing 0 over 1 would read 1 and fail the
BIST signatures. The project therefore models each macro itself. A write
replaces the word, and a read in the same cycle as a write returns the old
word. These models are used in RTL and netlist simulation and are named in
the sign-off configuration.

4.3 Early clock at the tables
-----------------------------

A scan flop a few um from a table input misses the macro's 50 ps hold by 13 to
26 ps at FF (estimated). Each table has 130 such pins (write data, write
enable and chip enable), 1,690 per slice. Two ``BUFx2_ASAP7_75t_R`` (0.073 um2
each) on each of them would take 246 um2 per slice, and with the scan-path
repair the hold buffers would reach about 9.2% of cell area.

The clock tree instead places the table macros' clock pins about 40 ps
ahead of the registers in their channels. The effect on each check is
listed below.

========================================  ==============  ===================================================
Path                                      Check           Effect of the 40 ps early macro clock
========================================  ==============  ===================================================
Channel register to table data input      Hold at FF      Miss of 13 to 26 ps becomes margin of 14 to 27 ps
Slice port register to table address      Setup at SS     Window falls from 920 ps to 880 ps
Table read data to live-half register     Setup at SS     40 ps gained on the 218 ps clock to output
Table read data to live-half register     Hold at FF      40 ps lost, covered by the 218 ps clock to output
========================================  ==============  ===================================================

The setup window is the 908 ps period less 30 ps uncertainty and 50 ps
macro setup. It must cover the port register's clock to output and about
290 um of wire.

4.4 Hold-buffer budget
----------------------

Hold buffers must stay under 8% of cell area. The slice's cell area is
estimated at 3,780 um2 (section 8.1), and 8% of it is 302 um2. Hold
buffers are budgeted at 300 um2 per slice. With the early clock the table
inputs need none, and the budget covers the scan paths, estimated at about
100 um2, and any functional short path. The ``HB*`` hold cells are allowed
for the repair.

4.5 Memory clock gates
----------------------

Each macro's clock pin draws 1.345 pJ on every edge by its Liberty, whether
or not the macro is enabled, which is about 2.7 mW at 1 GHz. Each wrapper
therefore clocks its macro through a kit clock gate
(``ICGx6p67DC_ASAP7_75t_R``, instance ``u_clock_gate``), which is enabled
in exactly the cycles in which the macro's enable (``ce_in``) is high. The
gate's enable is the wrapper's ``enable & ~scan_en``, the same signal as
``ce_in``, so no memory clock runs during shift, while capture and memory
BIST clock the macros as before. The gate's test enable is tied low, and
the scan swap leaves it so. The simulation models of section 4.2 hold
their read data while ``ce_in`` is low, as the macros do.

The gate drives the macro's 25 fF clock pin, and sign-off allows 60 ps of
clock-pin transition at the typical corner. The kit's Liberty gives the
transitions below at 23 fF and a 40 ps input transition.

=====================  ====================  ====================
Clock gate (RVT)       Transition, typical   Delay, slow corner
=====================  ====================  ====================
``ICGx4``              55 ps                 not computed
``ICGx5``              47 ps                 69 ps
``ICGx6p67DC``         34 ps                 49 ps
=====================  ====================  ====================

At the top the two macros' clock pins lie 40 to 200 um from their gates,
and the tree builder drives each pin through clock buffers of its own, so
the gate's size buys no slew there. The gate's enable is timed against the
early clock in front of those buffers, and the DC gate's enable setup at
SS is about 50 ps longer than a plain gate's (107 against 59 ps at 40 ps
slews in the kit's Liberty). The flow therefore makes the top's two gates
``ICGx5_ASAP7_75t_R`` before the tree is built; the slice's gates stay as
the RTL gives them.

The tree builder traces the clock through each memory gate and balances
the macro pin behind it as a sink, with the gate's delay included. The
40 ps lead of section 4.3 is therefore asked at the macro pin, as before
the gates. The routed SRAM clock report gives, for each macro at SS and
FF, its lead over its registers, the lead that hold needs on its routed
inputs (the lead less the worst hold slack at those inputs) and the setup
and hold slack of its gate's enable, and fails a macro whose lead is below
its need or whose gate misses a check.

5. Clocks and modes
===================

5.1 Clocks
----------

The clocks below are defined under these names in the constraints of each
mode.

==========================  ====================  =========================================  ================
Clock                       Source                Period                                     Setup / hold
                                                                                             uncertainty
==========================  ====================  =========================================  ================
``clk``                     port ``clk``          908 ps                                     30 / 8 ps
``scan_clk``                port ``scan_clk``     2.5 ns                                     75 / 10 ps
``shift_clk0`` to           divider on            10 ns, rising at 0, 2.5, 5.0 and 7.5 ns    75 / 10 ps
``shift_clk3``              ``scan_clk``          after the divider starts
``tck``                     port ``tck``          20 ns, asynchronous to the others          75 / 10 ps
==========================  ====================  =========================================  ================

The divider is cleared synchronously at each ``scan_clk`` edge while
``test_mode`` is low. ``shift_clk0`` rises on the first ``scan_clk`` edge
after ``test_mode`` rises, and the other three follow one ``scan_clk``
period apart, which gives the tester a known phase order. Each shift clock
is high for half its period. The divider is not scanned.

5.2 Clock muxes
---------------

Each of the five clock domains has a clock mux at the spine centre, behind a
wrapper. It passes ``clk`` while ``test_mode`` is low and the domain's shift
clock while it is high, as below.

============  ====================  ====================
Domain        ``test_mode`` low     ``test_mode`` high
============  ====================  ====================
Top           ``clk``               ``shift_clk0``
``u_slice0``  ``clk``               ``shift_clk0``
``u_slice1``  ``clk``               ``shift_clk1``
``u_slice2``  ``clk``               ``shift_clk2``
``u_slice3``  ``clk``               ``shift_clk3``
============  ====================  ====================

The slice has the single clock port ``clk``, which carries a
908 ps clock in ``func`` and ``mbist`` and a 10 ns clock in ``shift`` and
``capture``.

5.3 Modes
---------

The four timing modes are set as below. ``func`` is the main mode.

===========  ===============  ===========  ==============================================  ===============================
Mode         ``test_mode``    ``scan_en``  Clocks timed                                    Condition
===========  ===============  ===========  ==============================================  ===============================
``func``     0                0            ``clk``, ``tck``, ``scan_clk`` at the divider   BIST idle
``shift``    1                1            ``scan_clk``, shift clocks, ``tck``             SRAM enables held off
``capture``  1                either       ``scan_clk``, shift clocks, ``tck``             ``scan_en`` and ``rst_n`` on
                                                                                           ``scan_clk``
``mbist``    0                0            ``clk``, ``tck``, ``scan_clk`` at the divider   BIST running at speed
===========  ===============  ===========  ==============================================  ===============================

``scan_clk`` and the shift clocks are defined in every mode to keep the
divider clocked and reset in ``func``. Case analysis on ``test_mode``
stops the shift clocks at the muxes in ``func`` and ``mbist``, and holds
``clk`` at the muxes in ``shift`` and ``capture``.

In ``capture``, ``scan_en`` and ``rst_n`` reach all four phases, so they are
timed against ``scan_clk`` at 40% of 2.5 ns (1.0 ns). Timed against
``shift_clk0`` at 40% of 10 ns (4.0 ns) they would arrive after
``shift_clk1`` has captured at 2.5 ns.

5.4 Crossings
-------------

The crossings and asynchronous inputs are listed below. Each is bounded by
a maximum delay of at most one core period, 908 ps, and each of these exceptions has its
reason written beside it in the constraints.

========================  =============  =============  ============================================
Signal                    From           To             Method
========================  =============  =============  ============================================
BIST start toggle         ``tck``        ``clk``        synchronizer, change of the toggle starts
BIST done                 ``clk``        ``tck``        synchronizer, fail bits copied on its rise
``rst_n``                 port           ``clk``        asynchronous assertion, synchronous release
``trst_n``                port           ``clk``        asynchronous assertion, synchronous release
========================  =============  =============  ============================================

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is asynchronous at the port and passes a synchronizer at the top.
A second synchronizer beside each port gates ``in_ready`` and ``out_valid``
low after their registers as soon as ``rst_n`` falls, to avoid taking a
transfer at the edge where the reset arrives.
The registers of the ``clk`` domain other than the synchronizers use a
synchronous reset, because no ASAP7 scan flop has an asynchronous one, and
``clk`` must run while ``rst_n`` is low.

The synchronized reset is held for 16 ``clk`` cycles after ``rst_n`` rises,
whatever the pulse length, and is pipelined to the ``rst_n`` port of each
slice. The 16 cycles are more than the reset pipeline to the slices and the
``upd_done`` pipeline back together. Even after a one-cycle pulse, an
``upd_done`` that a slice sent before it saw the reset arrives while the
reset still holds the busy marks set, and cannot clear one early.

The reset sets the rule manager's four busy marks, and each is cleared by
its slice's ``upd_done`` when that slice's clear ends (256 cycles,
section 3.2). The register behind ``in_ready`` is set only once every mark
is clear and the descriptor store has been cleared. The bound on that time
is given in the Maringa-ACL interface specification, section 9.

With ``test_mode`` high, ``rst_n`` reaches the registers without the
synchronizer so that scan can control it.

6.2 TAP reset
-------------

As IEEE 1149.1 requires, ``trst_n`` resets the TAP asynchronously, and the
TAP uses non-scan flops with an asynchronous clear. It also clears the TAP's
BIST start toggle from 1 to 0.

``trst_n`` is brought into ``clk`` through a synchronizer with asynchronous
assertion. While it is active, and until the cleared toggle has crossed, the
``clk`` side reloads its copy of the toggle without starting BIST. The copy
is also reloaded while the core reset is active and during its 16-cycle
stretch. BIST therefore starts only on a new TAP write, and a lone ``rst_n``
or ``trst_n`` after a BIST run does not restart it.

7. Test
=======

7.1 Scan chains
---------------

All functional registers are scan flops, except those of the TAP, the
synchronizers and the shift-clock divider. The chains are stitched in the
netlist, each within one clock domain, and the RTL drives ``scan_out`` with
0. The chain counts come from ``acl_pkg`` and the port order from the
Maringa-ACL interface specification, section 11.

Chains must lie within 5% of the mean length over all chains. The table
below gives the current counts against the estimated flop counts.

===============  ========  ===================  ==================  ============================  ==================
Partition        Chains    Flops (estimated)    Flops (measured)    Chain length (measured)       Shift clock
===============  ========  ===================  ==================  ============================  ==================
Each slice       8         5,600                5,014               626 to 627                    ``shift_clk<k>``
Top              9         3,850                5,692               632 to 633                    ``shift_clk0``
===============  ========  ===================  ==================  ============================  ==================

At the planned estimates six chains at the top would have been 7.1% below
the mean, so the counts were settled at first synthesis, before the slice
ports froze. With the measured flops the 41 chains lie within 0.8% of their
mean of 628 (run R10, target script ``scan_chains.py``).

A chain that crosses from one phase to another gets a lockup latch, with a
polarity that suits the phase distance. A negative-level latch on the
launching clock serves a capture 2.5 ns later but races a capture 5.0 ns
later, where the latch opens at the capturing edge.

Clock gates have a test enable driven by ``scan_en`` or ``test_mode``. The
SRAM enables are held off while ``scan_en`` is high to avoid writing a
macro during shift.

7.2 Memory BIST
---------------

Each slice has one BIST controller, which runs March C- over its 13 tables
in parallel on the 1.1 GHz clock. The ten operations per word take 2,560
cycles for the 256 words. The read data of each table is compacted in a
128-bit MISR beside it, of the form described by Polian and Becker
(reference 2), with a primitive feedback polynomial taken from the table
that paper cites. The MISR is compared with the expected signature beside
the table, and the result is that table's bit of ``bist_fail``.

BIST is started and read through the TAP (Maringa-ACL interface
specification, section 10). On a start request the top lowers ``in_ready``
and sends no further command. It sends ``bist_start`` once the accepted
keys have left the slices and all slices are idle with their clear after
reset finished. No update slot is granted while BIST runs. The fail bits are
copied into ``tck`` registers on the rising edge of the synchronized done.
BIST overwrites the tables, so ``rst_n`` is required after it.

The descriptor store and the action table are not covered by BIST.

8. Floorplan
============

8.1 Slice outline
-----------------

Starting utilization is the standard-cell area after synthesis and scan
insertion, taps included, plus the macro area, over the core area, measured
at the floorplan. The slice is planned at 56% for die cost, and this fixes
its outline at RTL freeze. The row of seven table macros and their pin
channels set the width, and the area sets the height. The floorplan script
recomputes both from the synthesized netlist with the scan flops swapped in.
The estimate below uses the planned cell count.

==============================  ==================  ==============================================
Item                            Value               Basis
==============================  ==================  ==============================================
Cells                           27,000              estimated
Mean cell area                  0.14 um2            estimated
Cell area                       3,780 um2           27,000 x 0.14
Taps                            430 um2             one per 25 um of row, end caps at the macros
Table macros                    18,258 um2          13 x 16.72 x 84.0
Occupied area                   22,468 um2          sum of the above
Core area at 56%                40,122 um2          22,468 / 0.56
Core width                      189.1 um            7 x 16.72 and four 18 um pin channels
Core height                     212.2 um            40,122 / 189.1
Logic band                      44.2 um             212.2 less two 84 um macro rows
Outline                         191.3 x 214.4 um    core and a 1.08 um margin on each side
==============================  ==================  ==============================================

The macros make up 81% of the occupied area. A 10% error in the cell
estimate moves the core area by 675 um2 (1.7%) and the height by
3.6 um.

The floorplan script sizes the outline from the synthesized netlist, not
from this estimate. With 19,372 cells measured against the planned 27,000,
it gave a core of 189.108 x 206.280 um, 5.9 um lower than estimated, and
the routed slice holds 3,799.5 um2 of cells (run R10).

8.2 Slice arrangement
---------------------

The 13 tables stand in two rows along the north edge, seven
against the far edge and six beside the logic band. Their pins are on the
west edge. The two macros of a pair face each other across an 18 um pin
channel, the western one mirrored (MY), and the seventh macro of the far
row has a channel of its own. The channels of both rows line up, and the
wiring of the far row runs straight down them to the logic band.

The read register, write data and MISR of each table sit in the channel
beside it. A 3 um soft keep-out along each pin edge holds other logic back,
to leave room for hold cells at the SRAM inputs should the early clock of
section 4.3 fall short. The AND tree, priority encoder, update engine and
BIST controller sit in the logic band along the south edge, which faces
the channel between the slice rows at the top.

The ports lie in a window of the east edge at the logic band's end, 2 to
37 um from the south edge, on M4. At one pin per track (0.048 um) the 369
signal ports take 18 um of the window's 35 um. The scan chains run in
horizontal stripes that start and end at the east edge. The slice supply
ends on M6 with its pins there.

Release 1.x placed the ports in the middle third of the south edge, which
faced a horizontal spine. For release 2.0 the plan turned the band to the
east edge, which gave a 232.1 x 171.7 um die, but every wire between the
pin channels and the band then crossed the table rows on M6 alone, and
global routing overflowed on 28% of the die (run R24). The outline of
release 1.1 is therefore kept, with the window moved.

8.3 Block
---------

The slices sit 2x2 around a vertical spine, which holds the top's logic
and its two macros, and the north and south slices of each column face
each other across a channel. The slices are placed as below, so that every
port window faces the spine and every logic band faces the channel.

==============  ==============  ==============
Instance        Corner          Orientation
==============  ==============  ==============
``u_slice0``    north-west      R0
``u_slice1``    south-west      MX
``u_slice2``    north-east      MY
``u_slice3``    south-east      R180
==============  ==============  ==============

The block size follows from the slice outline as below.

================  ==============  ==================================================================
Item              Value           Basis
================  ==============  ==================================================================
Spine width       52.056 um       descriptor store and halos (35.25 um) and a 15.8 um row piece
Channel           8.1 um          30 rows, carrying the key and result wires
Width             438.912 um      two slices, the spine and a 2.16 um margin on each side
Height            429.300 um      two slices, the channel and the margins
Aspect ratio      1.02:1          limit 1.5:1
Area              188,424.9 um2   goal at most 189,000 um2
================  ==============  ==================================================================

Release 1.2's die was 394.956 x 518.940 um (204,958.5 um2), with a
horizontal spine 92.9 um high that the upright descriptor store set. The
spine is 52 um or more so that the rows beside the descriptor store keep
the 14 um that get taps. A wider spine is not possible within the area
goal, which allows at most 53.3 um.

From north to south the spine holds the sections below. The floorplan
script reports each section's row area against the cells of its modules
(and the unnamed logic that feeds their registers) at the placement
density of 0.55, and fails when a section is short.

=============  ================================================================  ====================
Section        Contents                                                          Place
=============  ================================================================  ====================
Descriptor     descriptor store (against the west side, pins east), rule         north end, 122 um
               manager
North          ingress decode, configuration queue, translator, slot scheduler   above the windows
Ports          the four slices' port regions (20 um deep in front of each        at the channel
               window), the merge and the clock muxes
South          action table (against the east side, pins west) and result        below the windows
               buffer
Test           TAP, BIST control, shift clock divider, reset synchronizers       south end
=============  ================================================================  ====================

The slices' windows lie next to the channel, because each slice's ports
sit at its band's end. The centre section of the plan, between the port
regions, is therefore split: the ingress decode and translator lie north
of the port regions and the action table and result buffer south of them.

The channel between the north and south slices is 8.1 um, within the
8 to 10 um of the plan. Its rows hold the ingress's edge registers and
credit count at the west end (40 um), next to the key pins, because the
count feeds the ready register behind ``in_ready``, and the output register
with its ``out_ready`` select at the east end (70 um). Each port's buffer joins its end's region at the pin.
The 128 registered key bits and the 96 result bits then run the channel's
length on M2, M4 and M6. The spine is not a channel.

8.4 Pins
--------

The block's pins are placed as below. The west and east pins lie within
the channel's height, and the south pins within the spine's width.

==========================  =========================================================  =======  =========
Edge                        Ports                                                      Count    Layers
==========================  =========================================================  =======  =========
West, in the channel        ``clk``, ``rst_n``, ``in_valid``, ``in_ready``,            132      M4, M6
                            ``in_data``
East, in the channel        ``out_*``                                                  96       M4, M6
South, in the spine         ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,            90       M5, M7
                            ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
                            ``scan_out``
==========================  =========================================================  =======  =========

The ingress register sits at the west pins and the output register at the
east pins, because the port budgets of section 10 leave about half a cycle
on each side.

8.5 Routing layers and supply
-----------------------------

The layers are used as below.

=======  ================  ====================================================
Level    Signal layers     Supply
=======  ================  ====================================================
Slice    M1 to M6          grid ending on M6, with pins on M6
Top      M1 to M7          M7 to M9, fed from bumps on M9 at a 50 um pitch
=======  ================  ====================================================

Each rail's bumps lie on a 50 um pitch, and the two rails are offset by half
a pitch in both directions.

8.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a late fix can be made in
metal and vias alone. Every group holds the same twelve cells, chosen from
those that the routed netlists of release 1.0 use most. The kit has no 2:1
multiplexer, so the group's AO22 with one of its inverters takes that role.

===========================  ======  ========================================================
Cell                         Count   Reason
===========================  ======  ========================================================
``INVx1_ASAP7_75t_R``        2       the most used cell at both levels, and the mux select
``BUFx3_ASAP7_75t_R``        1       the most used buffer at the top
``NAND2x1_ASAP7_75t_R``      1       two-input gate, with the NOR any function of two inputs
``NOR2x1_ASAP7_75t_R``       1       the most used two-input gate at the top
``AOI21x1_ASAP7_75t_R``      1       inverting and-or, for a qualified enable
``OAI21x1_ASAP7_75t_R``      1       inverting or-and, used by the top's control logic
``AO22x1_ASAP7_75t_R``       1       2:1 multiplexer with an inverter; the slice's AO221 in part
``DFFHQNx1_ASAP7_75t_R``     1       register without reset
``DFFASRHQNx1_ASAP7_75t_R``  1       register with asynchronous set and reset, as the top's
                                     reset-domain registers
``TIELOx1_ASAP7_75t_R``      1       ties every input low but the set and reset
``TIEHIx1_ASAP7_75t_R``      1       ties the flop's set and reset inactive, and gives a 1 to
                                     a metal fix
===========================  ======  ========================================================

The groups are placed on a grid of tiles no larger than the level's spare
pitch on a side, one group in each tile at the free row position nearest
the tile centre. The slice's pitch is 50 um, and its tiles cover its whole
core, so its logic columns and its port band all get groups. The top's
tiles cover the vertical spine. At 50 um a spine 52 um wide would get one
column of groups, about 0.5% of the top's cells, so the top's pitch is
48 um, which gives two columns of tiles 26 um wide. No group lies within
2 um of a macro, in a blockage (the strips along the SRAM pins that hold
their hold and clock buffers), in a port-register region or in the channel
between two slices. A group is 6.1 um wide in one row.

=======  ===========  ============  ======  =====  ==========================
Level    Tiles        Tile          Groups  Cells  Share of placed instances
=======  ===========  ============  ======  =====  ==========================
Slice    4 x 5        47 x 41 um    20      240    0.91%
Top      2 x 9        26 x 47 um    17      204    0.90%
=======  ===========  ============  ======  =====  ==========================

One of the top's tiles, beside the descriptor store, has no room for a
group. The shares are those of the routed levels of run R26, counted as
in section 1.1.

Each input is tied by the group's own tie cells, never to a rail, and each
output is left open. The gates and tie cells are dont_touch, so that
resizing and repair leave them. The flops are not, because the router's tree
builder stops on a dont_touch flop. Their clock and data pins are tied low,
so they never toggle and no clock tree reaches them. The spares are not
scan flops and join no chain, so the chain lengths are those of release 1.0.
They are inserted by a flow stage of their own after global placement, and
legalized with the rest of the logic, so the outline, the 56% starting
utilization and the die areas are unchanged.

The routed positions of each level's spares are written to a map (cell,
name, position), which is a hand-off view.

9. Power and IR drop
====================

9.1 Budget split
----------------

The static IR drop limit is 3% per rail at 1.25 times the worse of two
workloads. Because the drops of the two levels add, the limit is divided
between them as below. Static drop is linear in current, and sign-off runs at
the workload's power, so each share is divided by 1.25 for sign-off.

=======  ========================  ===============  ==========================
Level    Share at 1.25 x load      Sign-off limit   Drop (estimated)
=======  ========================  ===============  ==========================
Slice    0.6%                      0.48%            about 0.2%
Top      2.4%                      1.92%            2.5 to 3.0% at point feeds
Total    3.0%                      2.4%
=======  ========================  ===============  ==========================

A slice fed over its M6 pins drops little, and its share leaves three times
its estimated drop. The top carries the current from the bumps on the thin M9.
At the estimated 1.15 to 1.45 W/mm2 with point feeds its drop exceeds its
share. Sign-off therefore feeds the grid at pad-sized groups of source points
on M9. No run has measured either drop yet.

Over the block's 0.208 mm2 that power density gives 239 to 301 mW
(estimated).

9.2 Workloads
-------------

The first workload is full-rate lookups with updates at budget. The
testbench produces it in its workload run (``+test=workload``), and
sign-off takes its activity for power. The second is random data shifting
through all chains, whose power a project script computes from a netlist
simulation. The larger of the two sets the IR load.

9.3 SRAM power
--------------

For the IR load each SRAM is counted at a fixed power for one access per
cycle, scaled by its access rate. The fixed power is 2.5, 4.0 and 1.5 mW
per 256x128, 256x256 and 256x64 macro at 1 GHz and scales with the clock:
at 1.1 GHz (908 ps) it is 2.75, 4.4 and 1.65 mW. The macros' Liberty gives
about 2.8 mW each at 1 GHz with a free-running clock, most of it clock-pin
energy. Behind its clock gate (section 4.5) a macro's clock pin toggles
only in the cycles in which it is enabled, so Liberty's figure also scales
with the access rate. The two are compared below at 908 ps, with the
access rates that the sign-off workload gives, as the project's SRAM power
report prints them (``make sram-power``, run R30).

=====================  ==================  ===================  ==================  ====================
Macro                  Counted at one      Access rate in the   Counted at that     Liberty at that
                       access per cycle    workload             rate                rate
=====================  ==================  ===================  ==================  ====================
256x128 table          2.75 mW             0.699                1.92 mW             2.21 mW
256x256 descriptor     4.4 mW              0.0087               0.04 mW             0.15 mW
256x64 action          1.65 mW             0.246                0.41 mW             0.86 mW
=====================  ==================  ===================  ==================  ====================

A table is read by a key or an update slot in most cycles of the workload.
The rule manager uses the descriptor store for a few cycles per packet,
while a packet takes hundreds to thousands of cycles of table work.
Liberty's figure, with the macro's leakage and its data pins, is at least
the counted figure for each macro. The sign-off configuration adds only the
amount by which the counted figure exceeds Liberty's, and a project script
prints both. The saving of the gates is counted from Liberty, which charges
every clock edge that reaches the pin. A compiled SRAM that gates its own
clock inside would already draw less when idle, so gating in front of it
would save less.

10. Port budgets
================

The budgets at the top's ports are given below. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.

==========================  =====================  ==============================  ==============================
Ports                       Modes                  Input delay                     Output delay
==========================  =====================  ==============================  ==============================
``in_*``, ``out_*``         ``func``, ``mbist``    450 ps on ``clk``               500 ps on ``clk``
All other ports and modes   all                    40% of the clock's period       40% of the clock's period
==========================  =====================  ==============================  ==============================

At 40% the TAP pins get 8.0 ns of ``tck``, ``scan_in`` and ``scan_out`` get
4.0 ns of their shift clock, and ``scan_en`` and ``rst_n`` get 1.0 ns of
``scan_clk`` in ``capture``. Where ``scan_in`` and ``scan_out`` are timed against
``clk`` in ``func`` and ``mbist``, they get 40% of 908 ps, 363 ps. The stream
budgets are absolute, since they are the neighbouring stages' clock to output
and wire, so on ``clk`` the inputs leave 428 ps and the outputs 378 ps for the
path inside the block, after the 30 ps uncertainty.

Crossings are bounded as given in section 5.4. Slice ports are registered
on both sides, and the paths between the
levels are checked in flat timing across the hierarchy.

The top reads each slice through its timing views. These are written with
the 5% derates set, so that their setup and hold arcs carry the OCV of the
slice's own tree and input logic, 12 to 17 ps at FF, which the top cannot
apply to a view. Their delay arcs are written underated, and the top derates
them once. Every hold minimum above is 0 ps. The flow alone holds the top's
inputs from 15 ps before the mean clock arrival, because it picks each
budget's reference register on estimated wires, and the routed reference
has been seen to arrive up to 15 ps later.

11. Targets and their checks
============================

Sign-off checks timing, power and physical rules at both levels. The
targets below are measured by the project's scripts and the testbench,
some alongside sign-off. The three gate-level simulations, flat timing and
the power scripts run outside CI. The measured figures and the runs that
gave them are listed in section 1 of the Maringa-ACL block overview and in
the table of implementation runs.

=====================================  =========================================  ==============================  ==========
Target                                 Limit                                      Measured                        Status
=====================================  =========================================  ==============================  ==========
Slice starting utilization             56%                                        at the floorplan                met (R02)
Channel between slices                 at most 10 um                              at the floorplan                met (R02)
Block aspect ratio                     at most 1.5:1                              at the floorplan                met (R05)
Port registers beside the windows      within 60 um (section 2.2)                 after global placement          met (R10)
Adjacent shift phases at the flops     2.5 ns apart, within 150 ps                after the clock tree            met (R10)
Chain balance                          within 5% of the mean                      after scan stitching            met (R10)
Lockup latches                         one at each phase crossing                 after scan stitching            met (R10)
Hold-buffer area                       under 8% of cell area                      after routing                   met (R10)
SLVT cells                             at most 32% of cells                       after routing                   met (R10)
Hold in ``shift`` and ``func``         met at SS and FF                           after routing, and sign-off     met (R10)
Key-to-result latency                  at most 12 cycles                          testbench, lookup-only run      met (R10)
Peak lookup rate                       100 per 100 cycles                         testbench, lookup-only run      met (R10)
Lookup rate with updates               at least 75 per 100 cycles                 testbench, workload run         met (R10)
Chain shift simulation                 passes through each chain                  routed slice, routed top        met (R10)
Memory BIST simulation                 passes                                     routed top with its slices      met (R10)
Four-state reset simulation            no control output unknown after reset      routed top with its slices      met (R10)
Flat timing across the hierarchy       met in each mode                           routed slices in the top        met (R10)
Shift workload power                   reported for the IR load                   netlist simulation              met (R10)
SRAM power comparison                  reported                                   Liberty and section 9.3         met (R10)
=====================================  =========================================  ==============================  ==========

The testbench prints ``FIGURE latency_cycles N`` for the largest
uncontended latency, ``FIGURE peak_lookup_rate_pct P`` for lookups
accepted per 100 cycles with no updates, and, in the workload run,
``FIGURE lookup_rate_pct P`` for lookups accepted per 100 cycles with
updates at budget.

The chain-shift, memory BIST and four-state simulations run the routed
netlists in the simulator, with zero-delay cell models written from the
Liberty files by ``tests/gates/cell_models.py`` and the SRAM models of
section 4.2. They need the routed levels, so they run outside CI.
``make gates`` runs the four targets below and fails when any of them fails.
A run that does not end within its time limit is stopped and fails.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Run
     - Fails when
   * - ``make gates-chain-slice``
     - ``tests/gates/chain_shift.py`` traces the chains of the routed slice
       from ``scan_in`` to ``scan_out``. It then simulates the slice alone,
       with ``clk`` as its shift clock, and shifts random data four times
       the longest chain through every chain.
     - a bit at ``scan_out`` differs from the bit shifted in one chain length
       earlier (inverted where the traced chain inverts), a chain ends at
       another port, a scan flop is on no chain, a chain is clocked by
       another shift phase, or the clock or edge changes along a chain
       without a lockup latch
   * - ``make gates-chain-top``
     - The same script on the routed top with the routed slices inside, over
       the chains of the four slices and of the top. The shift clocks come
       from the top's divider, cleared by four ``scan_clk`` edges with
       ``test_mode`` low, and the chains of shift clock p are sampled from
       ``scan_clk`` edge p + 1.
     - as for the slice
   * - ``make gates-bist``
     - ``tests/gates/bist_netlist.py`` runs the routed top with the routed
       slices. It resets the block, reads IDCODE, writes 1 to BIST_CTRL
       through the TAP and polls BIST_STATUS until done reads 1.
     - ``in_ready`` does not rise after reset within the bound of the
       Maringa-ACL interface specification, section 9, does not fall at the
       write or rises while BIST runs, done reads 1 before the march can have
       ended or is not set within the bound of section 10.3 of that
       specification, a fail bit is set or unknown, or IDCODE is wrong
   * - ``make gates-four-state``
     - ``tests/gates/four_state.py`` starts the routed top with the routed
       slices from unknown values, holds ``rst_n`` and ``trst_n`` low, then
       sends one lookup to the empty tables with ``out_ready`` held low until
       after ``in_ready`` rises, and reads IDCODE.
     - no control output is unknown before reset, ``in_ready``, ``out_valid``
       or ``tdo`` is unknown at a falling ``clk`` edge from the second edge
       of the reset on, ``in_ready`` does not rise within the bound of the
       Maringa-ACL interface specification, section 9, no result comes out or
       a result field is unknown, or IDCODE is wrong
   * - ``make gates-scan-exit``
     - ``tests/gates/scan_exit.py`` runs the sign-off bench's scan-exit run
       (``+test=scanexit``) on the routed top with the routed slices, so that
       each shift loads random chain data into every chained register, the
       clearing's counters and the slot states among them. Each round leaves
       test mode by the sequence of the Maringa-ACL interface specification,
       section 11.
     - the bench reports an error or no verdict, either round's summary is
       missing, or a read-back word or lookup after the return differs from
       the bench's reference model

``make gates-bad`` runs each target again on a copy of the netlist or model
with the fault below planted. It fails unless every target fails, and for
the planted reason.

============================  =======================================================  ===================================
Target                        Planted fault                                            Reason it must report
============================  =======================================================  ===================================
``make gates-chain-slice``    scan input of one flop of slice chain 3 tied low         chain 3 wrong
``make gates-chain-top``      scan input of one top flop of chain 36 tied low          chain 36 wrong
``make gates-chain-top``      two neighbouring cells of chain 21 swapped in the        chain 21 wrong, two cells wrong
                              description
``make gates-bist``           word 90, bit 70 of table 5 in ``u_slice2`` stuck at 1    fail bit of that table
``make gates-four-state``     reset taken out of the flop behind ``out_valid``         ``out_valid`` unknown after reset
``make gates-scan-exit``      test mode left without the ``rst_n`` pulse               bench errors
============================  =======================================================  ===================================

12. References
==============

1. Maringa-ACL interface specification.
2. I. Polian and B. Becker, "Configuring MISR-based two-pattern BIST using
   Boolean satisfiability", section 3.
3. IEEE Std 1149.1, Standard for Test Access Port and Boundary-Scan
   Architecture.
