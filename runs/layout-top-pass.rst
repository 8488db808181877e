Top layout: pass-through columns, clock leaves and overflow
============================================================

Runs ``layout-top-3`` to ``layout-top-6``, the top from the floorplan to the routed database on
8 threads, with the tile of run ``make-signoff-2``. The RTL, the floorplan's outline and the tile
are unchanged. Slew figures are the flow's own extraction at the register clock pins; sign-off
read the baseline's worst pin 2.4 ps higher at TT (58.5 ps).

Run ``make-signoff-2`` left two thin figures at the top: a clock-pin slew of 58.5 ps at TT against
the limit of 60, at the second pass-through stage, and 7 tracks of global-route overflow over the
layers' 25% reserve, all at the east edge of the west strip between y = 160 and 195 um.

Cause
-----

Both came from the pass-through bus. The floorplan puts each stage in a region across its channel,
and the placer spread each region's flops along the channel with no pull towards their pins:

=======  ===============================  ====================================
Stage    Flops over 10 um from their pin  Farthest from its pin
=======  ===============================  ====================================
1        397 of 480                       299 um (bit 386)
2        387 of 480                       278 um (bit 365)
=======  ===============================  ====================================

The regions also keep out every cell that is not a member, so the inverter that synthesis puts
between the stages (the scan flops have only QN) and the repair's buffers on the 172 um wire went
to the nearest free rows outside the channel: the vertical channels, and for tile column 0 the
west strip's edge. A typical bit of column 0 ran from its first-stage flop at the strip's edge
through two buffers at x = 37 um down to its inverter at y = 87 um, and about a hundred such nets
filled the strip's edge, which is the overflow that the congestion report listed
(``grt_congestion.rpt``, nets ``load_slew38240``, ``load_slew46788`` and the like). The clock
leaves of the stages met the same fence: their buffers stood at the strips' edges and drove up to
85 um of flops from one end (``clknet_leaf_51``, BUFx24, 40 flops, 56.1 ps at TT).

Runs
----

=================  ===========================================  ========  ==========  =========
Run                Change                                       Overflow  Setup, SS   Slew, TT
=================  ===========================================  ========  ==========  =========
make-signoff-2     baseline (its layout built again)            7         +39.9       56.1
layout-top-3       inter-stage cells join stage 1; leaf span    11        +89.5       68.1
                   limit of 30 um for the tree builder
layout-top-4       bits placed at their pins' x; stage leaves   2         +108.8      44.7
                   moved to the middle of their flops
layout-top-5       as 4, with the placer's routability mode     2         +108.8      44.7
layout-top-6       as 4, wide AND-OR selects padded             0         +86.9       41.3
=================  ===========================================  ========  ==========  =========

Setup is the flow's figure after routing (sign-off read +44.6 ps on the baseline).

``layout-top-3`` moved the congestion into the first stage's channel and its north margin, and the
tree builder's cluster limit did not shorten the leaves (spans of 47 to 57 um), so it was dropped.
The flops were still scattered. ``layout-top-4`` placed each bit's flops, with the single-input
cells on its port side and between the stages, at its pins' x after global placement, in four
rows that take turns, and moved each leaf buffer of the stages to the middle of its flops inside
the region. Every flop then sits within 1.2 um of its pin, setup gained 60 ps, and two overflowing
edges were left, one in the channel between rows 1 and 2 at x = 64 um among the window buffer's
read selects and one in the vertical channel between columns 2 and 3 at y = 179 um among the
collector's. The placer's routability mode changed nothing in ``layout-top-5``, since it is on by
default. ``layout-top-6`` gives the AO33, OA33 and AO32 cells one free site on each side, which
cleared both edges.

=======================================  ==============  ==============
Figure                                   make-signoff-2  layout-top-6
=======================================  ==============  ==============
Global-route overflow, tracks            7               0
Setup at SS after routing (flow)         +39.9 ps        +86.9 ps
Hold at FF after routing (flow)          +11.1 ps        +10.1 ps
Worst clock-pin slew, SS / TT / FF       60.8 / 56.1 /   50.4 / 41.3 /
                                         55.4 ps         39.9 ps
Worst port pair across levels, SS / FF   14.0 / 16.6 ps  15.6 / 22.2 ps
Top cells, placed                        44,188          43,478
Hold buffers, share of top cell area     5.76%           6.07%
=======================================  ==============  ==============

What was not checked here: these are the flow's own figures. Sign-off read the layout of
``layout-top-6`` again in the clean-checkout run, whose record gives its figures.
