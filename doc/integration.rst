Diabase-MLSE integration notes
==============================

Diabase-MLSE is a hardened partition of the coherent receive DSP in ASAP7,
built as ``mlse_top`` with sixteen ``mlse_tile`` instances and no macros. It
takes ten 16QAM samples per clk_dsp cycle from the carrier-phase estimator
west of it and delivers ten decisions per cycle, in stream order, to the FEC
deinterleaver east of it. It also carries the equalizer's 480-bit sample bus
from its north edge to its south edge. clk_dsp runs at 850 MHz (1.176 ns) and
clk_ring at 100 MHz.

The behaviour at the ports is specified in the Diabase-MLSE interface
specification, and the floorplan and budgets are derived in the Diabase-MLSE
design plan. Each table names the run that its figures come from. These
notes describe release 1.3, whose layout was signed off in run make-signoff-6
(the run record Release 1.3). Release 1.3 added spare cells to the base layers
of both levels and the timing views of the shift mode; the outline, the pins
and the supply pins are those of release 1.0. The power, IR, clock arrival,
scan and shift tables come from run make-signoff-6. The port timing table
comes from the views of run make-signoff-6, and the outline, pin and
supply-pin tables from run release-1.0, since none of them has moved.


Outline
-------

.. list-table:: Block outline (run release-1.0)
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 419.040 x 343.440 um (143,915 um2), origin at the south-west corner
   * - Content
     - 16 tiles in four rows of four, 43,478 placed cells of the top's own,
       411,174 cells in all
   * - Layers used inside
     - M1 to M7. The abstract obstructs M1 to M7 over the whole outline.
   * - Layers free over the block
     - M8 and M9, for the chip's power mesh and routing
   * - Signal pins
     - M4 on the west and east edges, M7 on the north and south edges
   * - Supply pins
     - VDD and VSS straps on M7, running north to south
   * - Corners
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C

The block is placed unrotated. Its M4 pins sit on the M4 tracks at
y = 0.012 + 0.048 k um and its M7 pins on the M7 tracks at
x = 0.016 + 0.064 k um, counted from the block's origin, so the origin must
be placed where these tracks fall on the chip's tracks.


Pins
----

The M4 pins are 24 nm wide and reach 84 nm into the block, and the M7 pins
are 32 nm wide and reach 70 nm in. Within a bus the bits run in ascending
order from north to south on the west and east edges, and from west to east
on the north and south edges.

.. list-table:: Signal pins by edge (abstract of run release-1.0)
   :header-rows: 1
   :widths: 8 6 6 14 20 46

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Pin centres
     - Ports, from north to south
   * - West
     - M4
     - 435
     - 0.720 um
     - y = 14.748 to 327.228 um
     - ``scan_in[63:0]``, ``ring_in``, ``ring_out``, ``ring_shift_in``,
       ``ring_shift_out``, ``ring_update_in``, ``ring_update_out``,
       ``clk_ring``, ``rst_ring_n``, ``rst_dsp_n``, ``scan_in[127:64]``,
       ``in_valid``, ``in_ready``, ``in_phase``, ``in_i[54:0]``, ``clk_dsp``
       (y = 171.708 um), ``in_i[59:55]``, ``in_q``, ``scan_en``,
       ``scan_in[279:256]``, ``scan_in[255:128]``
   * - East
     - M4
     - 322
     - 1.008 um
     - y = 9.900 to 333.468 um
     - ``scan_out[127:0]``, ``out_valid``, ``out_ready``, ``out_dec``,
       ``scan_out[279:256]``, ``scan_out[255:128]``
   * - North
     - M7
     - 480
     - 0.704 or 0.768 um
     - x = 39.248 to 412.176 um
     - ``pt_in``, bit 0 furthest west
   * - South
     - M7
     - 480
     - 0.704 or 0.768 um
     - x = 39.248 to 412.176 um
     - ``pt_out``, bit 0 furthest west

The west pins run from the middle of the edge outwards, so the input beat sits
around ``clk_dsp``, and the scan inputs of the tile chains lie towards their
tile rows. The output beat leaves at the middle of the east edge.

The pass-through bits run straight down, and ``pt_in[b]`` and ``pt_out[b]``
sit at the same x. Each group of 120 bits crosses one column of tiles. With
c = b div 120 and m = b mod 120, the pin's centre is
X = 38.880 + 96.336 c + 0.7056 (m + 0.5) um, rounded to the nearest M7 track
at 0.016 + 0.064 k um. For example ``pt_in[0]`` is at x = 39.248 um and
``pt_in[120]`` at x = 135.568 um. Between two groups the gap is 12.352 or
12.416 um, over the channel between the tile columns.

Most inputs present 0.6 to 0.8 fF at SS. Some present much more, 16.8 fF on
``ring_shift_in``, 17.6 fF on ``ring_update_in`` and up to 23.4 fF on the
scan inputs of the tile chains (``scan_in[61]``). ``clk_dsp`` presents
4.87 fF and ``clk_ring`` 2.96 fF. The timing views hold the figure of each
pin.


Power grid
----------

The block's supply pins are its M7 straps. They are drawn at a pitch of
8.64 um per net, which snaps to 8.704 um on the M7 grid, and each runs from
y = 1.071 to 342.369 um. Below them the top's M6 straps (0.288 um wide at
4.32 um pitch) land on the tiles' M5 supply pins.

.. list-table:: Supply pins (abstract of run release-1.0)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres
   * - VDD
     - 48
     - 0.544 um
     - x = 7.568 + 8.704 k um, k = 0 to 47 (the last at 416.656 um)
   * - VSS
     - 49
     - 0.544 um
     - x = 3.216 + 8.704 k um, k = 0 to 47, and x = 417.960 um

The chip's M8 straps run east to west and land on the M7 straps of their net
wherever they cross. The block requires each rail on M8 at least every 40 um
over its whole outline, VDD and VSS alternating every 20 um (in the analysis
VDD at y = 5 + 40 k um and VSS at y = 25 + 40 k um). The top's IR analysis
feeds each rail only at those crossings, 432 points on VDD and 392 on VSS.
Release 1.0 needed M8 every 20 um, because at 40 um its top dropped 1.719%,
over its share (run record ir-feed). At 20 um release 1.1's top drops 1.026%
on VDD and 0.843% on VSS.

.. list-table:: Static IR drop at TT, 0.70 V, bench workload (run make-signoff-6)
   :header-rows: 1

   * - Part
     - Budget
     - VDD
     - VSS
   * - Tile, from its M5 pins
     - 1.5%
     - 0.342% (2.39 mV)
     - 0.276% (1.94 mV)
   * - Top, from its M7 pins to the tiles' M5 pins
     - 1.5%
     - 1.360% (9.52 mV, at ``u_tile_r0_c2``)
     - 1.248% (8.74 mV, at ``u_tile_r3_c1``)
   * - Block, tile and top together
     - 3%
     - 1.702%
     - 1.524%
   * - Left for the chip's grid of the specification's 3% per rail
     - none
     - 1.298% (9.1 mV)
     - 1.476% (10.3 mV)

The budgets give the whole of the specification's 3% per rail to the tile and
the top, so on paper nothing is left for the chip's grid. On the measured
drops the chip's grid, from its bumps down to its M8 straps, can take 1.298%
on VDD and 1.476% on VSS. Once the chip's M8 pitch and offsets are known, the
block's IR check should be run again with the real crossings as its feed
points (``make supply-points`` writes them from the top's grid).


Clocks
------

clk_dsp enters at the middle of the west edge and clk_ring further north on
the same edge. The two clocks are asynchronous. The only paths between them
are inside the block, in the configuration crossing, so the chip can treat
them as unrelated at the pins.

Inside, one tree reaches the top's own registers and the sixteen tile clock
gates, and each tile's tree starts at its gate. The top's registers on the
tiles' ports are matched to the tiles' registers pair by pair: the top's
registers take matching buffers behind their root, and eight of the tile
gates one delay cell each ahead of them, so that every port-register pair
lies within 25.3 ps (make clock-levels). Half of the top's registers, those
of the window buffer, sit behind clock gates of their own. The 41 registers
behind ``out_valid`` and ``out_dec`` take one more buffer on their clock, so
that the outputs keep hold against the partition's mean (see below). The port
budgets are counted from the mean arrival at the registers, so the chip's
clock should reach the block's pin earlier than the chip's registers by that
mean.

Which mean a view counts from depends on the registers it loads. The block's
own sign-off and its hand-off views count from the top's own registers (the
table below). Flat timing of the whole partition, which loads the tiles'
65,456 registers too, counts from the mean of all of them: in the layout
flow's timing 437.4 ps at SS, 336.2 ps at TT and 278.1 ps at FF, against
436.0 ps and 270.5 ps for the top's own registers at SS and FF in the same
timing (make port-reference and make hold-reading). At FF the two references
lie 7.6 ps apart, and the output registers' extra buffer keeps ``out_dec`` at
+21.0 ps of flat hold at FF (+64.0 ps against the top's own mean). A chip that
times the block flat sees budgets up to 7.6 ps tighter at FF than its hand-off
views give.

.. list-table:: Clock arrival from the pin to the registers, in ps (run make-signoff-6)
   :header-rows: 1
   :widths: 12 8 18 20 22 20

   * - Clock
     - Corner
     - Mean at the registers (sign-off)
     - Earliest to latest sink (layout)
     - Least to most tree delay in the timing view
     - Port registers, furthest from the mean (sign-off)
   * - clk_dsp
     - SS
     - 440.9
     - 239.1 to 506.8
     - 386.9 to 459.4
     - 45.5
   * - clk_dsp
     - TT
     - 335.0
     - not reported
     - 294.3 to 356.9
     - 43.1
   * - clk_dsp
     - FF
     - 275.0
     - 156.6 to 325.7
     - 241.7 to 298.6
     - 41.3
   * - clk_ring
     - SS
     - 72.4
     - 66.2 to 80.2
     - 49.4 to 53.7
     - 0.7
   * - clk_ring
     - TT
     - 53.4
     - not reported
     - 37.9 to 41.3
     - 0.7
   * - clk_ring
     - FF
     - 42.7
     - 39.0 to 47.0
     - 31.7 to 34.5
     - 0.7

The three arrival columns are measured differently. The sign-off's mean lies
midway between the early and the late arrival, averaged over the top's own
registers of the clock (6,165 on clk_dsp, 91 on clk_ring), with the
constraints' BUFx2 driving the pin. The layout's range covers every sink of
the top's tree with the 5% early and late derates. The timing view gives the
rising edge for a 20 ps slew at the pin, with no driver.
The spread is taken over 1,190 clk_dsp port registers against a limit of
58.8 ps (5% of the period), and over 60 clk_ring port registers against
500 ps. The register furthest from the mean is an ``out_dec`` register behind
its extra buffer. Release 1.2 had its clk_dsp mean at 430.6 ps at SS, 332.5 ps
at TT and 276.6 ps at FF, so against release 1.2 the chip's clock must now
reach the pin 10.3 and 2.5 ps earlier at SS and TT, and may reach it 1.6 ps
later at FF, for the same budgets. The clock slew at the registers is 40.9 ps at TT in
sign-off, which holds it to 54 ps there, on a window buffer flop; the
layout flow reads 49.9 ps at SS and 37.2 ps at FF (make clock-slew).


Port timing
-----------

The constraints time each port against the clock of its interface, with
35 ps setup and 8 ps hold uncertainty and 5% early and late derates on cells
and nets. They drive each input from a ``BUFx2_ASAP7_75t_L`` and load each
output with 4 fF. Each budget is the maximum time outside the block, counted
from the mean clock arrival at the block's registers in the table above, and
every minimum outside delay is 0. The shift mode runs both clocks at 10 ns
and keeps the functional budgets, except on the scan ports.

The timing view's figures are counted from the clock edge at the block's pin,
with the block's clock tree inside them. They are read here for a 20 ps slew
on the clock and data pins and a 4 fF load. For inputs the table gives setup
and hold, the worst over the bits of the group and both data edges. For
outputs it gives the latest and the earliest clock-to-output of the group.

.. list-table:: Port budgets and the timing view at the pins, in ps (run make-signoff-6)
   :header-rows: 1
   :widths: 24 8 8 10 10 20 20

   * - Ports
     - Dir
     - Clock
     - Budget, func
     - Budget, shift
     - At SS
     - At FF
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_phase``
     - in
     - clk_dsp
     - 470
     - 470
     - -38.3 / 319.2
     - -52.8 / 198.4
   * - ``in_ready``
     - out
     - clk_dsp
     - 470
     - 470
     - 645.7 / 608.8
     - 384.4 / 368.2
   * - ``out_ready``
     - in
     - clk_dsp
     - 590
     - 590
     - 41.3 / 281.2
     - -12.4 / 191.1
   * - ``out_valid``, ``out_dec``
     - out
     - clk_dsp
     - 590
     - 590
     - 658.2 / 561.2
     - 396.2 / 340.1
   * - ``pt_in``
     - in
     - clk_dsp
     - 530
     - 530
     - -119.1 / 297.2
     - -110.1 / 204.9
   * - ``pt_out``
     - out
     - clk_dsp
     - 530
     - 530
     - 683.1 / 554.7
     - 392.0 / 328.5
   * - ``ring_in``, ``ring_shift_in``, ``ring_update_in``
     - in
     - clk_ring
     - 4,500
     - 4,500
     - 199.8 / 0.0
     - 104.3 / 8.4
   * - ``ring_out``, ``ring_shift_out``, ``ring_update_out``
     - out
     - clk_ring
     - 4,500
     - 4,500
     - 221.1 / 161.4
     - 118.5 / 92.0
   * - ``scan_in[278:0]``
     - in
     - clk_dsp
     - 588
     - 5,000
     - -71.3 / 315.0
     - -68.3 / 207.7
   * - ``scan_in[279]``
     - in
     - clk_ring
     - 5,000
     - 5,000
     - 83.2 / -17.9
     - 58.8 / -22.6
   * - ``scan_out[278:0]``
     - out
     - clk_dsp
     - 588
     - 5,000
     - 799.6 / 558.0
     - 483.0 / 343.2
   * - ``scan_out[279]``
     - out
     - clk_ring
     - 5,000
     - 5,000
     - 457.0 / 443.6
     - 277.3 / 259.2

For example, at SS the input beat may arrive up to 38.3 ps after the clk_dsp
edge at the pin and must stay 319.2 ps after it, while ``out_ready`` must
arrive 41.3 ps before the edge, since the output registers that it enables see
the edge later by their extra buffer only. A negative setup means that
the data may arrive after the edge at the pin, because the block's registers
see that edge later.

The views of this table model the functional mode, and the shift mode has
views of its own (see Shift mode). In sign-off (run make-signoff-6), the top's
worst setup path at SS runs from ``out_ready`` into the collector's output
registers, with 64.2 ps of slack, and its worst hold slack is 8.1 ps at FF,
on a scan hop between two pass-through flops;
the tile's are 28.1 ps, inside its survivor loop, and 4.3 ps, from
``win_valid`` into its port register. In shift, the top kept 1,022.9 ps of
setup at SS and 8.1 ps of hold at FF.

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous and have no port budget.
Inside, each enters its two-flop synchronizers over wires bounded to
1,176 ps, with no hold check. The views still show setup and hold on both
pins (against clk_dsp, and for ``rst_ring_n`` also against clk_ring), because
the timing model leaves out the block's bounds on these paths. The chip's constraints
should set a false path to these two pins. ``scan_en`` is held by case
analysis, so the constraints do not time it (see Scan and Shift mode).


Resets
------

Both resets are asynchronous and active low, and each is synchronized inside
in its own domain. They are independent and may be released in either order,
and at power-up we expect both to be asserted together. The rules below are
those of the Diabase-MLSE interface specification, section Resets.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Low for at least
     - Condition
   * - ``rst_dsp_n``
     - 16 clk_dsp cycles (18.8 ns at 850 MHz)
     - clk_dsp running
   * - ``rst_ring_n``
     - 8 clk_ring cycles (80 ns at 100 MHz)
     - clk_ring running

A normal start goes as follows:

#. Assert both resets with both clocks running, for at least the lengths
   above.
#. Release ``rst_ring_n``. The ring ignores strobes at the first three
   clk_ring edges after the release and takes them from the fourth.
#. Shift the partition's settings into the ring and pulse update (see
   Configuration ring). An update that comes while ``rst_dsp_n`` is still low
   is taken by the fetch that follows its release.
#. Release ``rst_dsp_n``. ``in_ready`` rises within 10 clk_ring cycles after
   the later of the two releases, and traffic may start.

Settings may also be programmed after the start, and they then change in pair
order. ``in_ready`` waits for the fetch, so clk_ring must run and
``rst_ring_n`` must be high before the block takes any input.

A clk_dsp reset alone discards the pairs in flight, restarts the stream at
symbol 0 with the next accepted beat, and keeps the ring's settings.
``in_ready`` and ``out_valid`` are 0 after the third clk_dsp edge at which
the synchronizer has sampled the reset, and transfers at the first three of
those edges still complete at the ports. A ring reset alone returns the ring
and its shadow to the defaults but leaves the detector's settings and the
traffic unchanged until the next update. Neither reset touches the pass-through.


Configuration ring
------------------

The partition holds three bytes of the chip's configuration ring on clk_ring.
The data and both strobes each pass through one register, so ``ring_out``,
``ring_shift_out`` and ``ring_update_out`` connect to ``ring_in``,
``ring_shift_in`` and ``ring_update_in`` of the next partition.

.. list-table:: Ring registers
   :header-rows: 1

   * - Register
     - Reset
     - Content
   * - reg0
     - 4
     - gain, loop shift in bits [3:0]
   * - reg1
     - 0
     - isi_q, signed
   * - reg2
     - 0
     - isi_i, signed

To program the partition, shift isi_i, then isi_q, then gain, one byte at
each clk_ring edge with ``ring_shift_in`` high, and then pulse
``ring_update_in``. In a chain the host shifts the last partition's bytes
first and updates once, and the shifts may come in consecutive cycles or with
gaps. A shift and an update at the same edge update with the values from
before that shift.

An update moves the settings to clk_dsp through a handshake that occupies the
ring side for six clk_ring cycles. An update during a handshake is kept and
sent afterwards, so the last update always takes effect. The new settings
apply to the pairs assigned after the capture. All cases are given in the
Diabase-MLSE interface specification, sections Configuration ring and
Configuration crossing.


Streams
-------

Both streams use valid and ready on clk_dsp. A beat moves at an edge where
both are high, and neither ``in_ready`` nor ``out_valid`` depends on the other
side's signal in the same cycle. Once ``out_valid`` is high, ``out_valid`` and
``out_dec`` hold until the beat is taken. At the bench workload the block took
and delivered 10.000 symbols per cycle (run release-1.0).

The block does not flush. Up to 43 symbols at the end of a stream that stops
wait inside until more input arrives, so a source that needs the last
decisions out sends five more beats and the receiver drops their decisions.
The interface specification gives no latency from input to output, and none
was measured at the top.

``pt_out`` is ``pt_in`` of two clk_dsp cycles earlier while ``scan_en`` is 0,
through either reset. Its 960 flops have no reset, so ``pt_out`` is unknown
only in the first two cycles after clk_dsp starts.


Scan
----

Every flop is a scan flop. The block has 280 chains at its pins, sixteen in
each tile and 24 of the top's own, and holds 71,712 flops in all. The spare
cells' 642 flops (two in each of the tiles' 256 clusters and the top's 65)
are on no chain: their D and clock are tied low, and a test program sees
them as absent.
``scan_in[16 t + c]`` and ``scan_out[16 t + c]`` carry chain c of tile t,
where t = 4 r + col for ``u_tile_r<r>_c<col>``. ``scan_in[256 + c]`` and
``scan_out[256 + c]`` carry top chain c.

.. list-table:: Scan chains (layout of run make-signoff-6)
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops per chain
   * - 0 to 255
     - 16 in each tile
     - clk_dsp, through the tile's clock gate
     - 256, or 255 in tile chains 0, 1, 4, 9 and 13
   * - 256 to 278
     - top chains 0 to 22
     - clk_dsp
     - 254 to 277, kept whole by clock gate
   * - 279
     - top chain 23
     - clk_ring
     - 91

For shifting, both clocks run at 10 ns and ``scan_en`` is high, which also
opens every clock gate: the tiles' gates, the gates of the tiles' register
files and those of the window buffer. 277 shift cycles (2.77 us) load all chains.
Each flop drives the next one's scan input from its inverted output, so the
polarity along a chain alternates and is taken from the netlist, which holds
the order. The layout flow also lists each chain with its clock and length in
``build/LEVEL/scan_chains.txt``.

The scan ports are timed on the clock of their chain, with half its period
outside the block on each side (see Port timing).

``scan_en`` goes straight to the scan flops and to the test enable of every
clock gate. The
constraints hold it at 0 in the functional mode and at 1 in shift, so they do
not time it, and the shift views time it only at the clock gates (see Shift
mode). The chip's test control must let ``scan_en`` settle
while the clocks are stopped, or time it to the scan flops itself.


Shift mode
----------

In shift both clocks run at 10 ns and ``scan_en`` is high. Every flop then
takes its scan input, and every clock gate is held open through its test
enable: the sixteen tile gates at the top, the gates of the tiles' register
files and the 128 gates of the top's window buffer. A chain starts at
``scan_in[n]`` and ends at ``scan_out[n]``, and the two ends of a chain are
timed on the clock of that chain.

.. list-table:: Chain ends and shift budgets (constraints and sign-off configuration)
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Budget outside, each side
   * - ``scan_in[255:0]``, ``scan_out[255:0]``
     - the tiles' own chains, 16 in each tile
     - clk_dsp, through the tile's gate at the top
     - 5,000 ps
   * - ``scan_in[278:256]``, ``scan_out[278:256]``
     - top chains 0 to 22
     - clk_dsp
     - 5,000 ps
   * - ``scan_in[279]``, ``scan_out[279]``
     - top chain 23, all 91 clk_ring flops
     - clk_ring
     - 5,000 ps
   * - every other port
     - none
     - its interface's clock
     - as in func (see Port timing)

The scan budgets give the tester half the period on each side. Inside the
tile every port keeps 70% of the 10 ns, 7,000 ps, as in its own sign-off. No
scan hop runs between the top's flops and a tile's, because each tile chain
begins and ends at the top's scan ports, so the clock gate of a tile is
crossed only by functional paths, which the tile's flops ignore in shift.
Inside the top, chains cross from the input stage into the window buffer and
between the window buffer's gates.

The shift views (``mlse_top_shift_SS.lib`` and the others of each corner, and
the tile's) model this mode. They were written from the routed layout with the
shift constraints, one corner a session, and the top's read the tile's. Each
has setup and hold arcs on every ``scan_in`` bit and a clock-to-output arc on
every ``scan_out`` bit, from clk_ring for bit 279 and from clk_dsp for the
others, and the read-back of the hand-off checks that. ``scan_en`` keeps setup
and hold arcs to the clock gates' test enables, which do not bind while the
chip holds it at 1.

To time the chains with these views, hold ``scan_en`` at 1 at the chip. The
views' arcs carry no condition, so nothing more is needed. To time the block
from its netlists in OpenSTA, or in a timer built on it, do not hold
``scan_en`` itself at 1. The kit's clock gate gives its falling-edge arc the
condition ``ENA + !ENA * SE``, and OpenSTA turns the gate's other arc off
while that condition is held true, so no rising edge passes an open gate and
the registers behind the gates go untimed. Hold the SE pin of every scan flop
at 1 instead and leave the gates' SE pins free, as our own sessions do.
``constraints/scan_enable.tcl`` does this after the constraints are read. The
sign-off reads the gates correctly and is given ``scan_en`` as the
constraints hold it.

.. list-table:: Flat shift timing by class, worst slack in ps (make flat-timing, run make-signoff-6)
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
     - Scan hops, setup at SS
     - Scan hops, hold at FF
   * - top to tile
     - 9,349.4
     - 32.5
     - none
     - none
   * - tile to top
     - 9,279.6
     - 43.3
     - none
     - none
   * - across gates (top)
     - 9,067.9
     - 15.0
     - 9,719.9
     - 15.0
   * - port to tile
     - 4,509.7
     - 44.9
     - 4,509.7
     - 44.9
   * - tile to port
     - 4,560.5
     - 41.6
     - 4,560.5
     - 41.6
   * - inside tiles
     - 8,843.9
     - 7.4
     - 9,769.5
     - 7.4
   * - inside top
     - 1,021.5
     - 8.4
     - 4,507.6
     - 8.4

"Across gates" are the paths inside the top between flops of two different
clock gates, or between a gated and an ungated flop. The scan hops are the
paths that end at an SI pin or a scan output. The timer also checks the scan
flops' D pins in shift, and the other columns include those paths. The worst
cross-gate scan hop at FF runs between two chunks of the window buffer
(chunk 53 to chunk 52). Shift and func clock the same 71,712 register pins at
SS and at FF.

.. list-table:: Worst scan port slack in ps, the top with the tile's shift views against flat (make shift-view-timing, run make-signoff-6)
   :header-rows: 1

   * - Ports
     - Check
     - Flat
     - Views
   * - tile chains in
     - setup at SS
     - 4,513.91
     - 4,514.02
   * - tile chains in
     - hold at FF
     - 38.56
     - 38.39
   * - tile chains out
     - setup at SS
     - 4,611.78
     - 4,610.73
   * - tile chains out
     - hold at FF
     - 78.95
     - 78.96
   * - top chains in, out
     - hold at FF
     - 24.59, 79.48
     - 24.59, 79.48
   * - ``scan_in[279]``, ``scan_out[279]``
     - hold at FF
     - 44.67, 203.70
     - 44.67, 203.70

No port bit differs by more than 2.84 ps (``scan_out[102]``, setup), against
a tolerance of 5 ps. Both sessions read the top's hand-off constraints of the
shift mode, whose delays count from the clock at the port, so they time the
ports against the same edges.


Power
-----

Power comes from the top bench's workload run, 992 clk_dsp cycles at
1.178 ns with the input at ten symbols per cycle, at TT on extracted wires.
The simulation has no cell delays, so glitch power is left out. Each tile
counts with the 7.63 mW of the tile bench's back-to-back run, in which every
burst comes as soon as the tile can take it, while at the workload's rate a
tile is busy about 88% of the time. The tiles' share is therefore on the high side.

.. list-table:: Power at TT, bench workload, in mW (run make-signoff-6)
   :header-rows: 1

   * - Part
     - Total
     - Clock tree
     - Leakage
   * - Top's own cells
     - 16.74
     - 2.48
     - 0.10
   * - One tile
     - 7.63
     - 1.05
     - 0.033
   * - Sixteen tiles
     - 122.03
     - 16.81
     - 0.53
   * - Block
     - 138.77
     - 19.29
     - 0.62

The workload used 162.2 nJ in 1,168.6 ns. Release 1.0 drew 191.42 mW, and the
clock gates of the register files and the window buffer make the difference;
release 1.2 drew 138.39 mW, and release 1.3's tile delays, output register
buffer and hold cells add 0.3 mW at the top. The spare cells draw 0.41 uW of
leakage in a tile and 1.66 uW at the top, and nothing else. The clock and
leakage sums of the block add the top's figures to sixteen times the tile's.


Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/mlse_top/`` and ``build/handoff/mlse_tile/`` with a manifest.
They are the GDS, the abstract LEF, the routed netlist, Liberty of each mode
and SPEF at SS, TT and FF, and one SDC for each mode (func and shift). Each SDC stands
alone. The constraints count each budget from the clock at a reference
register near the mean arrival, and the hand-off SDC resolves that to a
delay from the clock at the port, with the register's late arrival at SS for
the -max delays and its early arrival at FF for the -min delays, derates
included. Read the -max delays at SS and the -min delays at FF only. Each
view is read back in OpenSTA, OpenROAD and KLayout before the manifest is
written. The top's GDS holds the
tiles, and its netlist instantiates ``mlse_tile``, whose netlist is in the
tile's folder. The three SPEF files of a level hold one extraction, because
one set of RC rules serves all three corners.


What was run and what was not
-----------------------------

Both levels passed their whole sign-off with the release bars in run
release-1.1, and so did our own checks: flat timing across all sixteen tiles
in both modes, the clock check across the levels, the scan flush of all 296
chains (the 280 at the top's pins and the tile's 16 on their own), the
four-state reset simulation of RTL and netlists, the floorplan check, the cell
mix, the IR split, the proofs of the clock-gated modules against release 1.0
and the read-back of the hand-off views.

These were not run, or cover only part of the block:

- DRC reads a sample of 10 um windows in each run. On the layout of release
  1.1, all 72 of the tile's windows and 1,281 of the top's 1,470 were read, with
  no marker beyond the rules that stock ASAP7 blocks break too, and those
  markers were not judged.
- No metal fill is drawn at either level, only filler cells in the rows, and
  metal density was not checked. Fill added over the block at the chip is not
  in the SPEF.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no devices were extracted.
- The kit has no antenna rules, so none were checked.
- The IR analysis is static, fed at the assumed M8 crossings (see Power
  grid). Current density and dynamic drop were not analyzed.
- The timing views leave out the bounds on the reset pins. No crosstalk
  analysis was run.
- Equivalence of the routed netlists with the RTL was proved with
  ``scan_en`` at 0. At the top, 160 of 20,884 compare points rest on 20,000
  random cycles instead of a proof, and in the tile 161 of 12,358.
- Scan was checked by flushing all chains in simulation. No test patterns
  were generated and no fault coverage was measured.
- The latency from input to output was neither specified nor measured.
- Three mutants of the top's mutant check survive. Two are equivalent under
  every input the interface allows. The third makes a traceback end one step
  early, which only lets some output beats leave one cycle sooner, and the
  top bench checks content and order but no latency. The tile bench fails on
  it (the run record Sign-off from a clean checkout, section Tile bench after
  make-signoff-2).
- The top's hold buffers are 10.11% of its own cell area. The specification
  bounds only the tile's (1.71%).
