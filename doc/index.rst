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

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
