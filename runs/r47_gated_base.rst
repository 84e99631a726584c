Run r47: the gated base with its chains ordered by clock gate
=============================================================

``make signoff-base SIGNOFF_RECORD=--record`` on commit ad9d2df: the RTL
of the power plan (P1 to P9) on the flow that holds the registers through
hold repair and keeps each gate's flip-flops together in the scan chains.
The layout reached the GDS in about six minutes, and the ECO added 733 hold
buffers (1,601 in run r45). The verdict::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed (scan shift through 8 chains of 6,439 flip-flops,
four-state reset, TopMetal2, block figures at 59.00%), and the team's
equivalence checker proved the final netlist equal to the RTL
(``make equiv-final``).

============================== ============== ==============
Figure                         r29 (1.2)      r47
============================== ============== ==============
power, sign-off                35.479 mW      24.489 mW
clock tree                     6.135 mW       5.751 mW
flip-flops and gates           13.830 mW      10.330 mW
other logic                    4.779 mW       4.696 mW
SRAMs, sign-off's estimate     10.734 mW      3.712 mW
setup slack, slow              +0.202 ns      +0.022 ns
hold slack                     +0.031 ns      +0.037 ns
clock slew at registers        65 ps          70 ps
static drop                    0.28%          0.24%
cell area                      788,482 um2    795,694 um2
wire                           3,388,964 um   3,733,067 um
============================== ============== ==============

The power goal (at most 31.9 mW) passed, but setup at the slow corner kept
only +0.022 ns, below the release's margin of 0.1 ns. The worst paths are
the accumulator's reads into the inverse engine's captures (six endpoints
under 0.1 ns, the worst ``read_capture1[55]``) and the reflected engine's
reads into its captures (+0.095 ns). The paths that leave those captures
keep 2.3 and 3.2 ns, so run r50 gives the captures more clock offset.

Most of the drop in sign-off's SRAM figure is not real. Sign-off's power
analysis takes each macro's select and its read or write enable as
independent, and with the enables following the select (P9) it counts
the square of the select's probability. From the counted accesses
(``make sram-energy``) the macros draw 25.78 mW on release 1.2's RTL and
25.53 mW on release 1.3's. The specification (*Power*) gives the block's
power on all three bases.
