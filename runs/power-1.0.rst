Power of release 1.0 by unit
============================

Release 1.0 draws 191.42 mW at TT on the bench workload: sixteen tiles at 10.68 mW and 20.61 mW in
the top's own cells. Before changing anything for release 1.1 we summed sign-off's per-instance
power (``power/instances.tsv``) by unit at both levels, to see where the clock-gating effort pays.

The layout is release 1.0's. It was rebuilt from a clean checkout of f5cb96f, whose RTL, flow and
settings equal those of c8658fa, and gave the same tile power to the last digit (10.6756 mW). Only
the sign-off power check ran (``--only power``) at each level. ``scripts/power_by_unit.py`` then
assigned every instance of the routed netlists. A register counts for the unit of its name, the
clock tree's buffers and gates count as clock tree, and every other cell counts for the unit that
owns most of the register inputs that it feeds. The repeaters at the top are the buffers that the
layout put on the row buses and decision returns.

Tile
----

==================  ======  =========  ========  =========  =======  =====  ========
Unit                 Cells  Registers  Internal  Switching  Leakage  Total  Share, %
==================  ======  =========  ========  =========  =======  =====  ========
sample file           2254        780      0.82       0.08     0.00   0.90       8.4
decision banks        6819       1848      1.95       0.22     0.01   2.18      20.4
rotators              2561        176      0.62       0.58     0.00   1.20      11.3
branch metrics        7692        740      1.94       1.32     0.03   3.28      30.7
add-compare-select    1872        104      0.43       0.40     0.01   0.84       7.8
traceback              107         28      0.04       0.01     0.00   0.04       0.4
control               1360        415      0.54       0.08     0.00   0.62       5.8
clock tree             112          0      0.44       1.18     0.00   1.61      15.1
ports                  202          0      0.00       0.00     0.00   0.01       0.1
------------------  ------  ---------  --------  ---------  -------  -----  --------
total                22981       4091      6.77       3.86     0.05  10.68     100.0
==================  ======  =========  ========  =========  =======  =====  ========

Power is in mW. The total also counts two inverters whose outputs are unread and draw nothing,
and leaves out the 90,576 fill and tap cells.

Top
---

========================  =====  =========  ========  =========  =======  ======  ========
Unit                      Cells  Registers  Internal  Switching  Leakage   Total  Share, %
========================  =====  =========  ========  =========  =======  ======  ========
input stage                6287        589      1.73       1.25     0.01    2.99       1.6
window buffer             13950       3072      3.42       1.63     0.02    5.07       2.6
scheduler and row buses    8806        578      0.92       0.68     0.01    1.61       0.8
collector                  5230        891      1.19       0.34     0.01    1.53       0.8
pass-through               4666        960      2.60       1.78     0.01    4.39       2.3
repeaters                   951          0      0.20       0.50     0.00    0.70       0.4
configuration and resets    491        166      0.09       0.00     0.00    0.09       0.0
clock tree                  257          0      1.00       2.26     0.00    3.26       1.7
tiles (16 x 10.68)           16          0    108.26      61.76     0.79  170.81      89.2
ports                      2840          0      0.25       0.70     0.01    0.96       0.5
------------------------  -----  ---------  --------  ---------  -------  ------  --------
total                     43494       6256    119.65      70.91     0.86  191.42     100.0
========================  =====  =========  ========  =========  =======  ======  ========

The ports row holds the port buffers and the inverters between the pass-through flops and
``pt_out``.

What we gate
------------

The two register files are 2,628 of the tile's 4,091 registers and draw 3.08 mW, 29% of the tile,
almost all of it internal power of flops that are clocked every cycle and hold their value through
an enable multiplexer. A sample entry is written once a pair and a decision entry once a pair, so
their clock pins can be idle nearly all the time. The window buffer is the largest unit of the
top's own (5.07 mW, 3,072 registers), and a beat writes only five of its 128 half chunks. These
three get clock gates. The branch metrics are the largest unit of the tile, but their registers
load new values every cycle, so a gate would save nothing there. The pass-through registers also
load every cycle.

We expect the files to keep about a quarter of their power, for their read multiplexers and the
gates, and the clock tree to lose about half of what it spends on the leaves that drove the file
registers (63% of the tile's registers). That saves about 2.3 mW in the files and 0.5 mW in the
tree, so a tile should draw about 7.9 mW. The window buffer should fall to about 1.5 mW. The block
then draws about 16 x 7.9 + 17 = 143 mW, under the goal of 153 mW.
