..
   ===========================================================================
   r09_mutant_proofs.rst
   Equivalence proofs of the two surviving mutants
   ===========================================================================

####################################################
R09: equivalence proofs of the two surviving mutants
####################################################

The sign-off's mutants check leaves two mutants that no bench catches and
that are held to change no port. Each was compared with its original, from
reset, by ``make mutant-proofs`` at 4 threads. Both are proved equivalent
under the assumptions stated below. The equivalence checker gave no answer
on either within its 600 s budget, so both proofs rest on the project's own
induction proof in Yosys, which the same script runs when the checker is
undecided. The whole target took 22.2 minutes and at most 8.5 GB (the
checker on the rule manager, as GNU time reports it).

1. Mutants and assumptions
==========================

Each mutant inverts the Q output of one register bit for every reader,
including the register's own next-state logic and hold path. It is made
from the flat reference of the original, in which the register's
flip-flop is cut from its net and the net is driven through an inverter.

The two comparisons are listed below.

====================  ===========================  ============  ==========================================
Mutant                Compared at                  Reset         Assumed
====================  ===========================  ============  ==========================================
``clear_address[7]``  rule manager, with its       ``reset_n``   ``scan_en`` low
                      descriptor store modelled    1 cycle
``upd_hi_q[9]``       slice, inside a wrapper      ``rst_n``     ``upd_valid`` never high on two rising
                      that enforces the rule       3 cycles      edges in a row
====================  ===========================  ============  ==========================================

The rule manager is instantiated once in the top and holds the whole store,
so equality at its ports carries to the top's. Its store is modelled,
because the mutant changes the store's address pins. The slice's rule on
``upd_valid`` is taken as one of the rules that the top keeps at the slice
ports (interface specification, section 12). No other slice-port rule is
assumed. Both designs start from the same power-up, and any input may
change after the reset, including the reset itself.

2. Results
==========

The wall times below are those of the make run.

====================  =====================  ===============================  ==========
Mutant                Checker, 600 s         Own proof                        Wall time
====================  =====================  ===============================  ==========
``clear_address[7]``  no answer (488 s)      proved (base and 16 steps)       783 s
``upd_hi_q[9]``       no answer (503 s)      proved (two bases and 1 step)    550 s
====================  =====================  ===============================  ==========

.. code-block:: text

   MUTANT clear_address: rtl/top/acl_rule_manager.sv:513: u_rule_manager.clear_address[7] inverted
     assumes: scan_en held at 0
     stand-in: 322 paired registers, 258 exempt, 0 box pins
     stand-in base case from any common power-up, 1 reset cycles: proved (26 s, base_0.log)
     stand-in induction step, state = 0: 19 outputs and box pins, 521 invariants, proved (34 s, step_0.log)
     stand-in induction step, state = 1: 19 outputs and box pins, 521 invariants, proved (20 s, step_1.log)
     ...
   MUTANT clear_address PROVED EQUIVALENT in 783 s
   MUTANT upd_hi_q: rtl/slice/acl_slice.sv:89: upd_hi_q[9] inverted
     assumes: upd_valid is never high on two edges in a row
     stand-in: 194 paired registers, 1 exempt, 65 box pins
     stand-in base case from any common power-up, 3 reset cycles: proved (40 s, base_0.log)
     stand-in base case from a start of zeros, 3 reset cycles, box pins compared through the reset: proved (4 s, base_1.log)
     stand-in induction step, any state: 73 outputs and box pins, 105 invariants, proved (3 s, step_0.log)
   MUTANT upd_hi_q PROVED EQUIVALENT in 550 s

The checker reported that it found no relation between the registers. The
relations that hold here depend on the state, so they are not the
equalities that it pairs registers by.

3. Own proof
============

Each design is cut at its flip-flops into one step of logic. The step check
gives both designs the same state for every paired register, assumes the
invariants of the mutant, and proves that the outputs, the box pins, the
paired next states and the invariants on the next state agree. The base
check runs both designs from one power-up through the reset and proves the
invariants after it. Both checks are combinational. Yosys merges the logic
that the two designs share before the SAT solver runs, which is what makes
the step fast: a plain k-induction of the slice's mutant took 19 minutes
in Yosys's solver and 15 minutes in SymbiYosys, against 3 s here.

The rule manager's mutant clears the store in another order. In step c of
the clearing it writes address pi(c), which is c with bit 7 inverted on the
even steps. Every address is written, and the last step is step 255 in both
designs, so both leave the clearing in the same cycle with the whole store
at zero. Outside the clearing the register is not read. The invariants
relate the two counters during the clearing, hold each word at zero once
its own design has cleared it, and make the stores equal outside the
clearing. The step is split by the 16 values of ``state``, and outside the
clearing the words are shared, with their equality proved on every next
state.

The slice's register is read only when table 1 loads its counters, two
rising edges after ``upd_valid``. Right after the loading edge the mutant
reads the bit inverted. Its hold path reads the inverted bit too, so after
the next edge it reads the bit right. Two invariants carry this: after ``upd_valid`` the stored bits
are equal and the wrapper has seen the command, and while table 1 loads
with a range the mutant's stored bit is the complement.

4. Failing runs
===============

``make mutant-proofs-bad`` runs the slice's mutant with ``upd_valid`` free. It
passed in 138 s, because both of its runs failed as they must. The checker
found a counterexample in 106 s. It is 1,482 frames long, holds
``upd_valid`` high over several rising edges in a row before the end, and
the designs part at bit 1 of table 1's SRAM address. The own proof on the
same mutant proved both base checks and failed the step (30 s).

Three single runs of the own proof removed one part at a time, and each
step failed:

==================================================  ==========================
Change                                              Step that failed
==================================================  ==========================
rule manager, no invariants on the store's words    state 0
rule manager, ``scan_en`` free                      states 0 and 1
slice, no invariant at table 1's load               the single step
==================================================  ==========================

These runs were made before the script gained its second base check, which
does not change the step.

5. Not checked
==============

Box outputs are taken as one input to both designs, as in the checker. From
some power-ups, with table 1 in a load as the reset starts, the slice's
SRAM pins differ during the reset. The clearing that follows the reset
writes every entry of every table, but the proof does not model the
tables, so the box pins are compared through the reset only from a start
of zeros. Undefined values of the original (defaults of its case
statements) are read as 0 in both designs of the own proof, and as free in
the original for the checker. The claim for the rule manager holds in
function mode only. While ``scan_en`` is high the store does not write, and
shift during the clearing can leave the two stores with different words.
