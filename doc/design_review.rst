Diabase-MLSE design review
==========================

The plan was reviewed before design work started, by reviewers who had no
part in it and saw only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second review
later added three cases on resets, the configuration crossing and the
pass-through. The plan and the specification were fixed as the tables below
record.

Bench runs are named by their ``test`` argument, on the top testbench
(``mlse_top_tb``) or on the tile testbench (``mlse_tile_tb``). Every bench run
checks its outputs bit for bit against the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Phase loop. With the phase update in the cycle after
       add-compare-select, a two-stage rotator delivers the new phase to
       symbol k+3 instead of k+2, and the output no longer matches the
       model.
     - serious
     - Stage 1 computes the sixteen candidate phases beside the branch
       metrics and stage 2 only selects them with the winners. The rotators
       have exactly two stages, and the loop gain is a shift.
     - Top test=drift and tile test=drift, with a frequency offset that
       moves the phase at every symbol. Placed tile timing at SS on the
       rotator and loop stages.
   * - 2
     - Decision return rate. A 40-bit return moves 10 decisions per
       request, which gives 8 per cycle at L = 24 and L = 32 and exactly 10,
       with no margin, at L = 28.
     - serious
     - The tile's return is 80 bits (20 decisions) and the collector
       repacks into beats of ten. Capacity is 16, 20 and 12 decisions per
       cycle at L = 24, 28 and 32.
     - Top test=workload, whose input and output figures must reach 10
       symbols per cycle at L = 28. The capacity at L = 24 and 32 is derived
       in the design plan.
   * - 3
     - Clock gating. A gate at the tile's clock root puts its own enable and
       reset flops behind it, so a gated tile never wakes and a four-state
       start leaves the enable unknown. Moving those flops to the ungated
       root breaks the port-register skew limit, and a tile gated while it
       still holds decisions hangs the collector.
     - serious
     - One gate per tile at the top, at the tile's clock pin. Its enable is
       the scheduler's enable, the tile's ``ctl_busy`` or the tile's reset in
       flight, and its test enable is ``scan_en``. The enable leads the first
       write strobe by at least two cycles.
     - Four-state reset simulation with every tile output known after
       reset. Top test=idle_wake and test=backpressure, tile test=gated, and
       the scan shift simulation through every chain.
   * - 4
     - Configuration timing. Tiles that sample the settings at pair start
       can see them as old, new, old, because a later pair may start before
       an earlier one. A running pair's last symbols can also meet the next
       pair's settings.
     - moderate
     - The scheduler samples the configuration when it assigns a pair and
       sends it with chunk A0. The tile keeps one copy for the running pair
       and one for the loaded pair.
     - Top test=config_update, with updates in mid-traffic checked against
       the model fed the same updates in pair order.
   * - 5
     - One reset alone. With a toggle crossing, a ring reset alone makes
       clk_dsp capture the defaults, and a clk_dsp reset held across two
       updates misses the programmed values.
     - serious
     - A four-phase request and acknowledge handshake. The clk_dsp side
       fetches the settings once after its reset, and a ring reset alone
       leaves the clk_dsp configuration unchanged.
     - Top test=reset_dsp and test=reset_ring, each in mid-traffic and in
       mid-handshake at its minimum length, with an access in the first
       cycle after the reset. Top test=reset_order and test=reset_both.
   * - 6
     - Burst order. If a burst sends slot A's chunks first, chunk A6 lands
       in pair cycle 49 and the running pair reads the next pair's samples
       in cycles 50 to 54.
     - moderate
     - Chunks alternate A0, B0, A1, B1. The next pair's first chunk is
       written no earlier than pair cycle 1.5L + 1.
     - Tile test=back_to_back, which sends every burst in the first cycle
       that ``win_open`` allows. An assertion in the tile that no sample
       write overtakes a read.
   * - 7
     - Top supply layer. Supply pins on M9 would need M8 straps inside the
       block, but the block may use layers up to M7 only and M8 and M9 carry
       the chip's power.
     - moderate
     - The top's supply pins are its M7 straps and the chip's M8 straps land
       on them. The top's share of the IR drop is measured from M7 to the
       tiles' M5 pins, fed at the assumed M8 crossings, and the top's supply
       layer is locked at M7. Until run ``ir-feed`` the sign-off fed the
       whole M7 straps. Fed at the crossings, the top met its 1.5% with M8
       every 20 um for each rail but not at 40 um, so the integration notes
       required 20 um. Release 1.1 draws less power and meets it at 40 um
       (1.360%), and the notes now require 40 um.
     - Sign-off routing, and IR analysis at the top fed at the M8 crossings
       listed in the sign-off configuration. The project's floorplan check on
       layers and pins.
   * - 8
     - Decision bank depth. Entry 2 x symbol + slot needs 64 entries at
       L = 32, more than the 56 in the requirements.
     - moderate
     - No change. The 56 x 16 banks of the requirements are 2L entries at
       the planned L = 28, and the banks follow the window length as 2L.
       We chose L = 28, so the banks have 56 entries.
     - Cell count of the first synthesis at L = 28 in the run record. Every
       bench run is at L = 28.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Settings fetch after ``rst_dsp_n``. At power-up the shadow registers
       hold random bits. If ``rst_dsp_n`` ends before the ring reset has
       reached them, the one fetch takes random settings and nothing
       corrects them. Later, a ring reset that changes the shadow on the
       edge of a fetch can leave a mix of old and default bits.
     - serious
     - The fetch is a level that the ring side treats like an update and
       answers only after its own reset has ended. The transfer register is
       loaded only when a request starts and holds through the handshake,
       so every capture is one whole set. ``in_ready`` waits for the fetch.
       The four-state reset simulation of the netlist then showed that a
       random ring side can still raise a request before its reset acts, so
       the clk_dsp side also captures nothing while ``rst_ring_n``, through
       its own synchronizer, is asserted.
     - Top test=reset_both from a random start state, test=reset_order in
       each order and overlap, and test=reset_dsp in mid-handshake. The
       four-state reset simulation of RTL and netlists.
   * - 2
     - Update during a handshake. An update strobed while the previous
       handshake is still busy changes the shadow but starts no request, so
       clk_dsp keeps the older set for good. Tests that leave a gap between
       updates pass.
     - serious
     - A pending flag keeps the update. When the handshake is idle again, a
       new request carries the latest shadow, so the last update always
       takes effect.
     - Top test=update_spacing, with updates at every spacing from one
       clk_ring cycle up, each checked for the last set taking effect.
   * - 3
     - Pass-through reset. With a reset on the 960 pass-through flops, a
       reset of this partition alone puts zeros on ``pt_out``, and the
       estimators to the south take them as samples.
     - serious
     - The pass-through flops have no reset, and ``pt_out`` follows
       ``pt_in`` by two cycles through either reset.
     - Every reset run of the top bench (test=reset_dsp, reset_ring,
       reset_order and reset_both) drives live pass-through data and checks
       ``pt_out`` throughout.

Review of the power recovery of release 1.1
-------------------------------------------

Release 1.1 gates the clocks of the tile's register files and of the top's
window buffer, with the benches and their vectors kept as released. The plan
of that change was reviewed in the same way, against the requirements, the
plan and the released sources.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Window buffer gate per chunk. A beat writes half chunks, so the beat
       that writes the upper half of a chunk would also load its lower half,
       and symbols 8 and 9 of every even beat would be lost.
     - serious
     - One gate per half chunk (128 gates of 24 flops), each the only write
       enable of its half.
     - Top bench on the RTL and on both netlists (sign-off bench and gatesim).
       The window buffer proved equal to its release 1.0 version and
       compared with it over 300,000 random cycles (make
       module-equivalence).
   * - R2
     - Gates on the tiles' root. The top's tree sent every clock gate pin to
       the gate root that is matched to the tiles, so the window buffer's
       3,072 flops, half of the top's, would take the tile trunk's latency
       and move the mean arrival that the port budgets count from. pt_in hold
       at FF was +1.1 ps.
     - serious
     - The tile gates are picked by instance, and the window buffer's gates
       hang from the register root. Their own trees are built first, so that
       the register tree counts the time behind them.
     - Arrivals of the gated and ungated registers at SS, TT and FF from
       make clock-levels, the shift of the mean, and pt_in hold at FF, in the
       release 1.1 run record. Sign-off slack and clocks at the top, and the
       cross-level check.
   * - R3
     - Gated port registers. ``dec_data`` would keep its last word while
       ``dec_valid`` is low, miss its reset, and move a leaf that the 30 ps
       cross-level skew holds.
     - serious
     - Port registers stay on the ungated tree. Only file entries and window
       buffer halves, which have no reset, are gated.
     - Tile bench (test=hold, test=reset, test=gated), sign-off clocks check
       at both levels and make clock-levels.
   * - R4
     - Write condition behind a gate. If the gated process kept its own
       write condition, a mutant that holds a gate's enable at 1 would only
       change power, and the locked benches could not catch it.
     - serious
     - The gate is the only write enable of its group; the gated flops load
       their data on every gated edge.
     - Sign-off mutant check at both levels.
   * - R5
     - Latency. The top bench checks content and order, not latency, so a
       module that delivers a beat a cycle early or late would pass.
     - serious
     - Each changed module is held to its release 1.0 version.
     - make module-equivalence: a proof with the gates read as enables, and a
       comparison of every output in every cycle in both simulators, seen to
       fail on a planted difference in each module
       (make module-equivalence-selftest).

Review of the hold repair of release 1.2
----------------------------------------

Release 1.2 finds the top's hold cells at their causes and removes them there, with the tile
unchanged. The plan of that change was reviewed in the same way, against the requirements and the
release 1.1 sources and run record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Two references. The budgets count from ``at_mean_arrival``, the mean
       of the registers that a view loads: the top's own in the top's
       sign-off, the whole partition's in flat timing. Release 1.1 had
       ``out_dec`` at +0.5 ps flat at FF, and margins set from the pt_in gap
       alone would lower it.
     - serious
     - The integration notes give each view's reference with its arrival at
       SS, TT and FF. The routed top matches its registers to the tiles by
       the worst port pair, which brings the two means within 5 ps at FF;
       the flow's hold margin stays 10 ps on every path. Release 1.2:
       ``out_dec`` +9.5 ps and ``pt_in`` +16.5 ps flat at FF, +50.2 ps and
       +18.1 ps in sign-off.
     - Both reference pins and the out_dec and pt_in slacks on the release 1.1
       and 1.2 databases: make port-reference (flat), make hold-reading (top
       alone) and sign-off's own slack run; flat hold at FF at least +5 ps in
       both modes (make flat-timing).
   * - H2
     - Lag alone. The trial that moved each window buffer gate up the tree is
       not explained by the gated flops' lag: the 5% derates on the part
       that launch and capture do not share, the repair at SS and the
       write's three launch legs must be read.
     - serious
     - Read before any change: each large group's median path clock-expanded
       at SS and FF, the common point, the CRPR credit, the derate after the
       common point, the lag, every launch leg, hold time and uncertainty,
       the columns adding up to the tool's slack (checked by the script).
       The window buffer's cells turned out to sit on shift hops between
       gates, and the writes hold none. The trial's layout was not kept and
       is not rebuilt.
     - make hold-reading on the release 1.0 and 1.1 layouts (run record *Hold
       reading of releases 1.0 and 1.1*, committed before the fix).
   * - H3
     - Mean arrival. Release 1.0's mean cannot come back without breaking
       the 30 ps port-register skew across the levels.
     - serious
     - No target on the mean. The integration notes' insertion table is
       redone from the new layout.
     - make clock-levels at SS, TT and FF (every port-register pair within
       30 ps) and sign-off's clocks check.
   * - H4
     - Counting. Removing the write-path cells alone would leave 6.54%, and
       delay that a script or the clock tree adds would escape a count by
       instance name.
     - serious
     - The cell-mix check holds the top under 8% again, goal 6.5%. The
       reading's table equals the check's count, and every other cell that
       the layout inserted is listed by name (port buffers, slew and setup
       repair, clock tree, matching): no hold delay comes under another name.
     - make hold-reading on releases 1.0 (4,702 cells), 1.1 (7,728) and 1.2,
       each equal to the cell-mix check's count of the same DEF; make
       cell-mix-top.
   * - H5
     - Slew corner. The 54 ps target named no corner; sign-off reads it at
       TT, SS runs about 15% above, and the fix moves the same leaves.
     - moderate
     - The target stands at TT as sign-off reads it; the SS figure is
       recorded on both layouts.
     - make clock-slew at SS, TT and FF on releases 1.1 and 1.2; sign-off's
       clocks check at TT.

Review of spare cells, the metal-only ECO stage and the shift views (release 1.3)
---------------------------------------------------------------------------------

Release 1.3 adds clusters of spare cells to the base layers of both levels, a metal-only ECO
stage rehearsed on a change that keeps the function, and timing views of the shift mode. The RTL
and the benches are those of release 1.2. The plan of the change was reviewed in the same way,
against the requirements, the architecture plan and the release 1.2 sources and run record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Dangling sweep. The scan stage's stitching ends by destroying every
       tie cell and buffer whose output has no load. That takes each
       cluster's spare buffers, and a TIEHI that drives nothing. With
       dont_touch set the destroy stops with an error, and without it the
       spares vanish without a message.
     - serious
     - The sweep skips dont_touch cells and every cell named ``spare_*``.
       Every tie cell of a cluster drives spare inputs (TIEHI the NAND2,
       AND2, AOI21, OAI21 and AO22, TIELO the rest).
     - make spare-reach: spares counted by master in the placed,
       scan-stage and final DEF of both levels, every cluster complete.
   * - S2
     - Own checks. A tied spare flop reads as "no scan flop" in the
       floorplan check, and as an unclocked register pin in the
       placed-design check and the hand-off read-back.
     - serious
     - Spares are counted apart. A spare flop passes only if its D and CLK
       come from its own cluster's tie cell.
     - make check-final, check-placed-tile, check-placed-top and the
       read-back in make handoff pass on the new layouts. make
       check-final-selftest, check-floorplan-selftest, check-placed-selftest
       and handoff-selftest fail on a plain flop that is not a spare and on
       a spare flop clocked from another cluster's tie.
   * - S3
     - Shift timing through the gates. OpenSTA passes no rising edge
       through the kit's clock gate held open by ``scan_en``, so shift
       views would lack the arcs of chains behind a gate, and flat shift
       timing checks hops between gated and ungated flops against the
       wrong edge.
     - serious
     - In the project's own shift sessions only the scan flops' SE pins are
       held at 1, so the clock passes each gate on its rising edge.
     - make flat-timing (shift mode clocks as many register pins as the
       functional mode, 71,712), the read-back of the shift views at SS, TT
       and FF in make handoff (arcs on every ``scan_in`` and ``scan_out``
       bit), and make shift-view-timing (the views' scan slack against flat
       timing, within 5 ps), each with its self-test.
   * - S4
     - Channel spares. Spares inside the pass-through channels would be
       pushed out by legalisation, the margins' repeaters would lie over
       80 um from a cluster, and the tile gates at mid-row 43 um from the
       nearest crossing.
     - moderate
     - A spare in a pass-through channel joins that channel's region.
       Clusters stand in both margins over each tile column and each
       vertical channel, and at mid-row in each vertical channel.
     - make spare-reach on the placed and final DEF: every cell within
       the reach of a complete cluster (tile 25 um, top 40 um), every
       cluster within 2 um of its planned site.
   * - S5
     - ECO and dont_touch. The ECO stage reads the released database with
       its dont_touch flags, so rewiring a spare stops with an error.
     - moderate
     - The stage clears dont_touch on the spares that the ECO file names,
       makes the edits and sets it again.
     - make eco-rehearsal at both levels, signed off with
       ``signoff/mlse_tile-eco.toml`` and ``signoff/mlse_top-eco.toml``:
       frozen reports no cell added, removed, moved or resized, and four
       nets rerouted at each level (run record *Metal-only change
       rehearsal*).
