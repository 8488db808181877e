First synthesis and the window length
=====================================

Run ``synth-sizing``, at the slow corner with LVT flops and LVT or SLVT logic, on the first
complete RTL of both levels.

We synthesized the tile at each accepted window length to see how far the length moves its size.
The counts at 24 and 32 were taken with the same script one small RTL edit before the final
version, so they are good to a few tens of cells.

========  ========  =======  =====================
L         Cells     Flops    Decision file entries
========  ========  =======  =====================
24        19,417    3,568    48
28        20,262    3,872    56
32        21,000    4,162    64
========  ========  =======  =====================

The length moves the tile by under 8% across its range, far less than the plan expected, because
the survivor loop, rotators and branch metrics do not depend on it. Every length stays below the
27,000 cells of the estimate, and L = 32 comes nearest by about 700 cells. We kept L = 28. It is
the only length at which the decision banks have the 56 x 16 bits that the requirements give, and
the 64-chunk window buffer holds the burst timing at 28 but needs about 69 chunks at 32, which
would add a fifth to the top's largest unit when the top is already twice its estimate.

The flow's synthesis of the final RTL at L = 28 gave:

===================  ===========  ===========
Figure               Tile         Top (own)
===================  ===========  ===========
Cells                21,710       33,609
Flops                4,091        6,093
Cell area            3,063.6 um2  4,876.2 um2
SLVT share of cells  17.7%        2.8%
===================  ===========  ===========

At the top, the window buffer is 3,072 of the 6,093 flops and its four 64:1 read ports take about
11,700 cells, so the top is more than twice the 15,000 of the estimate and above the 30,000 of the
planned size. Sign-off's size check allows 1.5 times the planned size and passes. About one cell
in five at both levels is an inverter behind a flop, because the kit's scan flops have only an
inverted output and synthesis keeps the register polarity.
