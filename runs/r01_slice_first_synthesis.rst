..
   ===========================================================================
   r01_slice_first_synthesis.rst
   First synthesis of the slice and its size setting
   ===========================================================================

#######################################
R01: first synthesis of the slice
#######################################

The slice RTL was synthesized alone at the slow corner with RVT, LVT and
SLVT cells and the table SRAM's timing view, against a 1.0 ns clock, before
the flow existed. ``RULES_PER_SLICE`` was 64, the largest value the
specification accepts.

The first netlist met the clock with only 5 to 30 ps to spare. The worst
paths started at the command start and at the synchronous reset, each of
which fanned out to all 13 table channels. The RTL was changed so that each
channel registers the command load, holds its own end address, and has its
own reset register one cycle behind the slice's. The engine's ready flag
became a single register.

================================  ==============  ==============
Figure                            First netlist   After the fix
================================  ==============  ==============
Cells (standard cells + macros)   not recorded    22,369
Registers                         not recorded    4,978
Standard-cell area (um2)          not recorded    3,181
Estimated worst slack (ps)        5 to 30         63
SLVT share                        not recorded    0.2%
================================  ==============  ==============

At 64 rules the slice is below the 27,000 cells of the plan, and no
accepted setting comes nearer, so ``RULES_PER_SLICE`` stays at 64. About
5,000 of the cells are inverters that keep every register at the RTL's
polarity. Clock gating was not inferred in this run, so enable multiplexers
stand where the flow's run has gates (R02).

Not checked in this run: placement, parasitics and the early SRAM clock.
