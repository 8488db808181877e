Four-state reset simulation: the configuration crossing at power-up
===================================================================

Run ``reset-x-1``, the four-state reset bench on the RTL and on the synthesized netlists, both
resets at their minimum length from an unknown start.

On the RTL no control output stayed unknown. On the top's netlist ``in_ready`` became unknown at
clk_dsp cycle 29, 13 cycles after reset, and stayed unknown to the end of the run, for ring
offsets of 100, 5000 and 9900 ps. The clk_dsp reset had ended, and the clk_dsp side of the
configuration crossing acted on a request whose value was still unknown, because the ring side's
own reset reaches its request register only at its fourth edge, about 32 ns in. The RTL hid this
because an ``if`` on an unknown condition takes its else branch.

The fault is real. Runs of the RTL from 80 random two-state starts showed three in which the ring
side raised a request before its reset acted and clk_dsp captured it: two of them loaded random
configurations (``951d1f`` and ``9e58a2``) and then let traffic in with them.

The clk_dsp side now synchronizes ``rst_ring_n`` as well and captures nothing while it is
asserted. The specification states the rule and why it is enough. The top bench's reset runs pass
from random starts after the change.
