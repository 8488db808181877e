Top sign-off
============

Three runs of the sign-off command read the top, none of them whole on the final layout.

``signoff-top-0`` read the top of ``layout-1`` (the netlist from before the registered derotator
sums) and was stopped after an hour, before its DRC and mutants finished, to free the machine for
the second layout. Every check that finished passed apart from the rows the pending list still
held and two real misses::

  PASS  crossings    5 of 5 items passed
  PASS  bench        15 of 15 items passed
  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 43 ports meet logic with no buffer or pad between: in_valid, out_ready, ...
  OPEN  rtl          5 of 6 items passed
        fail registers: 147 of 6162 registers' next states differ from the RTL: u_input_stage.write_valid, ...

Placement, grid, routing, LVS, power, IR, macros, parasitics, slack, corners, clocks, gatesim,
equivalence, structure, coverage, exceptions, constraints and SDC passed there. The ``rtl`` miss
was expected, since the RTL had moved on, and the port buffers were added in ``layout-2``.

``signoff-top-partial`` (``--only slack,clocks,electrical``) read the top of ``layout-2``: worst
setup slack +132.7 ps, hold +10.0 ps, clock slew 44.7 ps against 60, port skew 18.7 ps, and every
switching port buffered. All three checks passed; the run's FAIL came only from stale pending rows.

``signoff-top-1``, the whole run on ``layout-2`` with the tile's passing run behind it, passed
lock, size, design, structure, bench (16 of 16), equivalence, placement, coverage and crossings,
and was then ended by the machine's out-of-memory killer while the CI run of a fresh clone ran
beside it. Its remaining checks, DRC above all, are open, and the top is not signed off. Its early
run after the CI check found one unconstrained endpoint, the first stage of the new clk_dsp
synchronizer of ``rst_ring_n``, which now has its bounded crossing like the other reset inputs.

The first whole run of the top, on a layout built from a clean checkout, is ``make-signoff-1`` in
the record of the clean-checkout runs, and the first that passed with every own check is
``make-signoff-2``.
