Diabase-MLSE design plan
========================

Diabase-MLSE is one partition of a coherent receive DSP. It takes ten 16QAM
samples per clk_dsp cycle, cuts the stream into overlapping windows and
detects each window with a four-state sequence detector that tracks the
carrier phase separately for every survivor. Sixteen copies of one tile
(``mlse_tile``, instances ``u_tile_r0_c0`` to ``u_tile_r3_c3``, row r from
north to south and column c from west to east) do the detection. The top
level (``mlse_top``) feeds them, puts their decisions back in stream order
and carries an unrelated 480-bit bus from the north edge to the south edge.
The kit is ASAP7, and clk_dsp runs at 850 MHz (1.176 ns) at SS, 0.63 V and
100 C.

This plan explains how the design is built and where it sits on the die.
What is seen at the ports, and every numeric rule the testbenches check, is
in the interface specification. All parameters live
in the package ``mlse_pkg``.

.. |synth_tile_cells| replace:: 21,710
.. |synth_top_cells| replace:: 33,609
.. |synth_all_cells| replace:: 380,969
.. |synth_tile_flops| replace:: 4,091
.. |synth_top_flops| replace:: 6,093


Windows and throughput
----------------------

The sizing parameter is the window length L (``WIN_LEN``). We chose L = 28,
and the design accepts any multiple of four from 24 to 32. Every window has
4 warm-up symbols, K = L - 8 kept symbols (``WIN_KEEP``) and 4 tail symbols,
so consecutive windows start K symbols apart and overlap by 8. Because L is a
multiple of four, every window starts on a boundary of a 4-symbol chunk.

A tile takes windows in pairs. Window 2p runs in slot A and window 2p+1 in
slot B of the same tile, and the two slots take turns cycle by cycle. A tile
therefore advances one symbol of one window per cycle and finishes a pair
every 2L cycles. Sixteen tiles keep 16K/L symbols per cycle, while the input
brings 10, so each tile is busy 10L/(16K) of the time.

.. list-table:: Window arithmetic
   :header-rows: 1

   * - Figure
     - L = 24
     - L = 28 (chosen)
     - L = 32
   * - Kept symbols K = L - 8
     - 16
     - 20
     - 24
   * - Kept symbols per cycle, 16K/L
     - 10.67
     - 11.43
     - 12.00
   * - Tile busy share, 10L/(16K)
     - 94%
     - 88%
     - 83%
   * - Burst to load a pair, L/2 cycles
     - 12
     - 14
     - 16
   * - Forward pass of a pair, 2L cycles
     - 48
     - 56
     - 64
   * - Return requests per window, K/20 rounded up
     - 1
     - 1
     - 2
   * - Return capacity, decisions per cycle
     - 16
     - 20
     - 12
   * - Decision bank depth, 2L entries
     - 48
     - 56
     - 64
   * - Window buffer needed, chunks
     - 55
     - 61
     - 69

Every column keeps the kept rate and the return capacity above the 10
symbols per cycle that the input and output carry. The last row is derived
below. It is the only figure that L = 32 would break, because the window
buffer has 64 chunks.


Top level
---------

Data flows from west to east. The west strip holds the input stage, the
window buffer, the scheduler, the configuration ring and the reset
synchronizers. Four row buses carry the windows east into the tiles, and the
east strip holds the collector and the output registers.

Input stage
~~~~~~~~~~~

The input stage registers the beat and rotates all ten samples back by the
beat's coarse phase ``in_phase``. One sine and cosine lookup serves the whole
beat, and ten complex multipliers round half up and saturate to 6 bits per
axis. The stage has three pipeline registers after the input register (the
table and its digits, the product sums, and the saturated result), so a beat
is written to the window buffer at the fourth edge after it was accepted.
The tiles store these de-rotated samples, and their own rotators only apply
the per-survivor fine phase.

Window buffer
~~~~~~~~~~~~~

The window buffer is a circular buffer of 64 chunks of four 12-bit samples
(3,072 bits). It holds the stream from the first chunk of the oldest pair
still being sent to the newest beat. A pair's space is released when the last
chunk of its burst has been read. Chunk -1 (stream symbols -4 to -1, the
warm-up of window 0) is forced to zero by logic, because the buffer has no
reset and its storage holds stale values after a reset.

A beat lands on three consecutive chunks and starts at chunk offset 0 or 2,
so it writes five half chunks. Each half chunk (two samples, 24 flops) has its
own clock gate, and the gate is the half's only write enable, so a beat clocks
120 of the 3,072 flops. The gate's enable is a short decode of the input
stage's registered write position. A gate per chunk would not do, because the
beat that writes the upper half of a chunk would also load the lower half.

The depth follows from the burst timing. In steady state a pair becomes
complete every 2K/10 cycles. The scheduler reads its first chunk 2 cycles
after the beat holding its last symbol is written, and its burst then reads
one chunk per cycle for L/2 cycles. Meanwhile the input keeps writing ten
symbols per cycle, and ``in_ready`` must also leave room for the four beats
that the input stage may already hold. At L = 28 this adds up as follows.

.. list-table:: Window buffer depth at L = 28
   :header-rows: 1

   * - Item
     - Symbols
   * - Pair span, first symbol of window A to last symbol of window B (2K + 8)
     - 48
   * - Rest of the beat that completes the pair
     - 6
   * - Input while the pair waits and is sent (1 + 14 cycles of 10 symbols)
     - 150
   * - Beats already accepted by the input stage (4 beats)
     - 40
   * - Total
     - 244 (61 chunks)

The 64 chunks leave 3 spare at L = 28. The same sum gives 218 symbols at
L = 24 and 274 at L = 32, so a move to L = 32 must also deepen the buffer.
If a pair waits
more than a cycle longer than this for its tile or its bus, ``in_ready``
falls for a few cycles. Nothing is lost, and the wait only shows as a gap at
the input.

Scheduler
~~~~~~~~~

The scheduler hands pair p to tile row p mod 4, and within that row to the
lowest-numbered tile whose ``win_open`` is high. It assigns a pair only when
all of its symbols are in the buffer, and it samples the clk_dsp
configuration at that moment, so both windows of a pair run with one setting
and settings change in pair order. The tile number of each pair goes into an
order queue that the collector reads. A tile holds at most four pairs at
once (one in its output buffers, one waiting for traceback, one running and
one loaded), so the queue has 64 entries of 4 bits and never fills before
the tiles do.

Before a burst the scheduler raises the tile's clock enable ahead of the
first write strobe, as the tile's clock gating rule asks, and keeps it high
until the burst ends. It sends nothing to a tile whose reset has not yet
passed.

Row buses
~~~~~~~~~

Each tile row has one bus that carries one chunk per cycle east over the row
on M6, registered at the top and again at the tile. Data, slot, chunk index
and configuration are shared by the four tiles of the row, and each tile has
its own write strobe. A burst sends the L/2 chunks of a pair in the order A0,
B0, A1, B1 and so on, with the pair's configuration beside A0. At L = 28 a
row receives a pair every 16 cycles and its bus is busy for 14 of them.

Collector
~~~~~~~~~

The collector reads the order queue and pulls window A and then window B of
each pair from its tile. Each request returns up to 20 decisions on the
tile's 80-bit return, and the collector repacks them into beats of ten for
``out_dec``. It issues a request only when its buffer has room for that
answer and for every answer already in flight, so a stall on ``out_ready``
loses nothing. One request per cycle gives the return capacities of the
window table, all above the 10 decisions per cycle that the output needs.

Configuration ring and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three 8-bit ring registers (ISI tap I, ISI tap Q and loop gain) sit in the
chip's byte-wide configuration chain on clk_ring. An update strobe copies
them to shadow registers, and a four-phase request and acknowledge handshake
moves the shadow values into the clk_dsp configuration register. An update
that arrives during a handshake is kept as pending and sent afterwards, and
after ``rst_dsp_n`` the clk_dsp side fetches the settings once through the
same handshake. The rules and every outcome of meeting requests are in the
interface specification.

Pass-through
~~~~~~~~~~~~

``pt_in[479:0]`` enters on the north edge and leaves as ``pt_out[479:0]`` on
the south edge, straight down on M7 over the tiles. Stage 1 flops sit in the
horizontal channel between rows 0 and 1, stage 2 flops in the channel between
rows 2 and 3, each bit in the column where it runs. These 960 flops have no
reset, so a reset of this partition never disturbs the bus.

The placer does not keep a bit in its column by itself, so the flow places
each bit's two flops at its pins' x, with the inverter between the stages
(the scan flops have only QN) and any buffers on that wire beside the first
stage. The long wire then runs straight down on M7, and the clock leaves of
each stage sit in its channel among their flops (run ``layout-top-6``).

Clock gates
~~~~~~~~~~~

Each tile's clock gate is a top-level cell (wrapper ``mlse_clock_gate``
around an ``ICGx*_ASAP7_75t_L`` cell) placed at the tile's clock pin. Its
enable is the OR of the scheduler's enable, the tile's ``ctl_busy`` and the
tile's reset while it is still in the reset pipeline. Its test enable is
``scan_en``. The tile's own tree, port registers included, therefore starts
at one pin and is one balanced tree.

Behind each tile's gate sit the tile's own 176 gates, one for each of the 64
sample entries and the 2 x 56 decision entries. An idle tile therefore stops
them all, and a running tile clocks only the entries that it writes. The
top's own 128 gates, one for each half chunk of the window buffer, hang from
the top's register tree and never from the tiles' trunk.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gates
     - Count
     - Flops behind each
     - Enable
   * - Tile gates at the top
     - 16
     - a whole tile (4,091)
     - scheduler enable, ``ctl_busy`` or reset in flight
   * - Window buffer half chunks
     - 128
     - 24
     - write position decode
   * - Sample entries, in each tile
     - 64
     - 12
     - window port decode
   * - Decision entries, in each tile
     - 112
     - 16
     - write port decode


Tile
----

The trellis has four states, and a state is the quadrant of the previous
symbol. Each survivor carries a 12-bit path metric that wraps modulo 4096,
the 2-bit point of its last symbol inside its quadrant, a 10-bit phase and
the 10-bit phase that its next rotation uses.

.. list-table:: Tile units
   :header-rows: 1

   * - Unit
     - Work per symbol and slot
     - Place in the pipeline
   * - Sample register file (``tile_sample_rf``)
     - one read
     - ahead of the rotators
   * - Four rotators (``tile_rotator``)
     - rotate the sample by the phase of one state (sine and cosine table,
       complex multiply, round half up)
     - exactly two stages, between loop stage 2 and loop stage 1
   * - Branch metrics (``tile_branch_metric``)
     - for each of the 16 branches, pick the rotation made with the source
       survivor's phase, remove the ISI of its last point, find the nearest
       point in the target quadrant, take the L1 distance and form the
       branch's candidate phase
     - loop stage 1
   * - Add-compare-select (``tile_acs``)
     - four 4-way modular compares, new metrics, each winner's predecessor
       and point, each new survivor's phase chosen among its candidates
     - loop stage 2
   * - Decision register file (``tile_decision_rf``)
     - one 16-bit write
     - after the loop
   * - Two tracebacks (``tile_traceback``)
     - one read and one step per cycle for each slot of the previous pair
     - one cycle per step
   * - Output buffers and control (``tile_ctrl``)
     - kept decisions of each slot, pair sequencing, burst acceptance
     -

Survivor loop
~~~~~~~~~~~~~

The loop from add-compare-select through the winner's point and the ISI
removal to the next symbol's branch metrics is two registered stages. Slot A
and slot B alternate through it, so each window gets one symbol every two
cycles and no stage sits idle. ISI tap times a point is a choice among
precomputed multiples (plus or minus 1 or 3 times each tap component), so no
multiplier sits in the loop. The loop gain is a right shift for the same
reason.

Phase loop
~~~~~~~~~~

The phase update of symbol k first rotates symbol k+2. The table counts the
cycles of one slot from the branch metrics of its symbol 0, and slot B runs
one cycle behind slot A.

.. list-table:: Phase loop, cycles of one slot
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 2k
     - loop stage 1
     - branch metrics and the 16 candidate phases of symbol k
   * - 2k+1
     - loop stage 2
     - add-compare-select of symbol k selects the new phase F'k[t] of
       every state t
   * - 2k+2
     - rotator stage 1
     - rotator t looks up sine and cosine of F'k[t][9:2] for the sample of
       symbol k+2
   * - 2k+3
     - rotator stage 2
     - multiply and round, while add-compare-select of symbol k+1 picks the
       predecessor of every survivor
   * - 2k+4
     - loop stage 1
     - branch metrics of symbol k+2, where source survivor s takes the
       rotation made with its predecessor's phase

The update itself must therefore be finished by the end of cycle 2k+1.
Stage 1 computes the sixteen candidate updates beside the metrics, and
stage 2 only selects them with the winners. The rotators then get exactly two
stages. The sample of symbol k+2 is read from the sample file in time for the
table stage, so the loop runs a fixed number of cycles behind the reads.

Register files
~~~~~~~~~~~~~~

Both files are flip-flop arrays written in RTL. Their read multiplexers and
write decoders are the widest logic in the tile, so they sit beside the units
that use them and stay out of the loop stages.

Every entry of both files has its own clock gate (wrapper ``mlse_clock_gate``),
and the gate is the entry's only write enable: there is no enable
multiplexer, and an entry's flops are clocked only in a cycle that writes
them. A sample entry's enable decodes the tile's window-port registers, and a
decision entry's enable decodes the file's registered write port, so the
gates add no long path and leave the loop and traceback latencies as they
were. Where two sample ports write one entry, the higher port wins, as before.
The test enable of every gate is ``scan_en``. The read registers, the port
registers and the rest of the tile stay on the ungated tree. In release 1.0
these flops were clocked every cycle and drew 3.1 mW of the tile's 10.7 mW.

.. list-table:: Tile storage
   :header-rows: 1

   * - Array
     - Size at L = 28
     - Ports
     - Notes
   * - Sample file
     - 64 x 12 bits
     - 4 write, 1 read
     - slot A owns entries 0 to 31, slot B entries 32 to 63, so one pair
       fits at any L up to 32
   * - Decision file
     - 2 banks of 56 x 16 bits
     - 1 write, 2 read
     - the running pair writes one bank while the two tracebacks read the
       previous pair from the other, and the banks grow as 2L
   * - Output buffers
     - 2 x 20 x 4 bits
     - 1 write, 1 read each
     - one window of kept decisions per slot, read in stream order

The next pair's burst may start while the running pair is still in its last
quarter, as soon as no write can overtake a read (the exact rule is in the
tile protocol). Pairs therefore run back to back, one every 2L cycles.

Traceback and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each traceback starts from the best end state and walks from symbol L-1 down
to symbol 4, one step per cycle. The read address comes from a counter, so
each entry is read ahead and only the 4:1 selection by state sits in the
one-cycle step. The 24 steps take well under the 56 cycles of a pair. A
traceback starts only when its slot's output buffer is free, and the banks
swap at a pair boundary once the forward pass is complete and both
tracebacks have handed over their windows.

That swap is the backpressure point. With ``out_ready`` low the output
buffers stay full, the banks cannot swap, ``win_open`` stays low, and the
scheduler and finally ``in_ready`` stop.


Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Reaches
   * - clk_dsp
     - 1.176 ns (850 MHz)
     - 10 ns
     - every top flop except the ring, the 16 tile clock gates and the tiles
   * - clk_ring
     - 10 ns (100 MHz)
     - 10 ns
     - the configuration ring and the ring side of the crossing, all in the
       west strip

The two clocks are asynchronous. In the functional mode (func) ``scan_en`` is
0. In the shift mode (shift) both clocks run at 10 ns and ``scan_en`` is 1,
which also opens every tile clock gate through its test enable.

The only paths between the clocks are in the configuration crossing: the
request synchronizer, the acknowledge and fetch synchronizers, and the
transfer register's data into the clk_dsp configuration register. The
transfer register is stable from at least two clk_dsp edges before the
capture until the handshake ends. We bound every crossing path, and the
paths from the asynchronous reset pins into their synchronizers, to
1.176 ns, ignoring clock latency, and check no hold across them.

clk_dsp enters at the middle of the west edge. A balanced trunk reaches the
sixteen tile clock gates, each beside the middle of its tile's west edge, and
the top's own flops. Because each tile's tree starts at its clock pin, the
top's flops are delayed to match the gate plus the tile's insertion delay,
taken from the tile's timing views. The match is judged at SS, where the
top's registers spread widest, and aims 9 ps ahead of the tiles, because
routing makes the top's tree that much later than the placement estimate.
It is checked again on extracted wires after routing. The flat timing script
checks the result across all sixteen tiles.

The window buffer's gates take half of the top's registers behind them. The
flow builds the tree under each of those gates first, and then the register
tree, which counts the time behind each gate and drives the gate that much
earlier. Built together with the rest, the gated flops came 84 ps after the
other top registers at SS, and the mean arrival, which the port budgets count
from, moved 42 ps. clk_ring stays in the west strip and needs only a
small tree.


Resets
------

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous at the pins. Each passes a
two-flop reset synchronizer in its own domain (wrapper ``mlse_reset_sync``)
and then fans out as a pipelined synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. The clk_dsp reset reaches each tile's
``rst_n`` pin through a short register pipeline. Storage (window buffer,
sample file, decision file, output buffers) and the pass-through have no
reset, and all control state has one. What each reset does, and each reset's
minimum length with its reasons, is in the interface specification.


Scan
----

Every flop is a scan flop, and chains hold at most 400 flops. Each tile has
16 chains and the top has 24 chains of its own flops, 280 in all at the top's
ports. The chains are stitched by location after the first global
placement. No chain mixes clk_dsp and clk_ring flops, so the clk_ring flops
form top chain 23 on their own.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Flops (estimate)
     - Flops per chain (estimate)
     - Flops (first synthesis)
   * - ``mlse_tile``
     - 16
     - 4,000
     - 250
     - |synth_tile_flops|
   * - ``mlse_top`` own flops
     - 24
     - 7,000
     - 290
     - |synth_top_flops|

The tile estimate counts 768 flops in the sample file, 1,792 in the decision
file, 160 in the output buffers, 165 port registers and about 1,100 in the
loop, rotators, tracebacks and control. Most of the top's flops are in the
window buffer (3,072) and the pass-through (960). Both levels stay well under
400 flops per chain.


Floorplan
---------

Tile
~~~~

The tile's outline follows from its cell area at 56% utilization and from
the die's outline ratio. Tiles sit on a grid of 0.432 x 2.16 um, the least
that keeps the sites and the routing tracks of every copy on the top's own
grid. The plan started from an estimate of 3,600 um2 of cells. The figures
below are those of the first synthesis and layout (runs ``synth-sizing`` and
``layout-2``).

.. list-table:: Tile outline
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis and layout
   * - Cells
     - 27,000, of which about 4,000 flops
     - 21,710, of which 4,091 flops
   * - Cell area, flops counted at the size of their scan twin, and one
       buffer a port
     - about 3,600 um2
     - 3,376.3 um2
   * - Core area at 56% utilization
     - 6,430 um2
     - 6,029 um2, on the grid 6,060 um2
   * - Outline, on the tile grid
     - 86.400 x 79.920 um
     - 84.672 x 75.600 um (6,401.2 um2)
   * - Utilization of the routed tile, cells and taps
     -
     - 58.8%

Repair, hold buffers and the clock tree add about 5% to the synthesized
cells (22,981 in the routed tile), so the routed tile sits 2.6 points above
the 56% of the specification. The floorplan check allows 3 points.

The outline is fixed, and the die and every pin of the block follow from it.
The clock gates of release 1.1 took the enable multiplexers out of the
register files, and the cell area fell to 3,068 um2, which at 56% needs a core
of 5,479 um2. The tile therefore keeps its outline and sizes only its core,
by the margin between the core and the tile's edge, in steps of 1.08 um: a
margin of 2.16 um gives a core of 80.352 x 71.280 um (5,727.5 um2), and the
next step would leave too little. The tile's pins stay where they were, on
the edges, and the ring outside the core carries their wires.

Inside the tile, data flows from west to east as it does at the top. The
window-load port registers and the sample file sit at the west edge, the
rotators and the two loop stages in the middle, and the decision file, the
tracebacks, the output buffers and the return registers at the east edge.

Die
~~~

Tiles stand in four rows of four. The channels are the widest multiples of
the tile grid within the specification's 12 um, 11.664 um between columns
and 10.8 um between rows. The west strip is 38.88 um wide and the east strip
6.48 um, with 4.32 um above and below the array. The west strip started at
30.24 um and took 8.64 um from the east strip, because the window buffer's
write and read trees ran out of vertical tracks there (run ``layout-2``). The top's own cells
were estimated at 2,900 um2 and came to 6,370 um2 in the routed top, most of
it the window buffer, so the west strip and the channels next to it are the
densest part of the top. Its placement keeps a target density of 0.5, and
the wide AND-OR cells of the window buffer's and the collector's selects get a
free site on each side, which leaves no global-route overflow (run
``layout-top-6``).

.. list-table:: Die outline (first layout)
   :header-rows: 1

   * - Dimension
     - Sum
     - Figure
   * - Width
     - 38.88 + 4 x 84.672 + 3 x 11.664 + 6.48
     - 419.040 um
   * - Height
     - 4.32 + 4 x 75.600 + 3 x 10.8 + 4.32
     - 343.440 um
   * - Area
     -
     - 143,915 um2
   * - Ratio
     -
     - 1.220 to 1

The horizontal channels between rows 0 and 1 and between rows 2 and 3 hold
the pass-through flop rows. The vertical channels hold the tile clock gates
and the repeaters of the row buses and decision returns. The outline is fixed
at RTL freeze. The collector did not stay in the east strip: fenced there, it
missed timing by 518 ps, and left free it settles in the channel between rows
1 and 2, where the four rows' returns meet (run ``place-top-fences``).

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells in their base layers, so that a
late fix can be made in metal alone. A cluster holds 19 LVT cells: three
inverters, three buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2,
AO22, two flops and a TIELO and a TIEHI that tie every input. Outputs are left
open, and the spare flops are on no scan chain. The placement stage adds the
clusters after global placement, so legalisation fits them among the logic.

.. list-table:: Spare cell clusters
   :header-rows: 1

   * - Level
     - Sites
     - Clusters
     - Reach
   * - ``mlse_tile``
     - a 4 x 4 grid over the core
     - 16
     - every cell within 25 um of a cluster
   * - ``mlse_top``
     - mid-row in each vertical channel, every crossing, each tile column in
       the horizontal channels, the north and south margins over each column,
       channel and end of the array, nine down the west strip and five along
       the east strip
     - 65
     - every cell outside the tiles within 40 um

The reach is the Manhattan distance from a cell to the centre of a complete
cluster, and every cluster stays within 2 um of its site. The spares are at
least 1% of each level's placed cells. A cluster in a pass-through channel
joins that channel's region, so the legalizer keeps it there.

Layers and pins
~~~~~~~~~~~~~~~

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Use
   * - M1 to M5
     - inside the tiles, and the top's own cells in strips and channels
   * - M4
     - signal pins on the west and east edges, of the tiles and of the top
   * - M5
     - tile supply straps, which are also the tile's supply pins
   * - M6
     - east-west top routing: row buses, decision returns, scan and
       configuration
   * - M7
     - north-south top routing: the pass-through bus and the clock trunk,
       and the north and south pins
   * - M6 and M7
     - top power straps joining the tiles' M5 straps, with the top's supply
       pins on its M7 straps
   * - M8 and M9
     - the chip's power mesh, not drawn in the block

.. list-table:: Pins by edge
   :header-rows: 1

   * - Level and edge
     - Ports
     - Count
   * - Top, west
     - clocks, resets, ``in_*``, ``in_ready``, ``ring_*``, ``scan_en``,
       ``scan_in``
     - 435
   * - Top, east
     - ``out_valid``, ``out_dec``, ``out_ready``, ``scan_out``
     - 322
   * - Top, north
     - ``pt_in``
     - 480
   * - Top, south
     - ``pt_out``
     - 480
   * - Tile, west
     - ``clk_dsp``, ``rst_n``, ``win_*``, ``win_open``, ``ctl_busy``,
       ``scan_en``, ``scan_in``
     - 98
   * - Tile, east
     - ``dec_*``, ``scan_out``
     - 101

A row of tiles is 90.72 um of M6, about 1,400 tracks. The four decision
returns of a row take about 340 of them and its row bus about 80.

Power
~~~~~

The tile's grid runs M1 and M2 rails along the cell rows and M5 straps,
which are its supply pins. The top adds M6 and M7 straps that join the
tiles' M5 straps, and its supply pins are its M7 straps. The chip's M8
straps land on them, each rail every 40 um as the integration notes require,
and the top's IR analysis feeds each rail only at those crossings. Release 1.0
needed 20 um, because at 40 um its top dropped 1.719%, over its share (run
``ir-feed``). At release 1.1's power the top drops 1.360% at 40 um. The static IR drop
limit per rail is split evenly between the levels (see Budgets). The tile's
share is measured from its M5 pins, and the top's from its M7 pins to the
tiles' M5 pins.


Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Logic per cycle
     - about 985 ps (estimate)
     - (1,176 - 35 uncertainty - 40 setup) / 1.05 derate - 65 clock-to-Q,
       with setup and clock-to-Q from the SS library (estimates)
   * - Input port path inside the block
     - 671 ps
     - 1,176 - 470 outside - 35
   * - Output port path inside
     - 551 ps
     - 1,176 - 590 - 35
   * - Pass-through port paths inside, each side
     - 611 ps
     - 1,176 - 530 - 35
   * - Ring port paths inside
     - 5,465 ps
     - 10,000 - 4,500 - 35
   * - Top to tile
     - one flop, the wire over up to four tiles, one flop
     - every tile port is registered
   * - Port registers
     - within 5% of the period or 30 ps of the mean clock arrival
     - sign-off bar for ASAP7
   * - Clock-pin slew
     - at most 54 ps at the typical corner
     - sign-off's configuration of each level tightens its 60 ps bar for ASAP7 to this
   * - Static IR drop
     - 1.5% tile plus 1.5% top
     - 3% per rail in all
   * - SLVT cells
     - at most 35% of the cells of each level
     - LVT elsewhere, always for flops and clock buffers
   * - Hold buffers
     - under 8% of the tile's cell area (about 290 um2, estimate)
     -
   * - Power, bench workload at TT
     - at most 139.0 mW for the block and 7.9 mW for a tile
     - sign-off's power goal of each level

Outside the block, inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see
4 fF. Minimum delays outside are 0 in every budget.


Size
----

The requirements estimate 27,000 cells for the tile, 15,000 of the top's own
and 447,000 placed cells for the whole partition. Release 1.3's layout (run
make-signoff-6) puts the tile lower and the top far higher, and the partition
19% below the estimate. The counts include the spare cells, 304 in the tile
and 1,235 at the top. The tile is smaller because the survivor loop, the
rotators and the branch metrics do not grow with the window, and the top is
larger because its window buffer needs four read ports into 64 chunks of
4 symbols, which the estimate did not foresee.

We kept L = 28. It is the only length at which the decision banks are the
56 x 16 bits that the requirements give, and the 64-chunk window buffer keeps
the burst timing at 28 but would need about 69 chunks at 32, a fifth more of
the top's largest unit (run record synth-sizing).

The cell counts of the limits (``cells``) are the plan as it stood at the
start, 54,000 for the tile and 30,000 for the top. The sign-off size check
reads that setting as the planned size and allows 1.5 times as many
synthesized cells, buffers and ties aside, so 81,000 and 45,000.

.. list-table:: Cells
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Placed, release 1.3 (make-signoff-6)
     - Limits' setting (size check allows 1.5 times)
     - Synthesized
   * - ``mlse_tile``
     - 27,000
     - 20,139
     - 54,000 (81,000)
     - |synth_tile_cells|
   * - ``mlse_top``, own cells
     - 15,000
     - 38,690
     - 30,000 (45,000)
     - |synth_top_cells|
   * - Whole partition, 16 tiles and top
     - 447,000
     - 360,914
     -
     - |synth_all_cells|

Placement, the clock trees, the port buffers, hold repair and the spares add
about 11% to the synthesized tile and about 40% to the top, most of it buffers
on the long nets of the array.


Known risks
-----------

- The loop stages sit next to the register files' wide multiplexers, and the
  SLVT limit will not cover every path. We keep the files' read and write
  logic out of the loop stages.
- The window buffer's four read ports and the 16-way decision return are the
  top's widest logic.
- The pass-through bus and its flops share M6 and M7 with the row buses and
  the decision returns.
- At L = 24 the row buses are busy 94% of the time, and at L = 28 the window
  buffer has 3 chunks to spare.
