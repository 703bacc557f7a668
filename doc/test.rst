..
   ===========================================================================
   test.rst
   Scan and memory BIST as the tester runs them
   ===========================================================================

##############################
Maringa-ACL test description
##############################

Maringa-ACL is tested in two ways. Scan loads and unloads 41 chains of
scan flops through the ports ``scan_in`` and ``scan_out``, on four shift
clocks that the block divides from ``scan_clk``. Memory BIST tests the 52
table SRAMs at speed and is started and read through the TAP. The block is
handed to chip integration as a hard macro, and this document gives what
the tester and the chip's test flow need from it. Ports and registers are
defined in the Maringa-ACL interface specification, sections 10 to 12.

The descriptions themselves are written from the routed netlists and the
RTL by ``make test-views``, into the hand-off folder of each level:

=============================  ==========  ====================================================
File                           Level       Content
=============================  ==========  ====================================================
``acl_slice.stil``             slice       scan chains, test setup and shift procedures, STIL
``acl_top.stil``               top         scan chains, test setup and shift procedures, STIL
``acl_top_bist.json``          top         TAP sequence, lengths and results of memory BIST
=============================  ==========  ====================================================

1. Test modes
=============

``test_mode`` and ``scan_en`` select the mode as given below.

===========  =============  ===========  =================================  ===========================
Mode         ``test_mode``  ``scan_en``  Clock of the core registers        Use
===========  =============  ===========  =================================  ===========================
Function     0              0            ``clk``                            operation and memory BIST
Shift        1              1            ``shift_clk0`` to ``shift_clk3``   chain load and unload
Capture      1              0            ``shift_clk0`` to ``shift_clk3``   one capture on each phase
===========  =============  ===========  =================================  ===========================

``test_mode`` is static during a test and changes only while ``clk`` and
``scan_clk`` are low. The SRAMs are disabled while ``scan_en`` is high and
are on no chain. The TAP, the synchronizers and the shift-clock divider
are on no chain either.

2. Scan
=======

2.1 Chains
----------

Scan port ``k * 8 + c`` is chain ``c`` of slice ``k``, and port ``32 + j``
is chain ``j`` of the top's own logic. The chains of the current routed
netlists are listed below.

=========================  ==========  ========  ==============  =============  =================
Partition                  Ports       Chains    Length          Scan cells     Shift clock
=========================  ==========  ========  ==============  =============  =================
Slice ``k`` (each of 4)    8k to 8k+7  8         626 to 627      5,014          ``shift_clk<k>``
Top                        32 to 40    9         632 to 633      5,692          ``shift_clk0``
Block                      0 to 40     41        626 to 633      25,748
=========================  ==========  ========  ==============  =============  =================

No chain changes clock, so the chains carry no lockup latch. The scan flop
of ASAP7 has only an inverted output, so most neighbouring cells hold
inverted values, and each chain's own inversion from ``scan_in`` to
``scan_out`` is given in the description.

2.2 Shift clocks
----------------

``scan_clk`` runs at 400 MHz (2.5 ns). While ``test_mode`` is low the
divider is cleared at every ``scan_clk`` edge. From the first rising
``scan_clk`` edge after ``test_mode`` rises, the divider makes four 100 MHz
clocks, each rising one ``scan_clk`` period after the one before, as
listed below.

========  =================  ============================  ==========================
Phase     Clock              Rises on ``scan_clk`` rise    Registers
========  =================  ============================  ==========================
0         ``shift_clk0``     1, 5, 9, ...                  top and slice 0
1         ``shift_clk1``     2, 6, 10, ...                 slice 1
2         ``shift_clk2``     3, 7, 11, ...                 slice 2
3         ``shift_clk3``     4, 8, 12, ...                 slice 3
========  =================  ============================  ==========================

The shift-phase target script measures the mean arrival of ``shift_clk0``
at its flops 0.37 ns (FF) to 0.61 ns (SS) after its ``scan_clk`` edge, and
the other phases follow at 2.5 ns steps within 4 ps.

2.3 Test setup
--------------

Scan starts in these steps, which the STIL macro ``test_setup`` holds:

1. With ``test_mode`` low, ``scan_en`` high and ``clk`` low, run ``scan_clk``
   for one vector (four rises), which clears the divider.
2. Stop ``scan_clk`` low and raise ``test_mode``.
3. Start the shift vectors. Their first ``scan_clk`` rise is rise 1 of
   ``shift_clk0``.

Throughout the test ``rst_n`` is high in shift, ``trst_n`` is low, which
holds the TAP in reset, and the other inputs (``clk``, ``tck``, ``tms``,
``tdi``, ``in_valid``, ``in_data``, ``out_ready``) are held at 0. The slice
alone has no divider, and its setup is a single vector with ``test_mode``
and ``scan_en`` high and ``clk`` low.

2.4 Vector timing
-----------------

One vector lasts 10 ns and is one shift of every chain. The times below
are given from the start of the vector at the block's pins, for phase
``p`` from 0 to 3.

==========================================  ====================  ============================
Event                                       Time (ns)             Window of the constraints
==========================================  ====================  ============================
``scan_clk`` rises                          0.5 + 2.5p            2.5 ns period, 50% duty
``scan_in`` of phase ``p`` changes          1.75 + 2.5p           0 to 4.0 ns after the rise
``scan_out`` of phase ``p`` is strobed      2.5p                  last 4.0 ns before the rise
``scan_en`` and ``rst_n`` change            8.5                   0 to 1.0 ns after ``scan_clk``
==========================================  ====================  ============================

The windows are the port delays of the shift constraints, counted from the
phase's rise at its flops, which comes 0.37 to 0.61 ns after the pin's
rise. A ``scan_in`` change thus lands 0.64 to 0.88 ns after that rise, and
a strobe 0.87 to 1.11 ns before it. Because an input must change after
the rise that precedes its capture, every input set in a vector acts at
the rises of the next vector, and every strobe reads the value launched by
the rises of the vector before.

The slice alone shifts on ``clk`` with one rise at 0.5 ns, its scan inputs
changing at 1.75 ns, its outputs strobed at 0 ns and ``scan_en`` and
``rst_n`` changing at 8.5 ns, inside its own windows of 0 to 4.2 ns and
0 to 9.0 ns.

2.5 Shift and capture
---------------------

A test is a load and unload followed by one capture, in this order:

1. ``load_unload``: one shift vector for each bit of the longest chain (633
   at the top), each driving one bit into every chain and strobing one bit
   of every chain, then one more vector, whose rises take the last bit and
   which lowers ``scan_en``.
2. ``capture``: one vector with ``scan_en`` low at its rises, in which each
   phase rises once, ``shift_clk0`` first, and which raises ``scan_en``
   again.
3. The next ``load_unload`` unloads the captured values while it loads the
   next test.

A chain shorter than the longest is padded at the start of its load. Its
captured values leave in the first vectors of the unload. A load takes 634
vectors, 6.34 us.

After the last test the block is returned to function mode by the sequence
of the interface specification, section 11, before any beat is offered.

2.6 Scan description file
-------------------------

The scan description is a subset of STIL (IEEE 1450-1999). It contains
the blocks listed below.

===================  =========================================================================
Block                Content
===================  =========================================================================
``Header``           title, the netlist the file was traced from and its SHA-256
``Signals``          every port bit, ``scan_in`` bits with ``ScanIn`` and ``scan_out`` bits
                     with ``ScanOut``
``SignalGroups``     ``scan_inputs_phase<p>`` and ``scan_outputs_phase<p>`` for each phase,
                     ``held_inputs`` and ``other_outputs``
``Timing``           ``WaveformTable`` ``setup`` and ``shift``, with the times of section 2.4
``ScanStructures``   one ``ScanChain`` for each chain, named ``chain<port>``
``MacroDefs``        ``test_setup``
``Procedures``       ``load_unload`` and ``capture``
===================  =========================================================================

Each ``ScanChain`` holds the statements below.

=====================  ===================================================================
Statement              Content
=====================  ===================================================================
``ScanLength``         number of scan cells
``ScanIn``             ``scan_in[<port>]``
``ScanOut``            ``scan_out[<port>]``
``ScanMasterClock``    ``scan_clk`` at the top, ``clk`` at the slice
``ScanInversion``      1 when ``scan_out`` shows the complement of the bit at ``scan_in``
``Ann``                the shift clock of the chain and its lockup latches, if any
``ScanCells``          the scan flops from ``scan_in`` to ``scan_out``, by instance name
=====================  ===================================================================

A cell's value is the bit that its scan input took at the last shift. A
``!`` between two cells means that their values are complements, a ``!``
before the first cell refers to ``scan_in`` and one after the last cell to
``scan_out``, so the number of ``!`` marks is odd exactly when
``ScanInversion`` is 1. At the top a slice's cells are named through the
slice instance, such as ``u_slice2/u_bist/running$_SDFFE_PP0P_``. A lockup
latch is not a cell and would be named in the chain's ``Ann`` with the cell
it follows.

3. Memory BIST
==============

3.1 Test
--------

Each slice runs March C- over its 13 tables at once on ``clk``. The
elements are listed below, each applied to all 256 words in the order
given.

=======  ===========  ==============
Element  Order        Operations
=======  ===========  ==============
1        up           w0
2        up           r0, w1
3        up           r1, w0
4        down         r0, w1
5        down         r1, w0
6        up           r0
=======  ===========  ==============

The ten operations per word take 2,560 cycles. Every word read is shifted
into a 128-bit MISR beside its table, with internal feedback on the
primitive polynomial x^128 + x^7 + x^2 + x + 1, starting from 0. After
the last read each MISR is compared with the expected signature below,
and a difference sets the table's fail bit.

==============================  =========  ============================================
Macro                           Tables     Expected signature
==============================  =========  ============================================
``fakeram_256x128``             52         ``0x00000000000000002b55f8218a514780``
==============================  =========  ============================================

The descriptor store and the action table are not covered by BIST.

3.2 Registers
-------------

The TAP has a 4-bit instruction register, which captures ``0001``. Data
registers are shifted least significant bit first. The instructions used
are these.

===========  ==============  =======  ==============================================
Code         Instruction     Length   Use
===========  ==============  =======  ==============================================
``0001``     IDCODE          32       reads ``0xAAC15001`` in release 2.1.2
``1000``     BIST_CTRL       1        a 1 at Update-DR starts BIST
``1001``     BIST_STATUS     53       bit 0 done, bits 52 to 1 fail
``1111``     BYPASS          1        every other code too
===========  ==============  =======  ==============================================

Releases 2.1 and 2.1.1 read ``0x8AC15001``. Each layout revision reads its
own version (interface specification, section 10.1).

Fail bit ``1 + 13k + t`` belongs to table ``t`` of slice ``k``, the SRAM
``u_slice<k>/g_table[<t>].u_table/u_ram``. Table ``t`` holds key byte
``t``, so the tables cover the key fields as below.

=============  ===================================  =========================================
Tables         Key field                            Fail bits of slice ``k``
=============  ===================================  =========================================
0              protocol                             13k + 1
1, 2           destination port                     13k + 2, 13k + 3
3, 4           source port                          13k + 4, 13k + 5
5 to 8         destination address                  13k + 6 to 13k + 9
9 to 12        source address                       13k + 10 to 13k + 13
=============  ===================================  =========================================

3.3 Sequence
------------

BIST runs with ``test_mode`` and ``scan_en`` low, ``clk`` and ``tck``
running, ``in_valid`` low and ``out_ready`` high. The rising ``tck`` edge
that leaves Update-DR of the BIST_CTRL write is edge 0, and the later
edges are counted from it. The sequence is listed below.

=====  ==================================================  =================  ==============================
Step   Action                                              ``tck`` edges      Expected
=====  ==================================================  =================  ==============================
1      hold ``rst_n`` and ``trst_n`` low for 40 ``clk``
2      release both, wait 400 ``clk``                                         ``in_ready`` 1
3      TAP reset, five TMS 1 and one TMS 0
4      load IDCODE and read 32 bits                                           ``0xAAC15001``
5      load BIST_CTRL and shift in a 1                     ends at edge 0
6      load BIST_STATUS                                    1 to 10            ``in_ready`` 0
7      read 53 bits, captured at edge 13                   11 to 68           all 0
8      stay in Run-Test/Idle                               69 to 132
9      read 53 bits, captured at edge 135                  133 to 190         done 1, every fail bit 0
10     assert ``rst_n`` before the block is used again
=====  ==================================================  =================  ==============================

Each instruction load takes 10 edges and each read of ``n`` bits ``n + 5``
edges, from Run-Test/Idle back to it. A fail bit read as 1 in step 9 names
a failed table. BIST overwrites the tables, and ``in_ready`` stays low until
``rst_n``.

3.4 Run time
------------

The length of each part of the run follows from the RTL and is given below
in ``clk`` cycles.

==================================  ==================================  =========  ===================================
From                                To                                  Cycles     Made of
==================================  ==================================  =========  ===================================
edge 0                              ``in_ready`` falls                  3 to 4     synchronizer (2), request,
                                                                                   ``in_ready`` register
``in_ready`` falls                  ``bist_start`` at each slice        18         drain (14), start and its delay
                                                                                   (3), slice port register
``bist_start`` at the slice         ``bist_done`` at the slice          2,565      input register, request, launch,
                                                                                   march (2,560), flush, check
``bist_done`` at the slice          done in ``clk``                     2          slice port register, done register
``in_ready`` falls                  done in ``clk``                     2,585
==================================  ==================================  =========  ===================================

Done reaches the status register through a two-flop synchronizer on
``tck`` and the stage after the copy of the fail bits, so a Capture-DR
reads done = 1, together with the copied fail bits, from the fourth rising
``tck`` edge after done rises in ``clk``. Done rises at most 2,589 ns after
edge 0, and one more edge is allowed for the synchronizer to resolve, so
the result is captured at edge 2,589 / 20 rounded up, plus 5, which is
edge 135, 2.70 us after the start.

These lengths hold when no table work is pending at the start. A start
written within 18 ``clk`` cycles of ``rst_n`` rising is ignored, and a
start written before the clearing after reset has finished waits for it.

3.5 BIST description file
-------------------------

``acl_top_bist.json`` is a JSON object with the members listed below.

================  ==========================================================================
Member            Content
================  ==========================================================================
``format``        ``Maringa-ACL BIST description 1``
``clocks``        ``clk`` and ``tck`` periods in ns
``levels``        input levels held during the test
``tap``           instruction length and capture value, shift order, each instruction's
                  code and data length, IDCODE
``status``        status length, done bit, and for each fail bit its bit, slice, table, key
                  byte, key field, SRAM instance and macro
``march``         name, words, elements and operations
``misr``          width, polynomial, feedback mask, start value and input
``signatures``    expected signature of each macro kind, with its table count
``timing``        the lengths of section 3.4, the read edges and each RTL step
``sequence``      the steps of section 3.3, in order
================  ==========================================================================

Each entry of ``sequence`` has a ``step`` member that names its kind, as
below. The ``dr`` step marked ``reference`` ends at edge 0, and the one
marked ``result`` reads done and the fail bits.

==============  ============================================  ==========================================
Step            Members                                       Action
==============  ============================================  ==========================================
``reset``       ``rst_n``, ``trst_n``, ``clk_cycles``         set both resets and wait
``release``     ``rst_n``, ``trst_n``, ``clk_cycles``         set both resets and wait
``tap_reset``                                                 five TMS 1, one TMS 0
``ir``          ``instruction``                               load the instruction
``dr``          ``label``, ``length``, ``in``, ``expect``,    shift ``in``, compare TDO with ``expect``
                ``mask``                                      where ``mask`` is 1
``idle``        ``tck_cycles``                                stay in Run-Test/Idle
==============  ============================================  ==========================================

An ``expect`` object on a step (``expect_after`` on a ``dr`` step) gives pin
levels that must hold at its end. Values are hexadecimal strings.

The file is written by ``flow/bist_view.py`` rather than committed, so
that the codes, sizes, polynomial and signature always come from the RTL
packages, the drain count from the start logic and the march from its
model. The step lengths of section 3.4 are held in the script, and the
netlist simulation measures them.

4. Checks
=========

The gate-level simulations of the routed netlists (``make gates``) read the
descriptions, so they check each description together with its netlist.
The runs and their results are listed below.

==================  ======================  ===================================================  ========
Run                 Reads                   Checks                                               Result
==================  ======================  ===================================================  ========
chain shift, slice  ``acl_slice.stil``      every chain's ports, length and inversion by         PASS
                                            shifting random data, and the name, place and
                                            inversion of all 5,014 cells by reading each flop
                                            about every quarter chain
chain shift, top    ``acl_top.stil``        the same on the four phases, all 25,748 cells        PASS
BIST                ``acl_top_bist.json``   the sequence played on ``tck``, every read and       PASS
                                            pin level, and the lengths at the slice pins to
                                            the cycle
==================  ======================  ===================================================  ========

In the BIST run edge 0 came at 1,810.0 ns, ``in_ready`` fell 3.5 cycles
later, all four slices took ``bist_start`` 18 cycles after that and raised
``bist_done`` 2,565 cycles later, and the result, captured 111.5 ns after
done rose in ``clk``, read done 1 and no failed table.

Each run must fail on a planted fault, and for its own reason
(``make gates-bad``). The faults and the runs' answers are listed below.

====================================================  ==================================================
Planted fault                                         Answer
====================================================  ==================================================
scan input of a flop in slice chain 3 tied low         chain 3 wrong, 1,284 bits and 314 cells
scan input of a flop in top chain 36 tied low          chain 36 wrong, 1,317 bits and 317 cells
two neighbouring cells of top chain 21 swapped in      chain 21 wrong, 0 bits and 2 cells
the description
table 5 of slice 2 with cell 90/70 stuck at 1          fail bit 32 read 1, table s2t5 failed
====================================================  ==================================================

The STIL files have been read only by the project's own reader, and no
pattern was generated from them. The netlist runs carry no delays, so the
times of section 2.4 rest on the constraints and the measured clock
arrival, and capture was not simulated.

5. Known limits
===============

The limits that the tester and the chip's test flow should know are these:

* BIST erases the rules, and ``rst_n`` is required after it.
* Capture is one 100 MHz vector on the four phases in turn and is not an
  at-speed test.
* The chain lengths and cell names hold for the netlists named in each
  file's header, and the files are written anew for every layout.
