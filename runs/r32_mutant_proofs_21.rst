..
   ===========================================================================
   r32_mutant_proofs_21.rst
   Proofs of the two surviving mutants on release 2.1's RTL
   ===========================================================================

#############################################################
R32: proofs of the two surviving mutants on release 2.1's RTL
#############################################################

Since release 1.2 each SRAM wrapper clocks its macro through the kit clock
gate ``ICGx6p67DC_ASAP7_75t_R``. The reference synthesis of ``make
mutant-proofs`` has no model for it, so the target stopped before any
proof on release 2.0's and 2.1's RTL ("there is no module ...
ICGx6p67DC_ASAP7_75t_R"). The proof script now gives both sides of each
proof one model of the gate that always passes the clock.

1. Why the model holds
======================

In all three wrappers (``acl_table_sram``, ``acl_descriptor_ram`` and
``acl_action_ram``) the gate's enable is the macro's ``ce_in`` and its test
enable is tied low. The macro acts on a clock edge only while ``ce_in`` is
high: the descriptor store's model writes and reads only then, and the
table SRAM is a box compared at its pins on every edge. An edge that the
real gate would hold back therefore finds ``ce_in`` low and changes
nothing, so the model gives the same state and outputs on every edge. The
gates' own cycle behaviour is checked by the bench's clock probes, not by
these proofs.

2. Run
======

``make mutant-proofs`` (4 threads, 600 s budgets) on this checkout's RTL,
beside the release run R31 on the same machine:

.. code-block:: text

   MUTANT clear_address: rtl/top/acl_rule_manager.sv:513: u_rule_manager.clear_address[7] inverted
     checker exit 2: no answer within its budget (505 s)
     stand-in: 322 paired registers, 258 exempt, 0 box pins
     stand-in base case and 16 induction steps, one for each value of state: proved
   MUTANT clear_address PROVED EQUIVALENT in 884 s
   MUTANT upd_hi_q: rtl/slice/acl_slice.sv:89: upd_hi_q[9] inverted
     checker exit 2: no answer within its budget (513 s)
     stand-in: 194 paired registers, 1 exempt, 65 box pins
   MUTANT upd_hi_q PROVED EQUIVALENT in 567 s

As in run R09, the equivalence checker gave no answer on either mutant, and
both proofs rest on the project's own induction proof in Yosys, under the
assumptions of R09 (``scan_en`` low for the rule manager; ``upd_valid``
never high on two edges in a row at the slice).

``make mutant-proofs-bad`` must show the slice's mutant with ``upd_valid``
free ending in a counterexample from the checker (status 1) and the
stand-in proof failing to close on it (status 2). Its result is given in
section 3.

3. Bad case
===========

``make mutant-proofs-bad`` passed: with ``upd_valid`` free the checker
found the slice's mutant not equivalent in 136 s (status 1, with a
counterexample trace), and the stand-in proof alone failed its induction
step (status 2). Both proofs of section 2 therefore rest on their stated
assumptions, and the model of the clock gate does not hide the fault that
the free input exposes.
