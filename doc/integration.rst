Diabase-MLSE integration notes
==============================

Diabase-MLSE is a hardened partition of the coherent receive DSP, built as
``mlse_top`` with sixteen ``mlse_tile`` instances and no macros. It takes
ten 16QAM samples per clk_dsp cycle from the carrier-phase estimator on its
west side and delivers ten Gray-coded decisions per cycle, in order, towards
the FEC deinterleaver east of it. It also carries the equalizer's
480-bit sample bus from north to south. The block uses metal up to M7, and
the chip's M8 and M9 carry power over it.

The behaviour at every port is specified in the Diabase-MLSE interface
specification, and the floorplan and budgets are derived in the Diabase-MLSE
design plan.


Ports and edges
---------------

.. list-table:: Interfaces by edge
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Protocol
   * - West
     - clocks and resets
     - ``clk_dsp``, ``clk_ring``, ``rst_dsp_n``, ``rst_ring_n``
     - resets asynchronous, active low
   * - West
     - sample input
     - ``in_valid``, ``in_i[59:0]``, ``in_q[59:0]``, ``in_phase[7:0]``,
       ``in_ready``
     - valid and ready on clk_dsp, ``in_ready`` registered
   * - West
     - configuration ring
     - ``ring_in[7:0]``, ``ring_shift_in``, ``ring_update_in``,
       ``ring_out[7:0]``, ``ring_shift_out``, ``ring_update_out``
     - byte-wide chain on clk_ring, outputs registered
   * - West
     - scan inputs
     - ``scan_en``, ``scan_in[279:0]``
     -
   * - East
     - decision output
     - ``out_valid``, ``out_dec[39:0]``, ``out_ready``
     - valid and ready on clk_dsp, ``out_valid`` and ``out_dec`` registered
   * - East
     - scan outputs
     - ``scan_out[279:0]``
     -
   * - North
     - pass-through input
     - ``pt_in[479:0]``
     - clk_dsp, no handshake
   * - South
     - pass-through output
     - ``pt_out[479:0]``
     - clk_dsp, no handshake

West and east pins are on M4, north and south pins on M7. The pass-through
bits run straight down, so ``pt_in[i]`` and ``pt_out[i]`` sit at the same x
position, with bit 0 furthest west.


Clocks and budgets
------------------

clk_dsp runs at 850 MHz (1.176 ns) and is timed at SS, 0.63 V and 100 C for
setup and also at FF for hold, with 35 ps setup and 8 ps hold uncertainty and
5% derates early and late on cells and nets. clk_ring runs at 100 MHz
(10 ns) and is asynchronous to clk_dsp. In the shift mode both clocks run at
10 ns with ``scan_en`` high.

The block's port budgets assume the following outside the block, measured
from the mean clock arrival at the block's registers.

.. list-table:: Outside delays in the functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum outside delay
   * - ``in_*`` (``in_ready`` included)
     - clk_dsp
     - 470 ps
   * - ``out_*`` (``out_ready`` included)
     - clk_dsp
     - 590 ps
   * - ``pt_in``, ``pt_out``
     - clk_dsp
     - 530 ps
   * - ``ring_*``
     - clk_ring
     - 4.5 ns

Minimum outside delays are 0. The block assumes a ``BUFx2_ASAP7_75t_L``
driving each input and a 4 fF load on each output. The clock insertion
delays to use at the chip come from the block's timing views.


Configuration ring
------------------

The partition takes three bytes of the chip's configuration ring (isi_i,
isi_q and gain) and passes data and both strobes on to the next partition
one clk_ring cycle later. Connect ``ring_out``, ``ring_shift_out`` and
``ring_update_out`` to ``ring_in``, ``ring_shift_in`` and
``ring_update_in`` of the next partition.

In a chain of N partitions driven into the first one, the host shifts 3N
bytes, starting with isi_i of the last partition and ending with gain of the
first, and then pulses update once. Each partition passes the update on one
cycle later, so the last one updates N - 1 cycles after the first, and every
partition receives its own three bytes whether the shifts come in
consecutive cycles or with gaps. New settings reach the detector in pair
order within a few cycles of the update. A second update may follow at any
spacing and always takes effect. The reset values, and the strobes that are
ignored just after a ring reset, are given in the interface specification.


Resets
------

The two resets are independent and may come in either order. Each must be
held for the minimum length that the interface specification gives, with
its clock running. At power-up we expect both resets to be asserted
together.

After ``rst_dsp_n`` the block fetches its settings from the ring before it
raises ``in_ready``, so clk_ring must run and ``rst_ring_n`` must be high by
then. A clk_dsp reset alone keeps the ring's settings. A ring reset alone
returns the ring to its defaults but leaves the detector's settings
unchanged until the next update, and the traffic continues. Neither reset
touches the pass-through.


Scan
----

The block has 280 scan chains, sixteen per tile and 24 of the top's own,
numbered as the interface specification gives. Shift runs at 10 ns on both
clocks with ``scan_en`` high. The flop order inside each chain is set at
placement and delivered with the netlist.


Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two clk_dsp cycles. The 960 flops
have no reset, so the bus keeps flowing through either reset of this
partition. The first register stage sits between tile rows 0 and 1 and the
second between rows 2 and 3, which keeps the paths from the pins short.


Power
-----

The block's supply pins are its M7 power straps, VDD and VSS, running north
to south. The chip's M8 straps land on them where they cross. We assume M8
straps running east to west with VDD and VSS alternating every 20 um, so
each net repeats every 40 um, and the first VDD strap 10 um above the
block's south edge. The block's IR analysis feeds each rail only at these
crossings, and it keeps the drop within 1.5% from the M7 pins to the tiles'
pins, with another 1.5% inside the tiles. A chip grid with a coarser M8
pitch, or other offsets, needs the block's IR analysis to be run again.


Latency
-------

A decision leaves the block roughly 100 clk_dsp cycles after the beat that
completes its pair was accepted. This is an estimate from the pipeline
depths, to be replaced by the figure that the workload run measures. The block does not flush, so the
decisions of the last pair of a stream that stops stay inside until more
input arrives.


Open items
----------

- The outline, the pin positions and the cell counts follow from the first
  synthesis and are fixed at RTL freeze.
- The assumed M8 pitch and offsets need confirmation from the chip's grid.
- Timing views, LEF and the scan chain order come with the first routed
  database.
- The latency above is an estimate.
