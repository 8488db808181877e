Top IR drop at the chip's M8 crossings
======================================

Runs ``ir-feed-40`` and ``ir-feed-20``, the sign-off command's power and IR checks (``--only
power,ir``) on the top of run ``layout-top-6``, with the tile's power from its own sign-off run
(16 x 10.68 mW, 191.4 mW in all at TT on the workload).

The plan and the design review measure the top's share of the static drop from its M7 supply
straps, fed only where the chip's M8 straps cross them. The sign-off configuration gave no feed
points, and the command then feeds each rail over its block pins along their whole length. That
is how run ``make-signoff-2`` read 1.011%: it never modelled the chip's M8.

The feed points now stand in ``signoff/mlse_top.supply.toml``, written by
``scripts/supply_points.py`` from the top's power grid (``make supply-points``): one point where
each M7 strap of a rail crosses an assumed M8 strap of the same rail. The generator stops when a
rail has no M7 strap, as it does on the tile's grid.

==============  =====================================  ==========  ==========  ========
Run             M8 straps of each rail                 Points      VDD drop    VSS drop
==============  =====================================  ==========  ==========  ========
make-signoff-2  none, whole M7 straps fed              -           1.011%      0.810%
ir-feed-40      every 40 um, VDD from 10 um, VSS 30    432 / 392   1.719%      1.598%
ir-feed-20      every 20 um, VDD from 5 um, VSS 15     816 / 833   1.436%      1.176%
==============  =====================================  ==========  ==========  ========

At the 40 um pitch that the integration notes had assumed, both rails miss the top's 1.5% share,
at the tiles of rows 0 and 1 in columns 1 and 2, where the current of the tiles gathers. At 20 um
both pass, VDD with 0.064 points in hand. Halving the pitch removed only 0.28 points, because most
of the drop lies between the M7 straps and the tiles' M5 pins (1.01% even with the straps fed
along their length), so the M8 pitch cannot buy much more. We took the 20 um pitch as the chip
requirement in the integration notes. A finer top grid on M6 and M7 would lower the drop, but it
takes tracks from the pass-through bus and the row buses, which have just been cleared of
overflow, so it was not tried.

Not checked: the drop with the real chip grid, its own resistance above M8, and any dynamic drop.
