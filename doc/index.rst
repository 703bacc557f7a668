..
   ===========================================================================
   index.rst
   Contents of the block's documents
   ===========================================================================

###########
Maringa-ACL
###########

Maringa-ACL is a four-slice bit-vector packet classifier with incremental
rule update, in ASAP7 at 1.0 GHz. It is one ACL stage of a firewall and
switch chip. The documents below describe it.

=====================================  =============================================================
Document                               Contents
=====================================  =============================================================
`Specification <specification.rst>`_   the plan: units, pipeline, memories, clocks, floorplan, budgets
`Interface <interface.rst>`_           ports, packets, answers and registers
`Integration <integration.rst>`_       views, pins, supplies, clocks and test for the chip team
`Design review <design_review.rst>`_   review findings, fixes and the tests that cover them
`Protocol models <protocol.rst>`_      the update protocol's models and what they found
`Test description <test.rst>`_         scan chains, shift timing and memory BIST for the tester
`Metal-only ECOs <eco.rst>`_           changes to a released level on its spares, and the IDCODE trial
=====================================  =============================================================
