Diabase-MLSE interface specification
====================================

``mlse_top`` takes a stream of 16QAM samples, ten per clk_dsp cycle, and
returns one Gray-coded decision per sample, ten per cycle and in stream
order. Between the two it cuts the stream into overlapping windows, detects
each window in one of sixteen ``mlse_tile`` instances and puts the decisions
back in order. Settings come in through the chip's configuration ring on
clk_ring, and a 480-bit bus of a neighbouring partition passes through
unchanged.

This document gives everything that is seen at the ports of ``mlse_top`` and
``mlse_tile``, with every numeric rule, so that a testbench and the reference
model can predict each output bit. The numbers are for L = 28 (K = 20), and
formulas in L and K are given where the value follows the window length. How
the design is built, and why, is in the design plan.


Top-level ports
---------------

Every output is registered. Values in the reset column are those after the
reset of the port's own domain.

.. list-table:: ``mlse_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``clk_dsp``
     - in
     - 1
     -
     -
     - 850 MHz data clock
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - 100 MHz ring clock, asynchronous to clk_dsp
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     -
     - active low, resets the clk_dsp domain
   * - ``rst_ring_n``
     - in
     - 1
     - async
     -
     - active low, resets the clk_ring domain
   * - ``in_valid``
     - in
     - 1
     - clk_dsp
     -
     - a beat is offered
   * - ``in_i``, ``in_q``
     - in
     - 60 each
     - clk_dsp
     -
     - I and Q of symbol i of the beat in bits [6i+5:6i], i = 0 to 9
   * - ``in_phase``
     - in
     - 8
     - clk_dsp
     -
     - coarse phase of the whole beat, n x 2 pi / 256
   * - ``in_ready``
     - out
     - 1
     - clk_dsp
     - 0
     - the block takes a beat at this edge if ``in_valid`` is high
   * - ``out_valid``
     - out
     - 1
     - clk_dsp
     - 0
     - ``out_dec`` holds a beat
   * - ``out_dec``
     - out
     - 40
     - clk_dsp
     - 0
     - decision i of the beat in bits [4i+3:4i]
   * - ``out_ready``
     - in
     - 1
     - clk_dsp
     -
     - the receiver takes the beat at this edge if ``out_valid`` is high
   * - ``pt_in``
     - in
     - 480
     - clk_dsp
     -
     - pass-through input, north edge
   * - ``pt_out``
     - out
     - 480
     - clk_dsp
     - none
     - ``pt_in`` of two cycles earlier, south edge
   * - ``ring_in``
     - in
     - 8
     - clk_ring
     -
     - ring data from the previous partition
   * - ``ring_shift_in``, ``ring_update_in``
     - in
     - 1 each
     - clk_ring
     -
     - shift and update strobes
   * - ``ring_out``
     - out
     - 8
     - clk_ring
     - 0
     - ring data to the next partition
   * - ``ring_shift_out``, ``ring_update_out``
     - out
     - 1 each
     - clk_ring
     - 0
     - the strobes, one clk_ring cycle later
   * - ``scan_en``
     - in
     - 1
     -
     -
     - 0 in functional mode, 1 while shifting
   * - ``scan_in``
     - in
     - 280
     -
     -
     - chain inputs (see Scan)
   * - ``scan_out``
     - out
     - 280
     -
     -
     - chain outputs, tied to 0 in the RTL


Samples and decisions
---------------------

A sample is 12 bits with I in [5:0] and Q in [11:6], each in two's
complement from -32 to 31. The 16QAM points lie at -24, -8, +8 and +24 on
each axis, that is at levels -3, -1, +1 and +3 times a unit of 8.

A decision is 4 bits {I_neg, I_outer, Q_neg, Q_outer}, with bit 3 = I_neg and
bit 0 = Q_outer. Each axis is Gray coded, so neighbouring points differ in
one bit.

.. list-table:: Gray code of one axis
   :header-rows: 1

   * - Level
     - Sample value
     - neg
     - outer
   * - -3
     - -24
     - 1
     - 1
   * - -1
     - -8
     - 1
     - 0
   * - +1
     - +8
     - 0
     - 0
   * - +3
     - +24
     - 0
     - 1

The quadrant is q = {I_neg, Q_neg} and the point inside the quadrant is
p = {I_outer, Q_outer}, so a decision is {q[1], p[1], q[0], p[0]}. For
example the point (+24, -8) is decision 4'b0110, with quadrant 1 and point 2.


Input stream
------------

A beat is accepted at a clk_dsp edge at which ``in_valid`` and ``in_ready``
are both high. ``in_ready`` does not depend on ``in_valid`` in the same
cycle, and the block puts no rule on ``in_valid``, so a source may withdraw
or change a beat that was not taken.

Beats are numbered from 0, starting with the first beat accepted after
``rst_dsp_n``. Symbol i of beat b is stream symbol n = 10b + i. Every beat
is rotated back by its coarse phase before anything else happens (see Coarse
derotation), and from then on a symbol means the rotated sample.


Windows and pairs
-----------------

Window w covers the L stream symbols K*w - 4 to K*w + K + 3, and window
symbol j is stream symbol K*w - 4 + j. Symbols with a negative index are zero
samples, which only happens for symbols 0 to 3 of window 0.

.. list-table:: Parts of a window
   :header-rows: 1

   * - Window symbols
     - Part
     - Stream symbols
   * - 0 to 3
     - warm-up
     - K*w - 4 to K*w - 1
   * - 4 to K+3
     - kept (kept index j - 4)
     - K*w to K*w + K - 1
   * - K+4 to L-1
     - tail
     - K*w + K to K*w + K + 3

Pair p is window 2p in slot A (slot bit 0) and window 2p+1 in slot B (slot
bit 1). Both windows of a pair run on one tile with one configuration.
Pairs are assigned in order, and the configuration of each pair is the
clk_dsp configuration at the moment it is assigned, so settings change in
pair order. A beat is written to the window buffer at the fourth clk_dsp
edge after it was accepted. A pair is assigned at the fifth clk_dsp edge after
the beat with its last symbol (stream symbol 2K*p + 2K + 3) was accepted, or
later while it waits for a tile or its row bus. It runs with the clk_dsp
configuration held just before that edge.


Output stream
-------------

A beat is delivered at a clk_dsp edge at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, ``out_valid`` and
``out_dec`` hold until the beat is delivered, and only a reset of the clk_dsp
domain ends a beat early. ``out_dec`` changes only when a new beat is loaded.
``out_valid`` does not depend on ``out_ready`` in the same cycle.

Output beat m holds the decisions of stream symbols 10m to 10m + 9, decision
i of the beat in ``out_dec[4i+3:4i]``. The decision of stream symbol n comes
from window n div K at kept index n mod K. The output is in stream order, and
no symbol is skipped or repeated.

After a start from empty, ``out_valid`` is low for 8 cycles before output
beat 48 (L = 28), even with ``in_valid`` and ``out_ready`` high from the
first cycle in which ``in_ready`` is high. After that a beat leaves in every
cycle while both stay high, and ``in_ready`` stays high. A start from empty
is the first input after a clk_dsp reset, or after an idle input once every
decision that can leave has left; in the second case beats are counted from
the first one that waited for the new input.

There is no flush. The decision of a symbol in pair p leaves only after
stream symbol 2K*p + 2K + 3 has been accepted, so up to 43 symbols at the end
of a stream that stops (2K + 3 at L = 28) wait inside until more input
arrives.


Detection rules
---------------

These rules define every decision bit. Arithmetic is on integers, ``>>>`` is
an arithmetic right shift (floor), and ``mod`` gives a result from 0 up.

Sine table
~~~~~~~~~~

The top's coarse rotator and the tiles' rotators share one quarter-wave
table, Q[m] = floor(64 * sin(pi/2 * m/64) + 0.5) for m = 0 to 64::

   0,2,3,5,6,8,9,11,12,14,16,17,19,20,22,23,24,26,27,29,30,32,33,34,36,37,
   38,39,41,42,43,44,45,46,47,48,49,50,51,52,53,54,55,56,56,57,58,59,59,60,
   60,61,61,62,62,62,63,63,63,64,64,64,64,64,64

For an 8-bit angle n (n x 2 pi / 256) with m = n[5:0], sin(n) is Q[m] when
n[7:6] = 0, Q[64-m] when 1, -Q[m] when 2 and -Q[64-m] when 3. cos(n) is
sin((n + 64) mod 256). Both are 8-bit signed values from -64 to 64.

Rotation
~~~~~~~~

Rotating a sample (I, Q) back by angle n, with C = cos(n) and S = sin(n),
gives::

   yI = (I*C + Q*S + 32) >>> 6
   yQ = (Q*C - I*S + 32) >>> 6

Adding 32 before the floor rounds halves up, so a product sum of 32 gives 1
and -32 gives 0. For example (20, -7) rotated by n = 37 (S = 50, C = 39)
gives (7, -20).

Coarse derotation
~~~~~~~~~~~~~~~~~

The top rotates every sample of a beat by n = ``in_phase`` and saturates yI
and yQ to -32 to 31. For example (31, 31) rotated by n = 224 gives (0, 44),
which is stored as (0, 31).

Per-window detection
~~~~~~~~~~~~~~~~~~~~

Windows are independent. The state t (0 to 3) is the quadrant of the
previous symbol, and each survivor s carries:

- M[s], the path metric, 12 bits, modulo 4096
- P[s], the in-quadrant point of its last symbol, 2 bits
- F[s], its phase, 10 bits
- G[s], the lagged phase that its next rotation uses, 10 bits

The pair's configuration gives isi_i and isi_q (8-bit signed) and the loop
shift g = gain[3:0]. Bits gain[7:4] are ignored.

At the start of a window M, P, F and G are 0 for every survivor. Then, for
each window symbol j = 0 to L-1 with sample r = (rI, rQ):

1. Rotation. For each source s, y_s = rotate(r, G[s][9:2]), without
   saturation. For samples in -32 to 31 the results lie within -45 to 45.

2. ISI removal. The last point of s is::

      aI = (s[1] ? -1 : +1) * (P[s][1] ? 3 : 1)
      aQ = (s[0] ? -1 : +1) * (P[s][0] ? 3 : 1)
      isiI = isi_i*aI - isi_q*aQ
      isiQ = isi_i*aQ + isi_q*aI
      zI = 4*yI - isiI
      zQ = 4*yQ - isiQ

   z fits 11 bits signed, since its magnitude is at most 948.

3. Branch metrics. For each target quadrant t and each axis (I uses t[1], Q
   uses t[0]), sigma = (t bit ? -1 : +1) and v = sigma*z. Then::

      outer = (v > 64)
      level = outer ? 96 : 32
      dist  = min(|v - level|, 255)
      BM[s][t] = distI + distQ          (0 to 510)

   A value of exactly 64 counts as inner. The branch's point is
   p = {outerI, outerQ}, and its decided levels are
   dI = sigma_I * (outerI ? 3 : 1) and dQ = sigma_Q * (outerQ ? 3 : 1).

4. Candidate phase. The phase error and the candidate phase are::

      e = zQ*dI - zI*dQ                                   (14 bits signed)
      Fc[s][t] = (F[s] + ((e >>> g) mod 1024)) mod 1024

   Because of the floor, every negative error moves the phase down by at
   least 1, whatever g is.

5. Add-compare-select. For each target t, with c_s = (M[s] + BM[s][t]) mod
   4096 and lt(a, b) = ((a - b) mod 4096) >= 2048::

      w01 = lt(c1, c0) ? 1 : 0
      w23 = lt(c3, c2) ? 3 : 2
      win = lt(c_w23, c_w01) ? w23 : w01

   Ties keep the lower state, which amounts to the lowest-numbered state
   among equal minima. The new survivor t takes M' = c_win,
   P' = p(win, t), F' = Fc[win][t] and G' = F[win].

   The decision word of symbol j is 16 bits {entry[3], entry[2], entry[1],
   entry[0]}, with entry[t] = {pred[1:0], point[1:0]} = {win, p(win, t)}.

6. Traceback after j = L-1. The start state is the best final metric by the
   same tournament. For j = L-1 down to 4, the decision of symbol j is
   {q = t, p = entry_j[t].point}, and then t = entry_j[t].pred. Symbols 4 to
   K+3 are the window's kept decisions.

The modular compare is exact within a window. Every state can be reached from
every state, so after each symbol all four metrics lie within 510 (the
largest branch metric) of each other, and the candidates within 1020, well
inside the 2048 that the compare resolves.

One symbol late
~~~~~~~~~~~~~~~

G carries the phase of the predecessor, so the rotation of symbol k+2 uses the
phase produced at symbol k. Symbol j is rotated by F'(j-2) of the state that
the source survivor chose as predecessor at symbol j-1. Symbols 0 and 1 of
every window are therefore rotated by 0, and symbol 2 is the first to use a
tracked phase.

The table follows one window with isi_i = isi_q = 0, gain = 2 and the first
samples (9, -7), (26, -21), (-21, -27), (12, -22), (-4, -25) and (-28, 19).
In this example all four states pick the same predecessor at each symbol.

.. list-table:: Phase indexing example
   :header-rows: 1

   * - Symbol j
     - Predecessor chosen by every state
     - F' of states 0, 1, 2, 3 after symbol j
     - Phase that rotates symbol j
     - Angle G[9:2]
   * - 0
     - 0
     - 1008, 2, 1022, 16
     - 0 (start)
     - 0
   * - 1
     - 1
     - 937, 17, 1021, 101
     - 0 (start)
     - 0
   * - 2
     - 1
     - 11, 951, 119, 35
     - F'0[1] = 2
     - 0
   * - 3
     - 3
     - 2, 42, 48, 88
     - F'1[1] = 17
     - 4
   * - 4
     - 1
     - 27, 1015, 75, 39
     - F'2[3] = 35
     - 8
   * - 5
     - 3
     - 130, 42, 30, 966
     - F'3[1] = 42
     - 10

Read the last row as follows. At symbol 4 every survivor chose state 1 as
its predecessor, so G took F'3[1] = 42, the phase that state 1 produced at
symbol 3, and symbol 5 is rotated by angle 42 >>> 2 = 10.

In the tile, rotator t works with F'k[t] for the sample of symbol k+2, and
the branch metrics of symbol k+2 pick, for each source survivor, the output
of the rotator of its predecessor. The cycle table is in the design plan.


Configuration ring
------------------

The partition has three bytes in the chip's configuration ring, all on
clk_ring.

.. list-table:: Ring registers
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Content
   * - reg0
     - 8
     - 4
     - gain (loop shift in bits [3:0])
   * - reg1
     - 8
     - 0
     - isi_q, signed
   * - reg2
     - 8
     - 0
     - isi_i, signed
   * - out stage (``ring_out``)
     - 8
     - 0
     - last byte shifted out
   * - shadow
     - 24
     - {4, 0, 0}
     - {gain, isi_q, isi_i} as last updated

At a clk_ring edge with ``ring_shift_in`` high, the ring shifts by one byte:
out stage takes reg2, reg2 takes reg1, reg1 takes reg0 and reg0 takes
``ring_in``. At an edge with ``ring_update_in`` high, the shadow takes
{reg0, reg1, reg2} and a request to clk_dsp is made (see the crossing below).
If both strobes are high at one edge, the shadow takes the register values
from before that shift. ``ring_out`` is the out stage, and it changes only
at shift edges. ``ring_shift_out`` and ``ring_update_out`` are the two
strobes delayed by one register.

To program one partition, shift isi_i, then isi_q, then gain, and then pulse
update. In a chain the bytes shifted first travel furthest, so the host
shifts the last partition's three bytes first. Because every partition delays
data and strobes by the same one cycle, shifts may come in consecutive cycles
or with gaps.


Configuration crossing
----------------------

The shadow reaches clk_dsp through a four-phase request and acknowledge
handshake. The clk_dsp side can also ask for the shadow with a fetch, which
it does after its own reset.

Ring side (clk_ring):

- The pending flag is set by a taken update strobe and by the synchronized
  fetch level from clk_dsp.
- The ring side is idle when req = 0 and the synchronized acknowledge is 0.
  At an edge where it is idle, pending is set and the ring is not in reset,
  it loads transfer from the shadow, sets req and clears pending. A set of
  pending at that same edge wins over the clear.
- When req = 1 and the synchronized acknowledge is 1, req is cleared.
- The transfer register has no reset and changes only when a request starts.
  The acknowledge and fetch synchronizers (two flops each) have no reset and
  keep sampling during a reset.

clk_dsp side:

- The request synchronizer (two flops) has no reset. ack takes the
  synchronized request at every edge and has no reset either.
- ``rst_ring_n`` also passes a two-flop reset synchronizer in clk_dsp.
- A capture happens at an edge where the synchronized request is 1, ack is 0,
  the clk_dsp side is out of reset and the synchronized ring reset is
  released. The configuration register then takes transfer, fetch is cleared
  and config_loaded is set.
- The clk_dsp reset sets the configuration to the defaults {4, 0, 0}, clears
  config_loaded and sets fetch. fetch crosses to the ring side as a level.

The ring reset gates the capture because the ring side is random at power-up
until its own reset has acted, three clk_ring edges after ``rst_ring_n``
falls. In that time it can raise a request with random transfer data, and a
clk_dsp side whose reset has already ended would take it. With the gate,
clk_dsp sees the ring reset two clk_dsp cycles after the pin falls, long
before the ring side can act, and sees it end while the ring side is still
held in reset for three more clk_ring edges. Every request that rises after
that is a real one.

In zero-delay simulation a request starts at the clk_ring edge after the
update strobe, and the configuration register takes the new set at the third
clk_dsp edge after that clk_ring edge (one more in hardware when a
synchronizer flop resolves late). A handshake occupies the ring side for six
clk_ring cycles, so a request can start at most every six cycles.

clk_ring may stop while ``rst_ring_n`` is high. Traffic and the clk_dsp
settings are not affected, and an update or a fetch completes once clk_ring
runs again.

Every capture is one whole set that the shadow held when its request
started, because transfer is stable from that moment until the handshake
ends. Once the strobes stop and both sides are out of reset, the clk_dsp
configuration settles to the shadow. The one exception is a ring reset alone
after the last capture, which returns the shadow to its defaults while the
clk_dsp side keeps the settings it had.

.. list-table:: Requests that meet on the configuration
   :header-rows: 1

   * - Case
     - Outcome
   * - Shift and update at the same edge
     - The shadow takes the values from before the shift, and both strobes
       are passed on.
   * - Update while a handshake is busy
     - Pending is set. Once the ring side is idle, one request carries the
       latest shadow. Sets in between may never reach clk_dsp, but the last
       one always does.
   * - Update at the edge where a request starts
     - The request carries the previous shadow, pending stays set, and a
       second request with the new values follows.
   * - Fetch while busy or at a request start
     - The fetch is answered by the next request once the ring side is
       idle. A repeated capture of an unchanged shadow can occur and changes
       nothing.
   * - Strobe while the ring is held in reset, from edge 4 of the reset to
       edge 3 after its end
     - Ignored, and not passed on.
   * - Ring reset during a handshake
     - req and pending are cleared and the ring registers and shadow go to
       their defaults. A request already raised is captured as a whole set
       if clk_dsp saw it before the ring reset reached its synchronizer, and
       not at all otherwise. No further request follows.
   * - clk_dsp reset during a handshake
     - Nothing is captured while in reset. ack keeps following the request,
       so the ring side finishes its handshake. After the reset the fetch
       brings a new request with the latest shadow.
   * - clk_dsp reset ends while a request is raised
     - The request is captured only if ack is still 0. Otherwise the fetch,
       still set, brings the next request.
   * - Update during a clk_dsp reset
     - The ring side answers it without a capture, and the fetch after the
       reset takes the latest shadow.
   * - Both resets, in any order or overlap
     - The clk_dsp side holds the defaults and waits. After both resets end,
       the ring side answers the fetch with its shadow, which is the default
       set unless an update came first.


Resets
------

Both resets are asynchronous and active low at the pins. Each passes a
two-flop synchronizer in its own domain and then a short register pipeline
to the logic it resets. Below, edge 1 is the first edge of the domain's clock
at which the synchronizer samples the new level of the pin. A testbench must not change a
reset pin in the same time step as an edge of that domain's clock. The cycle
counts here and in Configuration crossing hold with clk_dsp at 850 MHz and
clk_ring at 100 MHz, in any phase relation.

clk_dsp reset alone
~~~~~~~~~~~~~~~~~~~

Every clk_dsp register that has a reset returns to its reset value, pairs in
flight are discarded, and the stream restarts at symbol 0 with the next
accepted beat. ``in_ready`` and ``out_valid`` are 0 after edge 3, because
the synchronizer's output resets the port registers directly. Transfers at
edges 1 to 3 still complete at the ports. Input beats accepted
there are discarded with the rest of the stream, and output beats delivered
there count as delivered.

After the reset ends, every tile is reset and the configuration is fetched
before ``in_ready`` rises, so clk_ring must run and ``rst_ring_n`` must be
high. ``in_ready`` rises within 10 clk_ring cycles after ``rst_dsp_n`` rises
if the ring is out of reset and past its ignored edges. The configuration
ring keeps its values, and the pass-through is not affected.

clk_ring reset alone
~~~~~~~~~~~~~~~~~~~~

The ring registers and the shadow return to their defaults, ``ring_out``,
``ring_shift_out`` and ``ring_update_out`` go to 0, and req and pending are
cleared from edge 4 on. Strobes at edges 1 to 3 are still taken, and their
effects are then cleared, except that a request already raised completes.
After the reset ends, strobes at edges 1, 2 and 3 are ignored and a strobe at
edge 4 is the first one taken. The clk_dsp configuration and the traffic are
not changed by a ring reset alone.

Both resets
~~~~~~~~~~~

Each reset does what it does alone. The clk_dsp side waits for the ring with
its fetch, and ``in_ready`` rises within 10 clk_ring cycles after the later
of the two resets ends. This also holds when ``rst_ring_n`` falls after
``rst_dsp_n`` has risen but before ``in_ready`` has risen.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_dsp_n`` must be low for at least 16 clk_dsp cycles, and ``rst_ring_n``
for at least 8 clk_ring cycles. Both clocks must run during their reset.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - What it must clear
     - Cycles
   * - ``rst_dsp_n``
     - The top's control must stay in reset until every tile output it reads
       is back at its reset value. From the moment the top's control enters
       reset, that takes up to 4 pipeline stages to the tile pins, 4 clocked
       tile cycles (port register, reset register, state and output
       register) and 1 input register at the top.
     - 9
   * -
     - One cycle of synchronizer uncertainty at the start and at the end
     - 2
   * -
     - Minimum, with 5 cycles spare for the reset pipeline
     - 16
   * - ``rst_ring_n``
     - The ring registers reset at edge 4, after the synchronizer and one
       pipeline register, clk_dsp drops ack within one
       clk_ring cycle, and the acknowledge synchronizer holds 0 at edge 6.
       The handshake is then idle and every ring-side flop without a reset
       holds a known value.
     - 6
   * -
     - One cycle of synchronizer uncertainty
     - 1
   * -
     - Minimum, with 1 cycle spare
     - 8

The crossing sets no lower bound on ``rst_dsp_n``, because ack keeps
following the request during the reset and the fetch asks again afterwards.
The tile's own reset is covered by the top, which holds each tile's
``rst_n`` low for at least 16 clocked cycles.


Pass-through
------------

``pt_out`` equals ``pt_in`` of exactly two clk_dsp cycles earlier whenever
``scan_en`` was 0 at the two clk_dsp edges in between, also during and after
either reset. The 960 flops have no reset, so ``pt_out`` is unknown only in
the first two cycles after clk_dsp starts. They are on the scan chains, so
while ``scan_en`` is 1 ``pt_out`` carries chain data.


Scan
----

``scan_en`` is 0 in functional mode. For shifting, both clocks run at 10 ns
and ``scan_en`` is 1, which also opens every tile clock gate.
``scan_in[16*t + c]`` is chain c of tile t, with t = 4*r + col for
``u_tile_r<r>_c<col>``, and ``scan_in[256 + c]`` is top chain c.
``scan_out`` uses the same numbering. The chains are stitched after placement, so ``scan_out`` is 0 in
the RTL. After shifting, every flop holds chain data, the ring, the shadow and
the crossing included: apply both resets, as at power-up, before functional
use.


Tile ports
----------

Every tile port except the scan ports is registered inside the tile next to
its pin. ``scan_in`` feeds the first flop of its chain, ``scan_out`` comes
from the last, and ``scan_en`` goes straight to the scan flops.

.. list-table:: ``mlse_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Reset
     - Description
   * - ``clk_dsp``
     - in
     - 1
     - west
     -
     - clk_dsp, gated by the top
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - synchronous, active low, already synchronized by the top
   * - ``ctl_busy``
     - out
     - 1
     - west
     - 0
     - the tile holds a loaded, running or traced pair or an undelivered
       decision
   * - ``win_valid``
     - in
     - 1
     - west
     -
     - this tile's write strobe on the shared row bus
   * - ``win_slot``
     - in
     - 1
     - west
     -
     - 0 = A, 1 = B
   * - ``win_chunk``
     - in
     - 3
     - west
     -
     - chunk index in the window, 0 to L/4 - 1
   * - ``win_data``
     - in
     - 48
     - west
     -
     - window symbol 4*chunk + i in bits [12i+11:12i]
   * - ``win_cfg``
     - in
     - 24
     - west
     -
     - {gain, isi_q, isi_i}, read with chunk A0 only
   * - ``win_open``
     - out
     - 1
     - west
     - 1
     - the tile takes a burst whose first chunk reaches its pins in the
       next cycle or later
   * - ``dec_req``
     - in
     - 1
     - east
     -
     - request the next group of decisions of a slot
   * - ``dec_slot``
     - in
     - 1
     - east
     -
     - slot of the request
   * - ``dec_avail``
     - out
     - 2
     - east
     - 0
     - bit s: a whole window of slot s is ready to be read
   * - ``dec_valid``
     - out
     - 1
     - east
     - 0
     - ``dec_data`` holds an answer
   * - ``dec_data``
     - out
     - 80
     - east
     - 0
     - decision i of the group in bits [4i+3:4i]
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - west
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     -
     - chain outputs, tied to 0 in the RTL


Tile protocol
-------------

Window load
~~~~~~~~~~~

A burst loads one pair. It is L/2 chunks in consecutive cycles, in the order
A0, B0, A1, B1 and so on up to A(L/4-1), B(L/4-1), with ``win_valid`` high in
each cycle. ``win_cfg`` is read with A0 and ignored otherwise. The row bus is
shared, and a tile ignores the bus while its own ``win_valid`` is low.

The top starts a burst only when it has seen ``win_open`` high in a cycle
after the end of that tile's previous burst, and the first chunk may then
follow in the next cycle. Once high, ``win_open`` stays high until the tile
takes a burst or is reset. The tile drops ``win_open`` by the second cycle
after a burst's first chunk (A0 at the pins in cycle b, ``win_open`` low in
cycle b+2 at the latest) and keeps it low until it can again take a burst
safely.

Inside the tile, the forward pass of a pair lasts 2L cycles, called pair
cycles 0 to 2L-1. In pair cycle 2j+s the pair reads symbol j of slot s from
the sample file. The next pair's A0 is written no earlier than pair cycle
1.5L + 1 (37, 43 and 49 at L = 24, 28 and 32). Chunk c of slot s is then
written in pair cycle 1.5L + 1 + 2c + s or later, which is at least one cycle after the last
read of the entries it replaces (symbol 4c + 3 in pair cycle 8c + 6 + s). A
loaded pair's forward pass may start one cycle after its A0 was written,
because writes run ahead of reads. An assertion in the tile checks that no
write overtakes a read.

When every burst is sent in the first cycle that ``win_open`` allows and
every decision group is requested as soon as ``dec_avail`` allows, a tile
takes one burst every 2L cycles (56 at L = 28).

Decision return
~~~~~~~~~~~~~~~

``dec_avail[s]`` rises when a whole window of slot s is in the slot's output
buffer. The top may then request that window's groups, K/20 rounded up (one
at L = 28), at most one request per cycle, by pulsing ``dec_req`` with
``dec_slot`` = s. Requests for the two slots may be interleaved. Group g
holds kept decisions 20g to 20g + 19 of the window, the last group may be
shorter, and decision i of the group is in ``dec_data[4i+3:4i]``. Unused
bits are 0.

Both windows of a pair are traced back once its forward pass is done. The
two tracebacks start in pair cycle 2L + 5 and take one step per cycle from
symbol L-1 down to symbol 4, and ``dec_avail`` rises at the pins for both
slots in pair cycle 3L + 3 (87 at L = 28). A pair that finds the tile idle
starts its forward pass in the second cycle after its A0 is at the pins. If
A0 is at the pins in cycle b, both bits then rise in cycle b + 3L + 5 (b + 89
at L = 28).

A full output buffer can hold this back. The traceback of slot s starts only
in a cycle in which ``dec_avail[s]`` is low at the pins and both bits have
already risen for the previous pair. It starts in the first cycle from pair
cycle 2L + 5 on that meets both conditions, and ``dec_avail[s]`` rises L - 2
cycles later (26 at L = 28). A waiting traceback also keeps its decision
bank, so a pair starts its forward pass in the first cycle that meets all of
these:

- it is the second cycle after the pair's A0 is at the pins, or later
- it comes after pair cycle 2L-1 of the previous pair
- it is the second cycle after both bits have risen for the pair before the
  previous one, or later

``dec_avail[s]`` never rises before pair cycle 3L + 3, and so never before
cycle b + 3L + 5.

If ``dec_req`` is high at the pins in cycle c, ``dec_valid`` is high with the
answer in cycle c+2, exactly. ``dec_data`` is 0 in every cycle in which
``dec_valid`` is low, so the top may combine the sixteen returns with an OR.

``dec_avail[s]`` stays high until the window's last group has been requested.
It falls no later than the cycle in which that group's ``dec_valid`` is high,
and then stays low for at least 4 cycles, so the top, which sees it through
its own register, never takes the old window for a new one. The top requests
slot s again only after it has seen ``dec_avail[s]`` fall and rise.

Backpressure
~~~~~~~~~~~~

While decisions are not requested the output buffers stay full, the
tracebacks cannot hand over, the decision banks cannot swap and ``win_open``
stays low. Nothing in the tile is lost, and it continues where it stopped.

Clock gating
~~~~~~~~~~~~

The top's gate passes the clock edge at the end of a cycle in which its
enable is high. The enable is the OR of three terms:

- the scheduler's enable, raised at least two cycles before a burst's first
  strobe reaches the tile and kept until the burst ends
- the tile's ``ctl_busy`` as registered at the top, so after ``ctl_busy``
  falls at the pins the tile gets exactly one more edge
- the tile's reset, from the cycle it enters the top's reset pipeline at
  least until the fourth cycle after ``rst_n`` has risen at the tile

Outside reset, ``ctl_busy`` is high in every cycle in which ``win_open`` is
low, ``dec_avail`` is not 0 or ``dec_valid`` is high. Whenever the top stops
the clock, every tile output is therefore at its idle value, and it stays
there until the clock runs again.

Tile reset
~~~~~~~~~~

After ``rst_n`` has been low for 4 clocked cycles, ``win_open`` = 1,
``ctl_busy`` = 0, ``dec_avail`` = 0, ``dec_valid`` = 0 and ``dec_data`` = 0,
and every pair in the tile is discarded. If cycle r is the first with
``rst_n`` high at the pins, the tile takes a burst whose A0 reaches its pins
in cycle r + 4 or later.


Registers
---------

Besides the ring registers above, these registers hold configuration or
handshake state.

.. list-table:: Configuration and handshake registers
   :header-rows: 1

   * - Register
     - Clock
     - Width
     - Reset
     - Written
   * - transfer
     - clk_ring
     - 24
     - none
     - from the shadow when a request starts
   * - pending
     - clk_ring
     - 1
     - 0
     - set by update or synchronized fetch, cleared when a request starts
   * - req
     - clk_ring
     - 1
     - 0
     - set when a request starts, cleared on the synchronized acknowledge
   * - acknowledge and fetch synchronizers
     - clk_ring
     - 2 + 2
     - none
     - every edge
   * - request synchronizer
     - clk_dsp
     - 2
     - none
     - every edge
   * - ring reset synchronizer
     - clk_dsp
     - 2
     - none
     - every edge, from ``rst_ring_n``
   * - ack
     - clk_dsp
     - 1
     - none
     - the synchronized request, every edge
   * - configuration
     - clk_dsp
     - 24
     - {4, 0, 0}
     - from transfer at a capture
   * - fetch
     - clk_dsp
     - 1
     - 1
     - cleared at a capture
   * - config_loaded
     - clk_dsp
     - 1
     - 0
     - set at a capture
   * - tile pair configuration, running and loaded
     - clk_dsp
     - 2 x 24
     - none
     - from ``win_cfg`` with A0

The window buffer, the sample file, the decision file and the output buffers
are storage without a reset, and all control state has one.
