Hemipode-PNC specification
==========================

Hemipode-PNC is the decision-directed phase-noise canceller of a mmWave
handset modem. It sits between the FFT and the demapper of one 200 MHz FR2
component carrier at 120 kHz spacing, so a symbol has 1,584 subcarriers. It
removes the common phase error (CPE) and the inter-carrier interference (ICI)
that the oscillator's phase noise adds to each OFDM symbol.

The block is one flat level, ``pnc``. It runs on ``core_clk`` at 1.0625 GHz
(941 ps) and has an AXI4-Lite register file on ``ctrl_clk`` at 531.25 MHz.
The ports and registers are specified in the interface document
(Hemipode-PNC interface). This document specifies the algorithm, the number
formats, the units, the memories, the clocking and the physical plan.

Algorithm
---------

For one symbol, ``r_k`` is the scaled received subcarrier (k = 0 to 1,583,
and zero outside that range), ``e_k`` its equalizer coefficient and ``c_j``
the ICI taps. The tap offsets j run from ``J_LO = -floor((N_TAPS-1)/2)`` to
``J_LO + N_TAPS - 1`` (-1, 0, +1 for three taps; -1 to +2 for four; -2 to +2
for five). A pass computes, for every k in order:

* ``y_k = sum_j c_j r_(k-j)`` (the ICI filter),
* ``z_k = e_k y_k`` (equalization),
* ``d_k = slice(z_k)`` (256-QAM on data subcarriers, QPSK at ``PTRS_AMP``
  on PTRS subcarriers),
* ``eps_k = d_k - z_k`` (the error),
* ``w_k = eps_k conj(e_k)`` (the shared gradient factor),
* ``g_j = sum_k w_k conj(r_(k-j))`` (the tap gradient, all k).

Since ``eps conj(e r) = eps conj(e) conj(r)``, one complex multiply per tap
forms the gradient. The tap update at the end of a pass is the block LMS
update of "A 13-bit 60MS/s Split Pipelined ADC with Background Gain and
Mismatch Error Calibration", section IV, equations (2), (3) and (6): each tap
moves by the sum of error times regressor, times a step of
``2^-STEP_SHIFT``:

``c_j <- sat16(c_j + rnd(g_j, STEP_SHIFT))``

Pass loop
~~~~~~~~~

* Pass 1 runs with the identity taps (``c_0 = 1``, all others 0). It sums
  ``P = sum over PTRS subcarriers of z_k conj(q_k)``, with ``q_k`` the QPSK
  decision, and ends with the seed: ``c_0 = exp(-j arg P)`` from the CORDIC
  below, all other taps 0. Pass 1 makes no LMS update.
* A symbol with no PTRS subcarrier, or with ``P = 0``, is seeded with the
  held ``c_0``: the final ``c_0`` of the last symbol that completed, if that
  symbol had the same slot number, this symbol is not marked as a slot's
  first (``s_sym_tuser[1]`` = 0) and no idle gap ("Symbol queue and
  coefficient store") came between the two. Otherwise ``c_0 = 1``. Reset
  clears the held value, and the first symbol to start after an idle gap is
  seeded as a slot's first.
* Passes 2 and later use the current taps, accumulate ``g_j`` and end with
  the LMS update. The update is made at the end of every pass from pass 2 on,
  the last one included. The final ``c_0`` is the value after that update.
* The effective pass limit is ``L = min(max(PASS_LIMIT, 2), 5)``. Values 0
  and 1 read as 2, and 6 and 7 read as 5, so the PTRS pass never ends a
  symbol.
* With early stop enabled, a pass p >= 3 whose 1,584 decision bytes all
  equal those of pass p-1 ends the symbol. Otherwise the symbol ends after
  pass L.
* The output of a symbol is the last pass's ``z_k``, rounded to 12 bits,
  with its decision byte.

Number formats
--------------

All values are two's complement. ``rnd(x, s)`` rounds half up:
``(x + 2^(s-1)) >>> s`` for s > 0, and x for s = 0. ``>>>`` is the
arithmetic shift, which floors. ``satN(x)`` clamps x to
``[-2^(N-1), 2^(N-1)-1]``. Complex products are exact:
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, computed at full width before
any rounding. Rounding and saturation apply to the real and imaginary parts
separately.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale and rule
   * - input sample ``v`` (``s_sym_tdata``)
     - 16
     - integer
   * - scale shift ``sh``
     - 5
     - ``sh = X - REF_EXP``, X the block exponent ``s_sym_tuser[5:2]`` of the
       symbol's first beat, -15 to +15
   * - ``r_k``
     - 16
     - ``sat16(v << sh)`` for sh >= 0, ``rnd(v, -sh)`` for sh < 0
   * - ``e_k`` (``s_coef_tdata``)
     - 16
     - Q4.12, 1.0 = 4,096
   * - ``c_j``
     - 16
     - Q2.14, 1.0 = 16,384
   * - ``y_k``
     - 16
     - ``sat16(rnd(sum_j c_j r_(k-j), 14))``
   * - ``z_k``
     - 16
     - ``sat16(rnd(e_k y_k, 12))``; one constellation unit is 256 LSB
   * - ``d_k``, data
     - 16
     - per axis ``i = min(max(z >>> 9, -8), 7)``, ``d = (2i + 1) * 256``,
       levels +-1 to +-15 units
   * - ``d_k``, PTRS
     - 16
     - per axis ``+A`` if z >= 0, else ``-A``, ``A = PTRS_AMP``
       (0 to 32,767)
   * - decision byte
     - 8
     - data: ``{i_Q + 8, i_I + 8}``, I index in the low nibble; PTRS: each
       nibble 8 if its axis of z is >= 0, else 7, I in the low nibble
   * - ``eps_k``
     - 16
     - ``sat16(d_k - z_k)``
   * - ``w_k``
     - 16
     - ``sat16(rnd(eps_k conj(e_k), 12))``
   * - ``g_j``
     - 44
     - exact sum of ``w_k conj(r_(k-j))`` over k = 0 to 1,583, where the
       regressor is zero outside the symbol
   * - ``STEP_SHIFT``
     - 5
     - 0 to 31
   * - ``P``
     - 44
     - exact sum of ``z_k conj(q_k)`` over PTRS subcarriers, ``q_k`` the PTRS
       ``d_k``
   * - output ``z``
     - 12
     - ``sat12(rnd(z_k, 1))``; one constellation unit is 128 LSB

The accumulators cannot overflow. A term of ``g_j`` or ``P`` is at most
``2^31`` in magnitude per axis (33 bits), reached only when every input is
-32,768, and 1,584 terms stay below ``2^42``.

CORDIC seed
~~~~~~~~~~~

``P = (x, y)`` is turned into ``exp(-j arg P)`` in Q2.14 by a vectoring
CORDIC of 12 iterations. A second vector ``u`` takes the same
micro-rotations, so it ends at ``exp(-j arg P)`` times its start length
times the CORDIC gain. The start length is ``G = 9,949``, which is
``round(16,384 / K)`` with ``K = prod_(i=0..11) sqrt(1 + 2^-2i)``.

1. Set ``u = (G, 0)``. x and y are held in 46 bits, u in 18 bits. x is
   never negative, since every PTRS term adds ``A (|z_I| + |z_Q|)`` to it,
   so P lies in the right half-plane and needs no half turn first.
2. For i = 0 to 11: if y >= 0, ``(x, y) = (x + (y >>> i), y - (x >>> i))`` and
   ``u = (u_x + (u_y >>> i), u_y - (u_x >>> i))``. Otherwise
   ``(x, y) = (x - (y >>> i), y + (x >>> i))`` and
   ``u = (u_x - (u_y >>> i), u_y + (u_x >>> i))``. Every right side uses the
   values from before the iteration.
3. ``c_0 = (sat16(u_x), sat16(u_y))``.

The residual angle is at most ``atan(2^-11)``, below ``2^-11`` rad. The
hardware runs two iterations a cycle.

Test signal
~~~~~~~~~~~

The reference model (``model/pnc_model.py``) is bit-exact to the RTL. Its
signal generator makes 256-QAM on 1,584 subcarriers, with PTRS on every
24th subcarrier (66 a symbol) as QPSK at the amplitude ``PTRS_AMP``. The
channel is a 6-tap frequency-selective channel. Phase noise is a Wiener
process with 0.25 degrees rms change per sample over the 2,048-point FFT
(a CPE of several degrees and visible ICI), and white noise sets a 32 dB
SNR. The equalizer coefficients are the inverse of the true channel. The
model prints the EVM of plain equalization and of the canceller.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``pnc_packer``
     - core, gated
     - takes ``s_sym_``, scales by ``2^(X - REF_EXP)``, packs 4 subcarriers
       into a 128-bit word, builds the PTRS bitmap and fills the free symbol
       buffer; takes ``s_coef_`` into the coefficient store; checks the
       framing of both
   * - ``pnc_lane``
     - core, gated with ``pnc_tapupd``
     - one subcarrier a cycle: read, ICI filter, equalizer multiply, slicer,
       error, gradient accumulation; writes output words and counts changed
       decisions
   * - ``pnc_ptrs``
     - core, gated
     - pass 1: sums P and runs the CORDIC
   * - ``pnc_tapupd``
     - core, gated with ``pnc_lane``
     - tap registers, the block LMS update, the seed and the held ``c_0``
   * - ``pnc_seq``
     - core
     - buffer ownership, the symbol queue, the coefficient store's state,
       the pass loop, early stop, clock-gate enables, sticky errors and
       counters
   * - ``pnc_drain``
     - core, gated
     - reads a finished output buffer and streams ``m_out_``
   * - ``pnc_regs``
     - ctrl
     - AXI4-Lite slave, configuration registers and the interrupt

Every SRAM is behind a wrapper (``pnc_sram_256x128``, ``pnc_sram_256x256``)
and every clock gate behind ``pnc_clock_gate``, which holds the kit's ICG
cell with ``scan_en`` on its test enable.

Lane pipeline
~~~~~~~~~~~~~

Stages are one ``core_clk`` cycle each, counted from the read address: 0
address; 1 macro data into holding registers; 2 unpack into the window
``r_(k-J_HI)`` to ``r_(k-J_LO)``; 3 and 4 the ICI complex multiplies and
their sum; 5 and 6 the equalizer multiply; 7 round, slice and error; 8
``w_k``; 9 and 10 ``w_k conj(r_(k-j))`` for each tap; 11 accumulate. The
old output word is read so that its decision bits meet stage 7. A new output
word is written every 8 subcarriers.

The tap turnaround is the time from the read of a pass's last symbol word to
new taps in the tap registers. It is counted in clock edges: the edge at which
the macro samples the last read address is edge 1, and the edge at which the
tap registers take the new value is edge T. T is at most 20, for the LMS
update and for the seed alike, wherever the last PTRS subcarrier lies
(subcarrier 1,583 included). Pass 1 runs with the identity taps, so the PTRS
product can be formed from ``e_k r_k`` without the ICI filter stages. The
sequencer starts the next pass when the taps are loaded, so a pass costs 1,601
cycles (at five taps, 1,602 for passes 2 to 5). The lane counts the turnaround
and the sequencer holds the last and the largest value in the ``TURNAROUND``
register. An assertion in ``pnc_seq`` fails the simulation on a turnaround
over 20 cycles.

Internal handshakes
~~~~~~~~~~~~~~~~~~~

The sequencer pulses ``pass_start`` with the pass number (1 to 5). The lane
runs the whole pass and pulses ``pass_done`` after its last output write,
with the number of changed decisions. ``pnc_ptrs`` pulses ``seed_valid`` at
the end of pass 1, and ``pnc_tapupd`` pulses ``taps_loaded`` when the seed or
the update is in the tap registers. The sequencer starts the next pass, or
ends the symbol, when it has seen both ``pass_done`` and ``taps_loaded``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - layout
   * - symbols
     - 4 x ``fakeram_256x128``: buffer A = {SA0, SA1}, buffer B = {SB0, SB1}
     - word ``w = k/4`` (4 subcarriers, subcarrier ``4w`` in bits [31:0],
       I in the low half of each 32 bits), macro ``w mod 2``, address
       ``w/2``; words 0 to 395 data, 396 to 408 the PTRS bitmap (bit b of
       bitmap word ``396 + n`` flags subcarrier ``128n + b``)
   * - coefficients
     - 2 x ``fakeram_256x128``: C0, C1
     - as one symbol buffer, without the bitmap; one set
   * - output
     - 2 x ``fakeram7_256x256``: O0, O1
     - one symbol each; word ``w = k/8`` (8 subcarriers, subcarrier ``8w``
       in bits [31:0]), addresses 0 to 197

All macros are single-port. Read data is valid for the one cycle after the
read, since the kit's model drives ``rd_out`` to X when ``ce_in`` is low.
Every macro is clocked by the ungated ``core_clk``. Every read word goes
into a holding register at stage 1 (128 bits for
symbol, coefficient and bitmap words, the 64 decision bits of an old output
word, 256 bits in the drain). Chip enables are low when a macro is idle.

A symbol buffer is either being filled or being read, never both. The lane
reads one symbol word and one coefficient word every 4 cycles, which
alternate between the two macros of a buffer, and one bitmap word every 128
cycles, in a cycle in which that macro has no data read. In an output
buffer the lane reads the old word (the previous pass's decisions) and
writes the new one, two accesses in 8 cycles at fixed phases. Pass 1 reads
no old word. The drain owns the other output buffer.

The packer writes a data word every 4 beats, alternating between the
macros, and a bitmap word after every 128 subcarriers and after the last
one. A bitmap write that falls on the cycle of a data write to the same
macro waits one cycle.

Symbol queue and coefficient store
----------------------------------

A received symbol is a frame of exactly 1,584 beats (``s_sym_tlast`` on the
last). The packer writes it into a free buffer as it arrives. Its first beat
gives the block exponent, the slot-first mark ``F`` (``s_sym_tuser[1]``),
the symbol number and the slot number ``s`` (interface document). A frame
whose ``tlast`` comes on any other beat is dropped whole: the buffer is
freed, the sticky bit ``SYM_FRAME`` is set and ``SYM_FRAME_COUNT`` counts
it. A frame longer than 1,584 beats writes nothing past its 1,584th beat.

The coefficient store holds one set, a valid flag ``V`` and the set's slot
number ``T``. ``s_coef_tready`` is high while ``V`` is clear, the store is not being
read and the packer's clock gate is open. A set is a frame of exactly 1,584 beats; its first beat
gives ``T`` (``s_coef_tuser[3:0]``). A good set sets ``V`` at its
``tlast``. A bad set leaves ``V`` clear, sets ``COEF_FRAME`` and counts in
``COEF_FRAME_COUNT``. Reset clears ``V``.

Received symbols wait in arrival order. The oldest one that has not
started is the head H. It has the slot number ``s``, the symbol number
``n`` and the slot-first mark ``F``. The store keeps two more fields beside
``V`` and ``T``: ``U``, set when the set has served a symbol, and ``N``, the
symbol number of the last symbol it served. H starts a new slot on this set
when ``U`` is 1 and either ``F`` is 1 or ``n <= N``. A set that has served
nothing is never left for a new slot. With
``dist = (s - T) mod 16``, H is judged by these rules:

1. ``V`` set, ``dist`` = 0, and H does not start a new slot on this set: H
   starts when the lane and an output buffer are free. ``U`` is set and
   ``N`` takes ``n``.
2. ``V`` set and ``dist`` in 9 to 15 (the set is newer than H): H is
   dropped.
3. ``V`` clear, ``F`` = 0, and H has not released the store: H is dropped.
   A set that is still loading does not save H. After a reset in mid-slot
   this drops the rest of the slot without blocking its successor.
4. ``V`` set, and either ``dist`` in 1 to 8 (the set is older than H) or
   ``dist`` = 0 with H starting a new slot on this set (the same slot number
   one or more multiples of 16 slots later): H waits. When the lane has
   finished every older symbol, the store is released: ``V``, ``U`` and
   ``N`` are cleared and ``s_coef_tready`` rises. A good set released with
   ``U`` clear counts in ``COEF_STALE_COUNT`` and sets ``COEF_STALE``.
5. ``V`` clear, and ``F`` = 1 or H has released the store: H waits for a
   set. A set that loads is judged by rules 1, 2 and 4.
6. A bad set while H waits for a set drops H.

A set whose ``tlast`` is taken up to 3 ``core_clk`` edges after H's counts
when H is judged; a later one does not.

A dropped symbol sets ``SYM_DROP`` and counts in ``SYM_DROP_COUNT``. It
produces no output.

The slot number repeats every 16 slots (2 ms), and the phone idles between
bursts, so neither the store nor the held ``c_0`` may outlive an idle gap.
The block counts the ``core_clk`` cycles in which no symbol beat is offered
(``s_sym_tvalid`` low), no set loads, no symbol waits in a buffer and the
lane is idle. Any of these starts the count again. An idle gap is 163,840
such cycles in a row: 154.2 us at 1.0625 GHz and 136.5 us at 1.2 GHz, longer
than a slot (125 us) at either clock. At its end:

* the store is released as by rule 4: ``V``, ``U`` and ``N`` are cleared and
  ``s_coef_tready`` rises. A good set released with ``U`` clear counts in
  ``COEF_STALE_COUNT`` and sets ``COEF_STALE``. A set that waited for the
  store loads then.
* the held ``c_0`` is forgotten: the next symbol to start is seeded as a
  slot's first.

The gap needs no register and no port. Its RTL, model and bench cases are
the idle-gap patch, ``eco/pnc_gap.patch``, which every level's copy of the
sources takes. With these rules one bad symbol or set costs at most its own
slot, a set loaded before its slot's first symbol serves that slot, and a
set left in the store over an idle gap of any length is never reused for a
later slot. Rule 4's case of ``dist`` = 0 with H starting a new slot
remains for a slot number that comes back without a gap, after 16 slots of
traffic.

The channel estimator must offer a slot's set no later than the end of that
slot's first symbol. While the store holds the previous slot's set, it takes
the new one only once the slot's first symbol has arrived and the previous
slot's symbols have finished, so that symbol waits for the load: its pass 1
starts 1,599 cycles after its ``tlast``, against 8 for other symbols. At a
symbol every 9,478 cycles the symbol rate holds, and the FFT waits at most 2
cycles a frame. A set offered later delays every symbol of its slot and can
stall the FFT: offered a symbol late, at five passes, it holds
``s_sym_tready`` low for 121 cycles (125 at five taps). A set that loads
more than an idle gap before its slot's first symbol, with nothing else
between, is released unused, so the estimator offers a slot's set no earlier
than the slot's start. A set that depends on pilots inside the same slot can
stall the symbol stream, and the integration notes say so.

Buffers and throughput
~~~~~~~~~~~~~~~~~~~~~~

The lane starts a symbol only when the whole frame is in its buffer, since
the framing is known only at ``tlast``. It writes the passes of a symbol into
one output buffer. When the symbol ends, that buffer passes to the drain,
and the lane takes the other one once the drain has emptied it. A slot of 14
symbols, offered back to back with one coefficient load, takes 114,486
cycles (114,542 at five taps) at five passes, from its first beat to its
last output beat: 8,177 (8,181) cycles a symbol. A symbol of five passes
holds the lane 8,007 cycles (8,011), from its pass 1 to the next symbol's.
The limit is 9,478 cycles a symbol.

Clocks, reset and clock gating
------------------------------

``ctrl_clk`` is ``core_clk`` divided by two outside the block, so its rising
edges coincide with every other rising edge of ``core_clk``. Both are ports
with their own trees, timed as related clocks. Paths between them are
ordinary single-cycle paths of 941 ps. The skew between the two clock ports
at the block's edge must stay within 20 ps at every corner. The SDC adds
20 ps to the uncertainty of every path between the clocks: 48 ps setup into
``core_clk``, 76 ps setup into ``ctrl_clk`` and 28 ps hold both ways. The
integration notes give the skew as a requirement. AXI4-Lite inputs are
captured only by ``ctrl_clk`` registers and ``irq`` comes from a
``ctrl_clk`` register, since their port budgets leave too little of a
``core_clk`` cycle.

There is one reset, ``rst_n``, active low and synchronous to ``core_clk``.
Both domains sample it. A reset of one domain alone does not occur, and the
AXI4-Lite master must be reset with the block, since a reset aborts a
transaction in progress. It must be held low for at least 8 ``core_clk``
cycles. In that time every clock gate is open, since each gate's enable
flip-flop resets to 1, and every register with a reset takes it. Datapath
registers have no reset, and their valid bits do. The sequencer closes the
gates in the first cycle after reset. From the first edge of the reset in
each clock domain to the edge that ends it, every ``tready``, ``awready``,
``wready`` and ``arready`` is low, and every ``tvalid``, ``bvalid`` and
``rvalid`` is low; the interface document's "Reset" section gives the
edges.

There is one clock gate a unit near the root of ``core_clk``: lane with tap
update, PTRS estimator, packer and drain. Its enable comes from a flip-flop
in ``pnc_seq`` that is set one cycle before the unit's first active cycle.
The packer's gate opens when ``s_sym_tvalid`` or ``s_coef_tvalid`` is seen
while it is closed, and the matching ``tready`` rises one cycle later. It
closes when the packer has no frame in progress and no write pending. The
drain's gate opens one cycle before the drain starts a buffer and closes
only when the buffer is empty and no beat is waiting on ``m_out_``. With
no symbols only the sequencer, the register file and the clock trunk to the
gates toggle. Register banks with enables get further gates from
synthesis.

Scan
----

Every flip-flop becomes an ASAP7 scan flip-flop in the flow's scan stage,
after the floorplan. Placement stitches 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``),
each in one clock domain. The ``ctrl_clk`` domain has far fewer
flip-flops than one chain's share, so chain 15 holds the ``ctrl_clk``
flip-flops alone and chains 0 to 14 share the ``core_clk`` flip-flops in
lengths that differ by at most one. In
shift mode ``scan_en`` is 1 and both clocks run at 10 ns in phase. Each clock
gate takes ``scan_en`` on its test enable. The RTL declares the scan ports
and ties ``scan_out`` low. No capture mode is required.

Floorplan and power
-------------------

The die is a rectangle 1.4 times as wide as it is tall. Its core is sized at
the first synthesis for 52% utilization: the standard-cell area of the scan
netlist plus the macros' 14,012.9 um2, over the core area. The outline is
fixed at RTL freeze.

The eight macros stand along the south edge, west to east SA0 SA1 SB0 SB1,
C0 C1, O0 O1. Each is 84 um tall (16.72 um wide for 256x128, 33.25 um for
256x256), so two do not stack. Their pins are on one vertical edge. Each
macro is placed R0 or MY so that its pin edge faces a channel of about 10 um
shared with one neighbour's pins. The packer lies north-west, near the west
pins; the lane in the centre; the drain north-east, near the east pins; the
register file and sequencer at the north edge.

The registers that drive the ``s_axi_`` outputs and ``irq`` stand in a
placement region over their pins: 12 um either side of the pins' span and
16 um deep from the north edge. Their port budgets are loose, so without it
placement leaves them where the register file's logic pulls them. Release
1.1's first layout put them 55 to 70 um from their pins, which added 100 ps
to their clock-to-output and left the timing model up to 6 ps off the
block on the long output wires. The placer keeps the region for its
members alone, so its 16 um by about 50 to 60 um stays nearly empty of
other logic: a cost of about 2 mm of port wire and no timing or drop limit
(runs/compact-hole.rst).

The outline at RTL freeze follows from the synthesis at ``N_TAPS`` = 3. The
scan netlist holds 6,862.0 um2 of cells (every flip-flop counted at its
scan twin's area). With the macros' 14,012.9 um2 that sets a core of
(6,862.0 + 14,012.9) / 0.52 = 40,158.8 um2, 237.98 x 168.75 um at 1.4:1
once snapped to the rows and sites. A margin of 2.16 um on every side
gives a die of 242.298 x 173.070 um (41,934.5 um2). The macro row spans
166.82 um of macros and four 10 um pin channels, with 24.6 um of the south
edge left east of O1. The logic region above the macros is 84 um shorter
than the core, about 237.98 x 84.75 um.

Signals use M2 to M7. The stack is the kit's without M8, M9, V7 and V8. The
grid has M1 rails, M5 straps over macros and logic, and M6 and M7 straps
using at most 25% of each layer's tracks. The block's power pins are on M7. M2 rails run over the M1 rails and take
the vias up to M5, since V1 cuts of a stack from M1 straight to M5 stand
corner to corner with signal cuts and break the rule V1.S.3. M6 straps are
0.288 um wide at a 5.4 um pitch (14.5% of the layer's tracks). M7 straps are
0.544 um wide and run to the die edge in ten VDD and VSS pairs under each
60 um bump column (20.4% of the tracks), so a whole pad covers ten straps of
its rail and each rail has 76 feed points.
The feed is the top level's bump array at a 60 um pitch, VDD and VSS in a
checkerboard with its origin at the die's lower-left corner: a bump centre
lies at every point (60i, 60j) um from that corner, VDD where i + j is even
and VSS where it is odd. Each bump's pad
is a 16 um square, and a bump feeds its rail at every point where one of the
rail's M7 straps runs under its pad. The static drop is at most 3% per rail,
with 2.0 mW for each 256x128 macro and 3.0 mW for each 256x256 macro, at the
workload run's activity.

Spare cells
~~~~~~~~~~~

Release 1.1 adds spare cells to the base layers. A fix or a small feature
after the base layers are made then needs only metal and via masks. The RTL
and its function are those of release 1.0. ``flow/spare_plan.py`` is the
plan's one source, and the figures in this section come from it. The first
run with spares carried 2 AO22 a group; this plan, written before the second
run, raised them to 4 so that a group holds a 4-bit field's capture.

A group holds 34 spares and 4 tie cells, all LVT cells that the flow
already uses:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 6
     - a register: the block's own flip-flop cell
   * - ``AND2x2``
     - 6
     - the synchronous reset term ahead of a register's D
   * - ``AO22x1``
     - 4
     - a 2:1 mux, with an ``INVx1`` on its select: capture enable, read-back
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 4 each
     - terms of an enable, a decode or a state transition
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 2 each
     - set and clear terms, compares
   * - ``BUFx2``
     - 2
     - drive, or delay on a hold path
   * - ``TIELOx1``
     - 4
     - one in each row of the group, holding that row's inputs low

The block's registers reset synchronously, and the kit's scan flip-flops
have no reset pin. Synthesis builds a register with reset as a flip-flop
with an AND2 on D, so each spare flip-flop has its AND2. The kit has no
mux cell. Synthesis builds a 2:1 mux from AO22 and an inverter, and so does
an ECO.

A group is sized for half of the largest change planned, 12 flip-flops and
50 gates: two groups hold 12 flip-flops and 60 gates. A status or error bit
with its enable takes 1 flip-flop, 1 AND2, 1 AO22 and a NOR2 or OAI21 for
its set and clear. A 4-bit register field with its capture takes 4
flip-flops, 4 AND2, 4 AO22, an inverter and two NAND2 or NOR2 for the
address decode. A term in an enable or a state transition takes 1 to 4
NAND2, NOR2, AOI21, OAI21 or XOR2 cells.

There are 25 groups: 1,000 cells (150 flip-flops, 750 gates and 100 tie
cells) and 131.2 um2. That is 1.91% of the scan netlist's 6,862.0 um2, on
which the outline was sized. The outline does not change: the die stays
242.298 x 173.070 um.

The groups stand on a regular pattern:

- a lattice of 7 columns and 3 rows over the logic region above the macro
  row (237.98 x 82.62 um), at a pitch of 34.0 um by 27.5 um;
- 3 groups in a column down the strip east of O1 (22.57 x 86.13 um), at a
  pitch of 28.7 um, since the drain lies there;
- 1 group at the register file, at (118, 112) um. The ``ctrl_clk``
  flip-flops are there alone, and they lay around that point in release
  1.0.

The region for the AXI4-Lite output registers (above) came after this
plan, from the first run with spares. It draws the register file and the
status unit north-east, so in release 1.1 the lattice group at
(155, 157) um stands next to both. ``make check-spares`` fails unless some
group has cells of both units within 15 um of its centre.

Every point of the logic region lies within 21.9 um of a group's centre,
and within 44.7 um of two groups. A change of 12 flip-flops and 50 gates
anywhere in the sequencer, register file, status unit, drain, packer
control or the lane's control thus finds its cells within 45 um, under a
fifth of the die's width. Three more groups would take 2.1% of the cell
area. With one group fewer in the strip, 65.5 um would lie between its
ends and their second group.

Each group is a box 4 rows tall (1.08 um) and 7.07 um wide. Its cells fill
about 70% of the box, spread with equal gaps, so that the router reaches
every pin, and a tap cell may fall inside the box.

The spares are made by the flow's ``spares`` stage, after the scan swap
and before the first placement. They are placed on the pattern and fixed
there. Both placements, the wire-length placement that orders the scan
chains and the timing-driven one, then place the logic around them.
Inserted after a placement, they would push placed logic aside. Inserted
before the scan swap, they would take ``scan_en`` on their SE pins.

Every input of a spare, the flip-flops' D, SI, SE and CLK included, is on
the tie net of its row. Every output is unconnected. The spare flip-flops'
clock pins are tied, not on a clock tree:

- idle power: 150 flip-flops on the free ``core_clk`` tree would toggle
  in every cycle with no symbols;
- skew: the tree builder would balance 150 more sinks, and the spares
  would load leaves near the logic's registers;
- an ECO must then route each used flip-flop's clock to a leaf. It
  connects CLK to the leaf net of the register's own clock: the free
  ``core_clk`` tree for control that must see every edge, the gated tree
  of the lane, PTRS estimator, packer or drain for a register of that unit,
  and the ``ctrl_clk`` tree for the register file. A register bank's own
  gate from synthesis is never used. ``make check-spares`` lists each
  group's nearest leaf of each kind and its distance.

The spare flip-flops are scan flip-flops off the chains. SE and SI are
tied low, so each acts as a D flip-flop. A register added by an ECO can
join a chain by metal alone (SI from a chain's flip-flop, SE on the
``scan_en`` tree, QN onward), and has the timing of the block's own
registers. Off the chains, the chains' lengths and the scan flush do not
depend on spares, and using a spare breaks no chain.

The flow keeps every spare unchanged and where it was placed:

- placement status FIRM (FIXED in the DEF): the global placements, every
  legalization, the clock tree stage, the ECO stage and fill leave fixed
  cells where they are;
- dont_touch on every spare and tie net, set once their pins are
  connected: repair, resizing, buffer removal, cloning and the ECO's
  repairs leave them as they are;
- the tied clock pins are on no clock net, so the tree builder does not
  see the spare flip-flops (the tools' notes say how the tree builder
  treats them);
- scan stitching, the chain check and the scan flush leave out the prefix.

Every spare instance and net starts with ``spare_``: ``spare_gNN_ROLEk``
for a spare (``spare_g07_ff3``), ``spare_gNN_tieR`` for a row's tie cell
and ``spare_gNN_tieR_lo`` for its net. The names are the same in the
netlist and the DEF. ``make check-spares``, part of ``make check-final``,
judges the final layout against the plan, and against the places, cells
and orientations that the spare stage gave.

Release 1.2: NO_CONVERGE by a metal-only ECO
--------------------------------------------

Release 1.2 adds the sticky bit ``ERRORS[4]`` ``NO_CONVERGE`` and its
enable ``IRQ_ENABLE[4]``. The interface (section "NO_CONVERGE") gives what
software sees. Release 1.1 is the frozen base: its RTL, testbench, model
and flow stay as they are, and ``make`` rebuilds its database exactly. The
change is made with metal and via masks alone, from the 1.1 spares, with no
cell added, removed, resized or moved.

Function
~~~~~~~~

The sequencer holds the last pass number in ``last_passes`` and the last
pass's change count in ``changed_held`` (11 bits) when it pulses
``symbol_done``. The event is ``symbol_done`` with ``last_passes`` of 3 or
more and ``changed_held`` nonzero. The status unit sets its sticky bit from
the event at the edge that sets ``DONE``, and clears it with ``clear_now``
and the clear-mask bit, set first. The register file holds the clear-mask
bit beside ``clear_mask[4:0]`` and ``IRQ_ENABLE[4]``, and reads both into
bit 4 of ``ERRORS`` and ``IRQ_ENABLE``. ``irq`` ORs in the new pair.

.. list-table::
   :header-rows: 1

   * - where
     - clock
     - flip-flops
     - gates (plan)
   * - sequencer: ``symbol_done``, ``last_passes`` of 3 or more,
       ``changed_held`` nonzero
     - ``core_clk``
     - 0
     - about 12
   * - status unit: sticky bit, cleared by ``clear_now`` and the mask
     - ``core_clk``
     - 1
     - 3
   * - register file: clear-mask bit, loaded from ``wdata[4]`` and
       ``wstrb[0]`` when the ``ERRORS`` write is taken
     - ``ctrl_clk``
     - 1
     - 5
   * - register file: ``IRQ_ENABLE[4]``, loaded from ``wdata[4]`` when an
       ``IRQ_ENABLE`` write with ``wstrb[0]`` is taken
     - ``ctrl_clk``
     - 1
     - 4
   * - register file: read data bit 4 of ``ERRORS`` and ``IRQ_ENABLE``;
       the ``irq`` OR
     - ``ctrl_clk``
     - 0
     - 5

The clear-mask bit stays a ``ctrl_clk`` register of the register file, as
``clear_mask[4:0]`` is in 1.1: every AXI4-Lite input is captured only by
``ctrl_clk`` registers, and a ``core_clk`` register loaded from ``wdata``
would miss setup by over 150 ps (review ECO-1). The model
(``model/pnc_model.py`` of the patched copy) gives the bit for every
symbol.

Patch and level
~~~~~~~~~~~~~~~

The RTL, model and testbench changes are one patch, ``eco/pnc_eco1.patch``,
which ``make`` applies to a copy in the build folder; the idle-gap patch,
``eco/pnc_gap.patch``, follows it on the same copy. Make fails if either
patch does not apply cleanly. The idle-gap patch adds its cases to the
queue run and remakes that run's vectors; every other run keeps release
1.2's. The ECO's reference netlist is built incrementally, as an ECO's
reference usually is: every unit whose RTL release 1.2's patch leaves
unchanged keeps the cells of the 1.1 synthesis, found by its instances, and
the register file, the sequencer, the status unit and the top come from the
synthesis of the patched RTL with the 1.1 script. Sign-off's ``rtl`` check
holds that netlist to the patched RTL. The ECO is a second sign-off level,
``pnc_eco1``, with every limit of ``pnc``, a ``[frozen]`` table on the 1.1
routed database and goals of no cell added, removed or moved.

Implementation on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage is a script on the 1.1 routed database:

- The new logic is mapped onto the spare types: flip-flops without enable
  or reset (SDFHx1, whose only output is QN), AND2, AO22, NAND2, NOR2,
  INV, AOI21, OAI21, XOR2 and BUF. Each enable becomes an AO22 mux and
  each synchronous reset an AND2 with the reset net.
- The spares are chosen by query, nearest to the logic that they join.
  One group holds 4 AO22, 4 INV and 4 NAND2, fewer than the change needs,
  so at least two groups serve it. The plan expected g18 and g11. The
  query took 28 spares from four: g18 and g11 beside the sequencer and
  the status unit, and g10 and g17 beside the register file's
  ``ctrl_clk`` registers and leaves, which lie west of g18. The
  integration notes (section "ECO 1.2") list them.
- The change maps onto 25 gates: 6 AO22, 6 NAND2, 4 NOR2, 4 INV, 3 AND2,
  1 AOI21 and 1 OAI21. It reuses 1.1 nets where they already compute a
  term: the ERRORS and IRQ_ENABLE write enables and their complements,
  the read enable, the ERRORS and IRQ_ENABLE read decodes, ``clear_now``,
  the zero test of ``changed_held[6:3]`` and the reset. The stage finds each
  by its function of 1.1 registers and ports, and fails if none computes
  it.
- dont_touch is cleared only on the spares that the ECO uses and on their
  tie nets (review ECO-4). Every other spare keeps its protection.
- Each new flip-flop's CLK goes to a leaf net of its own clock's tree:
  the sticky bit to a free ``core_clk`` leaf, the two register-file bits
  to a ``ctrl_clk`` leaf. The leaf is chosen by its load and the hold slack
  of its sinks, and every sink of a touched leaf is timed at FF
  (review ECO-2).
- Each new flip-flop joins a scan chain of its own clock by metal alone:
  SI from the chain's previous flip-flop, SE on the ``scan_en`` tree, QN
  to the next flip-flop's SI. The two ``ctrl_clk`` bits join the
  ``ctrl_clk`` chain.
- The stage destroys wires only on the nets that it touches, routes them
  globally and in detail, and writes the DEF, netlist, SPEF and GDS. Hold
  and setup misses are fixed by routing and spare buffers only.
- It writes the list of the spares that it used and what each became.
  ``make check-spares`` holds the used spares to their place and cell, and
  every unused spare to the 1.1 plan. The chain check and the scan flush
  follow the used spares into their chains.

Masks
~~~~~

Only metal and via layers change. A layer-by-layer XOR of the 1.1 and 1.2
GDS lists the layers that differ; a difference in any layer below M1 fails
it. The integration notes name the changed layers for the mask order.

Compact derivative
------------------

Release 1.3 is a second product with release 1.2's function on a smaller
outline, level ``pnc_compact``. The modem carries four instances of the
block, so each square micron saved counts four times. The die is at most
33,547 um2, 80% of the base's 41,934.5 um2. Every other limit of this
specification holds unchanged: clocks, uncertainty, OCV, corners, modes,
port budgets, pin sides, the eight macros, the Vt mix, the grid's track
share, the drop limit and feed, idle power, throughput and nothing above
M7. Releases 1.1 (``pnc``) and 1.2 (``pnc_eco1``) stay as they are.

The derivative's sources are ``rtl/`` with release 1.2's patch and then the
idle-gap patch applied to a copy, synthesized with the base's script.
``NO_CONVERGE`` is ordinary logic in the base layers, and equivalence is
against that synthesis. The synthesis holds 47,745 cells; its scan netlist
holds 6,847.6 um2 of cells, every flip-flop counted at its scan twin's
area.

Outline
~~~~~~~

The die is the largest 1.4:1 rectangle under the ceiling, snapped to rows
and sites as the base's floorplan snaps them. It has 557 rows: a core of
212.274 x 150.390 um (31,923.9 um2) and, with the base's 2.16 um margin, a
die of 216.594 x 154.710 um (33,509.3 um2). The starting utilization,
counted as for the base, is (6,847.6 + 14,012.9) / 31,923.9 = 65.3%. This
is the derivative's own target, 65% or more, in place of the base's 52%.

The base's 52% cannot hold on this outline. Cells and macros take
20,860.5 um2, so 52% needs a core of 40,116 um2, the base's own outline.
``pnc`` and ``pnc_eco1`` keep the 52% outline, and ``pnc_compact`` is not
sized at 52%. The project's floorplan check holds the derivative to its
die (at most 33,547 um2), its aspect (1.4:1) and its starting utilization
(65% or more); sign-off's die-area goal holds the ceiling.

Macros
~~~~~~

The eight macros keep the base's south row, west to east SA0 SA1 SB0 SB1,
C0 C1, O0 O1, in facing pairs (MY then R0). The row needs 166.82 um of
macros and four pin channels. With the base's 2.16 um back gaps, O1's east
edge lands at 215.55 um, 1.12 um past the core's east edge at 214.43 um.
The macro backs carry no pins, so the three back gaps shrink to 1.728 um
(32 sites) and the four channels stay 10 um wide:

.. list-table::
   :header-rows: 1

   * - channel
     - span (um)
     - pins
   * - SA0 to SA1 (symbols)
     - 18.88 to 28.89
     - 534 (267 a ``fakeram_256x128``)
   * - SB0 to SB1 (symbols)
     - 64.06 to 74.09
     - 534
   * - C0 to C1 (coefficients)
     - 109.26 to 119.29
     - 534
   * - O0 to O1 (output)
     - 170.99 to 181.01
     - 1,046 (523 a ``fakeram7_256x256``)

O1 ends at 214.26 um, 0.18 um inside the core. Every pin edge faces a
channel; no pin edge faces a back or the die edge. The macros' pins are on
M4, and the kit's fakeram obstructs M1 to M4 over the macro, so every pin
is reached through its channel. The output channel lies under the M7
column of the bump column at x = 180 um (straps from 172.0 to 187.3 um).
Those straps take 20% of the M7 tracks there, as everywhere, and leave the
channel its M2 to M6 tracks. The first trial's global routes had no
overflow in the channel or at its mouth, and its detailed routes no
violation.

The logic region above the macro row is 212.27 x 64.26 um (13,641 um2),
against 237.98 x 84.75 um in the base. About 7,900 um2 of cells are placed
there at the end, a density of 58% against 36% in the base (7,870 um2 over
21,606 um2 of rows). The data flow
sets the arrangement, as in the base: the packer north-west over the symbol
macros and near the west pins, the lane in the middle over the
coefficient macros, the drain north-east over the output macros and near
the east pins, the register file and status unit near the north edge's
AXI4-Lite pins.

Pins
~~~~

The pins keep the base's sides. The symbol ports, ``scan_in`` and
``scan_en`` (66 pins) stand on the west edge and the output ports and
``scan_out`` (91 pins) on the east edge, both between the macro row's top
plus its 2 um halo (88.16 um) and the core's north edge (152.55 um), next
to the logic. The coefficient, AXI4-Lite and ``irq`` ports, the clocks and
the reset (149 pins) stand on the north edge, the clocks and reset within
6 um of its centre (108.3 um). Signal pins are on M4 and M5, supply pins on
M7.

Grid and feed
~~~~~~~~~~~~~

The grid is the base's but for the M6 straps: M1 and M2 rails, M5 straps
over macros and logic, M6 straps at a 5.4 um pitch, and M7 straps in ten
VDD and VSS pairs under each bump column. M6 straps are 0.416 um wide, 19%
of the layer's tracks (the base's 0.288 um take 14%). M7 keeps 20%. Both
stay under the 25% limit.

The feed rule is the base's: bump centres at (60i, 60j) um from the die's
lower-left corner, VDD where i + j is even, each pad a 16 um square feeding
every strap of its rail under it. On 216.6 x 154.7 um that is four columns
(x = 0, 60, 120, 180 um) and three rows (y = 0, 60, 120 um): 12 bumps, 6 a
rail, against 10 a rail in the base. VDD has 46 feed points and VSS 53,
against 76 each. A bump carries two thirds more current than in the base.

The drop was solved on this outline and these feed points before the
outline was fixed, with sign-off's static analysis on the first routed
trial: VDD 2.64% at (43.7, 150.4) um and VSS 2.48% at (15.9, 150.7) um,
both at the north edge of the west half, where the lane draws most and the
row of bumps at y = 180 um is off the die. The plan's sheet model put the
worst at the north-east corner (2.8% and 2.7%). The margin, 0.36% on VDD
and 0.52% on VSS, is above the 0.3% at which the plan takes an offset on
the bump array or widens M7. The block therefore sits on the array with no
offset. ``flow/check/bumps.py`` and the grid script take an offset as a
parameter (``BUMP_OFFSET_X`` and ``BUMP_OFFSET_Y`` of the level's make
include), should the top level need one.

Spares
~~~~~~

The derivative carries the base's spare plan, 1,000 cells in 25 groups of
34 spares and 4 tie cells, placed anew over its logic region, fixed, tied,
open and off the chains. There is no strip east of the macros, so the
pattern is a lattice of 8 columns and 3 rows over the logic region, at a
pitch of 26.5 x 21.4 um, and one group between the register file and the
status unit at (140, 138) um. The first trial's placement had 175
register-file and 307 status cells within 15 um of that point. Every point
of the logic region lies within 17.1 um of a group and within 34.8 um of
two. The spares take 131.2 um2, 1.92% of the scan netlist's cells.

Budgets
~~~~~~~

In the order in which they are most at risk:

- Routing. The logic region holds 58% of its area in cells against 36% in
  the base, and the macro row's 2,648 channel pins escape through four
  10 um channels. M1 to M4 are blocked over the macros, so M5 to M7 carry
  every wire that crosses them. The block's wire is about 400 mm in the
  base. Global routing must end with no overflow, read from the congestion
  map in the channels' mouths, before detailed routing starts.
- Static drop, 3% per rail. The feed has 6 bumps a rail against 10 and the
  logic power of about 20 mW moves into 62% of its former area, while the
  macros keep their footprint. M6 at 19% of its tracks is the
  derivative's answer; the first trial's solution is above.
- Hold at FF, 0 ps. The base has +7.9 ps. The denser region shortens the
  clock tree's wires and the hold buffers' wires alike; the flow repairs
  hold at FF with a 5 ps margin on the global routes, as in the base.
- Setup at SS, 941 ps with 28 ps of uncertainty. The base has +37.7 ps at
  sign-off. Shorter wires are expected; the denser placement costs the
  placer's freedom on the lane's adder trees.
- Idle over full-load standard-cell power, 15%. The base has 4.3%; the
  clock gates are the base's, so the derivative's share stays near it.
- SLVT share, 35%; cells about 50,000; the eight macros' 14,012 um2: as in
  the base.

1.2 GHz speed grade
-------------------

Release 1.4 is a faster grade of the block, level ``pnc_fast``, for a modem
that clocks the FFT, the canceller and the demapper at 1.2 GHz so that
their links stay synchronous. It has release 1.2's function on release
1.2's outline and pins, so the integrator can put either grade in the same
slot of the top level. Releases 1.1 (``pnc``), 1.2 (``pnc_eco1``) and 1.3
(``pnc_compact``) stay as they are, and ``make signoff`` rebuilds them
beside the grade.

The grade's sources are ``rtl/`` with release 1.2's patch and then the
idle-gap patch applied to a copy, as for ``pnc_compact``, synthesized afresh
for the new clock. ``rtl/``, ``tb/`` and both patches do not change, so the
testbench and the function are release 1.2's with the idle-gap mend: the
idle-gap patch adds its cases to the queue run and remakes that run's
vectors, and every other run keeps release 1.2's. Equivalence is against
the grade's own synthesis. ``signoff/pnc_fast.toml`` includes the locked
``signoff/pnc_fast.limits.toml``.

Clocks and limits
~~~~~~~~~~~~~~~~~

The grade changes three limits of this specification and no other:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.1 to 1.3
     - release 1.4
   * - ``core_clk``
     - 1.0625 GHz, 941 ps
     - 1.2 GHz, 833 ps
   * - ``ctrl_clk`` (``core_clk`` divided by two, synchronous)
     - 531.25 MHz, 1,882 ps
     - 600 MHz, 1,666 ps
   * - macro power in the drop analysis
     - 2.0 mW a 256x128, 3.0 mW a 256x256
     - 2.26 mW and 3.39 mW

The ports that are timed at half their clock's period (``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``) follow the clock, from 470.5 ps
to 416.5 ps. The grade's functional constraints are
``flow/constraints/pnc_fast_func.sdc``, the base's file with these values.

Everything else holds in the same units: the uncertainty (setup 28 ps on
``core_clk`` and 56 ps on ``ctrl_clk``, hold 8 ps, and the 20 ps between
the two clock ports), 5% OCV, the corners, scan shift at 100 MHz with its
2.0 ns port budget, the port budgets in picoseconds, the pin sides, the
cell ceiling, the eight macros, the die, the drop (3% per rail), SLVT at
most 35% of cells, the grid's track share, idle power (15%), throughput
(9,478 cycles a symbol), turnaround (20 cycles) and nothing above M7.

A macro's energy per access does not change, and at 1.2 GHz it is accessed
1,200 / 1,062.5 = 1.129 times as often a second. The drop analysis
therefore takes 2.0 x 1.129 = 2.26 mW for each 256x128 macro and
3.0 x 1.129 = 3.39 mW for each 256x256 macro, 20.3 mW in all against
18.0 mW.

The port budgets stay in picoseconds because the time outside the block is
the neighbour's clock-to-output and the wire between the two blocks, and
neither shrinks with the period. The time left inside the block (the
period less the time outside and the setup uncertainty) loses the whole
108 ps on ``core_clk`` and 216 ps on ``ctrl_clk``:

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside at 941 ps
     - inside at 833 ps
   * - ``s_sym_``
     - 376 ps
     - 537 ps
     - 429 ps
   * - ``s_coef_``
     - 470 ps
     - 443 ps
     - 335 ps
   * - ``m_out_``
     - 423 ps
     - 490 ps
     - 382 ps
   * - ``s_axi_`` and ``irq`` (``ctrl_clk``)
     - 1,035 ps
     - 791 ps
     - 575 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - half the period
     - 442.5 ps
     - 388.5 ps

The throughput limit stays at 9,478 cycles a symbol. A symbol of the air
interface lasts 8.92 us, which is 10,704 cycles at 1.2 GHz, so the cycle
budget is stricter than the line rate needs.

Outline and pins
~~~~~~~~~~~~~~~~

The grade has release 1.2's die, core, rows, macro row, channels, pins,
grid and feed, read from release 1.2's database or placed by the same
scripts: a die of 242.298 x 173.070 um (41,934.5 um2), a core of
237.98 x 168.75 um (40,158.8 um2), the eight macros in the base's south
row and orientations with their four 10 um pin channels, and the 306
signal pins on the base's sides and in its order (66 west, 91 east,
149 north). The grid keeps M6 at 14.5% and M7 at 20.4% of their tracks,
and each rail keeps its 76 feed points. The 1,000 spares stand in the
base's 25 groups. The hand-off holds the grade's LEF outline, pins and pin
order equal to release 1.2's.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout, timed at SS under the grade's constraints,
shows where 833 ps is short (review SG-1). Release 1.2 added no cell to
that layout and rerouted 72 nets, and its worst setup path reads the same
+29.5 ps at 941 ps on the flow's extraction.
``flow/check/grade_paths.tcl`` reports a stage's setup endpoints at SS by
unit, split into register-to-register and port paths, the worst path of
each unit, the three port paths below and the loops of the CORDIC and the
tap update. It runs in the layout tool with ``PNC_RESULTS``, ``PNC_SDC``, the stage
in ``PNC_PATHS_STAGE`` and the report in ``PNC_PATHS_OUT``. A routed stage
is timed on its SPEF, an earlier one on wires estimated from the
placement. It fails when a unit, pin, port or register that it names is
not found, or when nothing is timed. On release 1.1's ``6_final`` with the
flow's extraction it gives:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - failing at 833 ps
     - worst at 833 ps
     - worst at 941 ps
     - worst path at 833 ps
   * - ``u_lane``
     - 8,857
     - 561
     - -73.5 ps
     - +34.5 ps
     - ``coef8[5]`` to ``factor_ii[29]``
   * - ``u_ptrs``
     - 1,045
     - 181
     - -78.5 ps
     - +29.5 ps
     - ``step[2]`` to ``y[45]``
   * - ``u_tapupd``
     - 838
     - 80
     - -50.3 ps
     - +57.7 ps
     - ``step_i[2][0]`` to ``taps[68]``
   * - ``u_seq``
     - 489
     - 0
     - +19.8 ps
     - +86.2 ps
     - ``buffer_queued[0]`` to a synthesized gate's ENA
   * - ``u_drain``
     - 1,168
     - 0
     - +2.5 ps
     - +77.9 ps
     - ``m_out_tready`` to ``clockgate$_16/ENA``
   * - ``u_packer``
     - 3,025
     - 0
     - +23.5 ps
     - +77.5 ps
     - ``scan_en`` to a synthesized gate's SE
   * - ``u_regs``
     - 237
     - 0
     - +12.6 ps
     - +66.6 ps
     - ``rst_n`` to ``s_axi_rdata[16]``
   * - ``u_status``
     - 270
     - 0
     - +19.9 ps
     - +73.9 ps
     - ``rst_n`` to ``sym_frame_count[15]``
   * - top (ports and unit gates)
     - 140
     - 0
     - +3.2 ps
     - +57.2 ps
     - ``scan_en`` to ``u_gate_lane.u_icg/SE``
   * - macros (input pins)
     - 1,360
     - 0
     - +139.1 ps
     - +247.1 ps
     - ``u_seq.store_valid`` to ``u_c0`` ``addr_in[5]``

Every one of the 822 failing endpoints is register to register, in the
lane, the PTRS estimator and the tap update. On ``core_clk`` register
paths and on ports with budgets in picoseconds the slack moves by exactly
108 ps between the two runs. At 941 ps, 1,335 endpoints have less than
108 ps. 513 of them start at ``scan_en`` or ``rst_n``, whose budget is half
the period, so they lose only 54 ps. Each has at least +57.2 ps at 941 ps
and passes at 833 ps.

The failing endpoints lie in these register banks:

.. list-table::
   :header-rows: 1

   * - unit
     - banks (stage)
     - failing
   * - lane
     - ``filter_*`` (3, ICI products), ``filtered`` (4, their sum, round and clamp)
     - 138, 30
   * - lane
     - ``equalize_*`` (5, equalizer products), ``z7_*`` (6, round and clamp)
     - 58, 30
   * - lane
     - ``error8_*`` (7, error), ``factor_*`` (8, eps_k conj(e_k)), ``w10_*`` (9, w_k)
     - 20, 45, 30
   * - lane
     - ``gradient_*`` (10, gradient products), ``accumulator_*`` (11)
     - 150, 60
   * - PTRS estimator
     - ``product_*``, ``sum_*`` (P), ``x`` and ``y``, ``ux`` and ``uy``, ``seed``
     - 27, 30, 75, 18, 31
   * - tap update
     - ``taps``
     - 80

Sign-off extracts its own parasitics, which are lighter than the flow's:
the worst path reads +37.7 ps at 941 ps in sign-off (release 1.1's record)
and +29.5 ps here. Counted on sign-off's timing tables of release 1.1 at
941 ps, less 108 ps, 713 endpoints fail (476 lane, 176 PTRS estimator,
61 tap update), all register to register, and the worst reads -70.3 ps.
The figures of this section are the flow's, the more pessimistic of the
two by about 8 ps.

Three port paths come near zero and are watched at every trial:

.. list-table::
   :header-rows: 1

   * - port path
     - endpoint
     - 941 ps
     - 833 ps
     - sign-off tables, 941 ps less the loss
   * - ``m_out_tready`` to the drain's clock-gate enables
     - ``u_drain.clockgate$_16/ENA``
     - +110.5 ps
     - +2.5 ps
     - +117.0 ps, +9.0 ps
   * - ``scan_en`` to the lane gate's test enable
     - ``u_gate_lane.u_icg/SE``
     - +57.2 ps
     - +3.2 ps
     - +55.4 ps, +1.4 ps
   * - ``s_coef_tvalid`` to the packer gate's enable register
     - ``u_seq.gate_packer`` D
     - +136.7 ps
     - +28.7 ps
     - +139.5 ps, +31.5 ps

The drain's enables are the ENA pins of the gates that synthesis made
inside ``u_drain``, whose enable logic takes ``m_out_tready``. The packer
gate's enable register is found as the start of the path into
``u_gate_packer.u_icg/ENA``.

The CORDIC's ``x``, ``y``, ``ux`` and ``uy`` and the tap registers reload
from themselves every cycle (review SG-2):

.. list-table::
   :header-rows: 1

   * - bank
     - to itself at 833 ps
     - worst into the bank at 833 ps
   * - ``u_ptrs.x``
     - -59.0 ps
     - -71.4 ps, from ``sum_q[0]``
   * - ``u_ptrs.y``
     - -76.6 ps
     - -78.5 ps, from ``step[2]``
   * - ``u_ptrs.ux``
     - -17.8 ps
     - -43.2 ps, from ``step[0]``
   * - ``u_ptrs.uy``
     - -16.2 ps
     - -52.1 ps, from ``step[4]``
   * - ``u_tapupd.taps[0]``
     - -18.3 ps
     - -18.3 ps, from itself

Useful skew cannot mend a register that feeds itself: a later clock helps
its capture exactly as much as it hurts its launch. ``x`` and ``y`` fail
from themselves as well as from the one-hot ``step`` select and the P sums,
and ``taps[0]`` fails through its round, 20-bit sum and saturate back to
itself.

The other path classes keep their margin at 833 ps: AXI4-Lite inputs
+34.4 ps (``s_axi_araddr[9]`` to ``s_axi_rdata[5]``) and outputs
+371.9 ps, ``s_sym_`` inputs +94.0 ps, ``m_out_`` outputs +117.5 ps, macro
reads into their holding registers +344.1 ps, macro inputs +139.1 ps, the
unit clock-gate enables from the sequencer +330.9 ps, ``ctrl_clk``
register paths +1,110.6 ps, and the paths between the clocks +300.3 ps
into ``ctrl_clk`` and +399.8 ps into ``core_clk``.

Turnaround
~~~~~~~~~~

The tap turnaround stays at 20 cycles or less. The PTRS estimator has no
cycle to spare: pass 1 already takes ``z_k`` from the lane's stage-2 line,
and the seed and the LMS update both land 18 cycles after the last read,
as the bench reads in every run. The CORDIC therefore stays at two
iterations a cycle, 12 iterations in 6 cycles. At one iteration a cycle the
seed would land after 24 cycles. Within the two spare cycles, 12
iterations in 8 cycles still need four cycles of two iterations, so the
worst path would stay as it is.

The two spare cycles belong to the tap update. It may spend one of them,
on its round and saturate, so the turnaround stays at 19 cycles or less,
with one cycle of margin. One more cycle a pass adds at most 5 cycles to a
symbol of five passes, against the 1,301 cycles between the bench's 8,177
and the limit of 9,478.

Closure
~~~~~~~

The grade is closed in this order. Each step is judged at placement or
global route from the paths, and each trial's record lists the failing
endpoints by unit and the slack of the three port paths, from
``flow/check/grade_paths.tcl``.

1. Synthesis for 833 ps, with the SLVT twins offered where synthesis needs
   them, at most 35% of the cells. The first synthesis gives the cells,
   the SLVT cells and the scan netlist's area, set beside release 1.2's.
2. Placement with timing-driven density on the lane and the PTRS
   estimator, then repair and sizing at placement, with the SLVT share
   held to 35% by the project's Vt check.
3. Clock trees with useful skew only where the failing paths are not loops
   and their neighbours have slack. The ICG enables stay flop-to-gate from
   the sequencer.
4. Only if the PTRS estimator, the lane or the tap update still misses
   after two such runs, an RTL patch in ``eco/``, applied after release
   1.2's and bit-exact at the ports. In the CORDIC it is a restructure
   within the same 6 cycles that takes the one-hot ``step`` select off the
   loop, for example with fixed shifts for each of the two iterations of a
   cycle. In the lane it moves logic between the existing stages. In the
   tap update it adds at most one cycle for the round and saturate, so the
   turnaround stays at 19 cycles or less. The locked bench passes on it
   unchanged, and the equivalence and four-state checks run on it. Its
   reason is the failing paths.

Detailed routing starts only with no overflow and setup nearly met at
placement. The scripted ECO stage fixes the last violations on the routed
database.

Steps 1 to 3 closed the grade; step 4 was not taken, and the grade has no
RTL patch of its own (runs fast-01 to fast-04). Synthesis at high effort,
with the SLVT twins at a leak price of 0.1 and the layout estimate taking
no clock tree on port paths, gave 47,072 cells (14.9% SLVT) and a scan
netlist of 6,886.8 um2, 52.04% of the core at start. Repairs at an area
weight of 20 and free to use SLVT brought the placed worst path from
-71.2 ps to -41.3 ps; with the DC clock gates barred, whose test-enable
setup is 81 ps, every endpoint met at placement. Sink clusters of 30 um
kept the slew guard from adding a late branch, so every register lies
within sign-off's port-skew bound of 41.65 ps.

Utilization
~~~~~~~~~~~

The die is fixed, so the starting utilization follows from the grade's
netlist (review SG-3). The base's floorplan check allows 51.5% to 52.5% of
the 40,158.8 um2 core. That leaves at most
0.525 x 40,158.8 - 14,012.9 = 7,070.5 um2 for the scan netlist's cells,
3.0% above the base's 6,862.0 um2, and a synthesis at an 11.5% shorter
clock grows by more. The grade's own bound is a starting utilization of at
most 55%: 0.55 x 40,158.8 - 14,012.9 = 8,074.4 um2 of cells, 17.7% above
the base. The grade's floorplan check holds this bound in place of the
base's band, reports die, pins and starting utilization, and is seen to
fail on a netlist over the bound. With the base's 1,007.7 um2 of taps,
clock tree, repair, hold buffers and spares on top (7,869.7 um2 placed
against 6,862.0 um2), the logic region's 21,606 um2 of rows would hold
about 9,082 um2 at the end, a density near 42% against 36% in the base.

Budgets
~~~~~~~

In the order in which they are most at risk:

- Setup at SS, by path class. ``core_clk`` register paths have
  833 - 28 = 805 ps for clock-to-output, logic and setup time, 108 ps less
  than the base; on release 1.1's layout 822 endpoints fail and the worst
  reads -78.5 ps. Paths into ``ctrl_clk`` from ``core_clk`` have
  833 - 76 = 757 ps and paths into ``core_clk`` from ``ctrl_clk``
  833 - 48 = 785 ps, with +300.3 ps and +399.8 ps to spare. ``ctrl_clk``
  register paths have 1,666 - 56 = 1,610 ps, with +1,110.6 ps to spare.
- Hold at FF, 0 ps with 8 ps uncertainty. Hold does not depend on the
  period. Releases 1.1 and 1.2 have +7.9 ps at FF in sign-off. On the
  flow's extraction release 1.1's layout has +8.2 ps, with 3,022 endpoints
  under 20 ps. Faster cells in the short paths lower it, so the flow
  repairs hold at FF with its 10 ps margin at the clock tree and 5 ps on
  the global routes, as in the base.
- Port paths. The time inside is in the table above. The three watched
  paths have +2.5 ps, +3.2 ps and +28.7 ps on release 1.1's layout.
  ``scan_en`` and ``rst_n`` lose 54 ps, every other port 108 ps.
- AXI4-Lite. Inputs and ``irq`` keep 1,666 - 1,035 - 56 = 575 ps inside
  the block against 791 ps in the base. The worst input path uses about
  541 ps of it (+34.4 ps on release 1.1's layout). The outputs leave from
  registers in the placement region over their pins (+371.9 ps).
- Static drop, 3% per rail, with the macro power above. Release 1.2 reads
  2.36% on VDD and 2.40% on VSS. If the whole standard-cell and macro power
  rose with the clock, by 1.129, the drop would reach about 2.67% and
  2.71%.
- SLVT share, at most 35% of cells. Release 1.2 has 0.8% (466 of 57,012
  placed cells); 35% of 57,012 is 19,954 cells. The grade's first
  synthesis gives its SLVT count and the project's Vt check on each
  placement gives the share; the grade's release run records both.
- Idle over full-load standard-cell power, 15%. Release 1.2 reads 4.33%
  (0.868 mW idle over 20.078 mW at full load, TT). The bench's full load
  is a symbol every 9,478 cycles, which keeps the lane busy 8,005
  cycles of each (84%). At the 1.2 GHz line rate a symbol lasts 10,704
  cycles, so the lane is busy 75% of them, and the full load's
  denominator is overstated. If the active part, 20.078 - 0.868 =
  19.210 mW, scales with the lane's busy share (9,478 / 10,704 = 0.885),
  the line rate's full load is 0.868 + 17.010 = 17.878 mW and the ratio
  0.868 / 17.878 = 4.86%, about 4.9%, against 4.33% from the bench. The
  faster clock raises idle and full-load power by about the same factor,
  so it leaves both ratios nearly where they are. The grade's idle power
  report gives the bench's ratio and this estimate from the same runs.
  Only the power and the drop are on the safe side with the bench's
  workload.
- Throughput, 9,478 cycles a symbol, and turnaround, 20 cycles. Both are
  counted in cycles and do not change with the clock. The bench reads
  8,177 cycles and 18 cycles on release 1.2's RTL.

Low-power build
---------------

Release 1.5 is a low-power build of release 1.2, level ``pnc_lp``. The
phone idles most of each slot and the modem carries four instances, so the
block's power sets battery life. The build has release 1.2's function,
exact at every port in every cycle, and release 1.2's outline, pins, pin
order, feed and clocks, so it replaces release 1.2 in the same slot of the
top level. Releases 1.1 (``pnc``), 1.2 (``pnc_eco1``), 1.3
(``pnc_compact``) and 1.4 (``pnc_fast``) stay as they are, and
``make signoff`` rebuilds them beside it.

The build's sources are ``rtl/`` with release 1.2's patch, the idle-gap
patch and ``eco/pnc_lp.patch`` applied to a copy in that order, as for the
other levels. Make fails if a patch does not apply cleanly. ``rtl/``,
``tb/``, release 1.2's patch and the idle-gap patch do not change, so the
testbench, the model's vectors and the four-state reset check are those of
release 1.2's copy: the idle-gap patch adds its cases to the queue run and
remakes that run's vectors, and every other run keeps release 1.2's. The
registers of the interface document read as in release 1.2. Equivalence is
against the level's own synthesis. ``signoff/pnc_lp.toml`` includes the
locked ``signoff/pnc_lp.limits.toml``. Each change in
``eco/pnc_lp.patch`` has a measured saving as its reason.

Goals and limits
~~~~~~~~~~~~~~~~

Every limit of this specification holds unchanged: the clocks (941 ps and
1,882 ps), the uncertainty, 5% OCV, the corners, both modes, every port
budget, the pin sides, the cell ceiling, the eight macros, release 1.2's
die (41,934 to 41,935 um2), the drop (3% per rail, with the assumed 2.0 mW
and 3.0 mW a macro), SLVT at most 35% of cells, the grid's track share,
throughput (9,478 cycles a symbol), turnaround (20 cycles), the idle ratio
(15%) and nothing above M7. The floorplan check holds the starting
utilization at 51% to 53%. The build adds two goals on sign-off's power at
TT on the workload and one idle target:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.5
     - judged by
   * - ``power_mw``
     - 61.66 mW
     - at most 46.2 mW (0.75 x 61.66 = 46.24)
     - sign-off goal ``power_mw``
   * - standard cells, ``power_mw - macro_power_mw``
     - 19.38 mW
     - at most 18.4 mW (0.95 x 19.38 = 18.41)
     - sign-off goal ``std_cell_power_mw``
   * - idle power of standard cells and macros together
     - 0.868 + 23.900 = 24.768 mW
     - at most 2.5 mW, about a tenth
     - the project's idle power script
   * - idle over full-load standard-cell power
     - 4.33%
     - at most 15%
     - the project's idle power script

``power_mw`` includes the assumed 18.00 mW of the macros (6 x 2.0 mW +
2 x 3.0 mW), which no change moves. The goal therefore leaves
46.2 - 18.0 = 28.2 mW for the macros' Liberty power and the standard
cells. With the standard cells at their goal of 18.4 mW, the macros'
Liberty power may reach 9.8 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures of this section come from sign-off's power check of release
1.2 (level ``pnc_eco1``) in release 1.4's release run at commit de66def:
its report, its power of each instance and the activity that it applied.
Power is at TT. The activity is the workload run over its whole length,
56,480.7 ns or 60,022 ``core_clk`` cycles, in which six symbols pass at
five passes each.

By part:

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - what it is
   * - macros, assumed
     - 18.00
     - the specification's 2.0 mW for each 256x128 and 3.0 mW for each
       256x256, added for the drop and fixed
   * - macros, Liberty
     - 24.28
     - clock pins 22.87 (8 x 2 x 1.345 pJ / 0.941 ns), other pins 0.02,
       read data switching 0.35, leakage 1.03 (8 x 128.9 uW)
   * - standard cells
     - 19.38
     - ``power_mw - macro_power_mw``
   * - total
     - 61.66
     - ``power_mw``

By kind, from the report, with the split into internal, switching and
leakage power summed from the power of each instance:

.. list-table::
   :header-rows: 1

   * - kind
     - standard cells (mW)
     - macros on Liberty (mW)
   * - clock (tree buffers and clock gates)
     - 2.360
     -
   * - sequential
     - 4.767
     -
   * - combinational
     - 12.255
     -
   * - macro
     -
     - 24.277
   * - of these, internal
     - 10.920
     - 22.892
   * - of these, switching
     - 8.387
     - 0.355
   * - of these, leakage
     - 0.075
     - 1.031

By unit, with each instance of the power table taken by the first
component of its name. Cells at the top level have no unit, so they are
grouped by the name that the flow gave them: clock trees (``clkbuf_*``,
``sram_clock_*``, ``ctrl_clk_delay*``), timing repair (``rebuffer*``,
``fanout_*``, ``remap*``, ``load_slew*``), hold buffers (``hold*``), port
buffers, spares, and the rest of the top's logic.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
     - total (mW)
     - share
   * - ``u_lane``
     - 30,652
     - 0.237
     - 4.332
     - 9.585
     - 14.154
     - 73.0%
   * - clock trees
     - 303
     - 2.031
     -
     -
     - 2.031
     - 10.5%
   * - timing repair
     - 5,801
     -
     -
     - 1.632
     - 1.632
     - 8.4%
   * - ``u_ptrs``
     - 6,741
     - 0.003
     - 0.038
     - 0.552
     - 0.594
     - 3.1%
   * - ``u_packer``
     - 2,702
     - 0.037
     - 0.166
     - 0.041
     - 0.244
     - 1.3%
   * - hold buffers
     - 4,106
     -
     -
     - 0.235
     - 0.235
     - 1.2%
   * - ``u_drain``
     - 925
     - 0.010
     - 0.047
     - 0.057
     - 0.114
     - 0.6%
   * - top-level logic
     - 912
     -
     -
     - 0.087
     - 0.087
     - 0.5%
   * - ``u_status``
     - 344
     - 0.002
     - 0.072
     - 0.000
     - 0.075
     - 0.4%
   * - ``u_tapupd``
     - 2,448
     - 0.015
     - 0.007
     - 0.045
     - 0.067
     - 0.3%
   * - ``u_seq``
     - 385
     - 0.010
     - 0.046
     - 0.000
     - 0.057
     - 0.3%
   * - ``u_regs``
     - 366
     -
     - 0.055
     -
     - 0.055
     - 0.3%
   * - port buffers, unit clock gates, macro wrappers, spares
     - 1,327
     - 0.014
     - 0.003
     - 0.020
     - 0.037
     - 0.2%
   * - standard cells
     - 57,012
     - 2.360
     - 4.767
     - 12.255
     - 19.381
     - 100%

The clock trees split into the ``core_clk`` register tree (267 buffers,
1.710 mW), the SRAM tree (14 buffers, 0.222 mW, of which the eight leaf
buffers take 0.157 mW) and the ``ctrl_clk`` tree with its delay chain
(22 buffers, 0.099 mW). The 125 BUFx12f of the tree builder carry
1.156 mW. The timing repair's ``rebuffer*`` cells take 0.833 mW, its
``fanout_*`` buffers 0.513 mW and its ``remap*`` cells 0.281 mW.

The lane's power lies in its multipliers. Each register bank's share below
is its own registers and the combinational cells of its D cone in the
routed netlist, repair buffers included; a cell in several cones is split
equally among them.

.. list-table::
   :header-rows: 1

   * - lane banks (stage)
     - combinational (mW)
     - registers (mW)
     - taken by
   * - ``filter_*`` (3, ICI products)
     - 3.050
     - 0.767
     - the filter sum, from pass 2 on
   * - ``filtered`` (4, filter sum)
     - 0.454
     - 0.066
     - the equalizer, from pass 2 on
   * - ``equalize_*`` (5, equalizer products)
     - 1.267
     - 0.264
     - every pass
   * - ``factor_*`` (8), ``w10_*`` (9)
     - 1.193
     - 0.362
     - the gradient, from pass 2 on
   * - ``gradient_*`` (10, gradient products)
     - 3.904
     - 0.789
     - the accumulators, from pass 2 on
   * - ``accumulator_*`` (11)
     - 0.620
     - 0.321
     - the tap update, from pass 2 on
   * - ``sample_line``, ``coef_line``
     - 0.225
     - 0.960
     - every pass

In pass 1 no sum or register that reaches a port takes the filter, factor,
``w_k`` or gradient products. Stage 5 takes ``y_k`` from the sample line in
pass 1, and ``valid4`` and ``valid8`` exclude pass 1, so the accumulators
do not load. Those banks hold 10.59 mW with their cones, one fifth of it in
pass 1 if pass 1 toggles them as much as the later passes.

Macro access rates
~~~~~~~~~~~~~~~~~~

The kit's SRAM models charge 1.345 pJ at each clock edge, rising and
falling, whether ``ce`` is high or not (the ``clk`` pin's internal power in
the macros' Liberty). In release 1.2 every macro is clocked by the ungated
``core_clk``, so each draws 2 x 1.345 pJ / 0.941 ns = 2.859 mW at its clock
pin whatever it does, 22.87 mW for the eight.

The accesses were counted from the activity that sign-off's power check
applied to the workload run. For each macro's ``ce_in`` pin it gives the
toggle rate and the fraction of time high over the whole run, 0 to
56,480.7 ns. ``ce`` comes from registers and changes only at a rising edge
in the simulation, which has no delays, so the fraction high times the
60,022 cycles is the number of cycles with ``ce`` high, which is the number
of accesses. ``we_in`` gives the writes the same way. SA0's ``ce``
toggles 7,170 times in 3,690 cycles high, so a few of its accesses come in
pairs of adjacent cycles. The count is therefore of cycles, not of
toggles.

.. list-table::
   :header-rows: 1

   * - macro
     - accesses
     - writes
     - reads
     - cycles with ``ce`` high
     - clock pin, gated (mW)
   * - SA0, SB0
     - 3,690 each
     - 615
     - 3,075
     - 6.15%
     - 0.176 each
   * - SA1, SB1
     - 3,672 each
     - 612
     - 3,060
     - 6.12%
     - 0.175 each
   * - C0, C1
     - 6,336 each
     - 396
     - 5,940
     - 10.56%
     - 0.302 each
   * - O0
     - 9,900
     - 4,950
     - 4,950
     - 16.49%
     - 0.471
   * - O1
     - 1,980
     - 990
     - 990
     - 3.30%
     - 0.094
   * - all eight
     - 39,276
     -
     -
     - 8.18% on average
     - 1.871

With the gate, a macro sees a rising and a falling edge only in a cycle
with ``ce`` high. Each figure of the last column is therefore
2 x accesses x 1.345 pJ / 56,480.7 ns.

The counts follow the function. A symbol takes 409 word writes into its
buffer (396 data words and 13 bitmap words) and 409 reads in each of its
five passes, over the two macros of the buffer. Each
coefficient macro takes 198 reads a pass, and the run loads two coefficient
sets. An output buffer takes 198 writes a pass, 198 reads of the old word
in each pass from pass 2 on (``valid4`` excludes pass 1) and 198 reads by
the drain, 1,980 accesses a symbol. The sequencer gives the lane O0
whenever O0 is free (``out_lane[!out_free[0]]`` in ``pnc_seq``), so O0 took
five of the six symbols and O1 one. O0 is the busiest macro.

At the line rate, a symbol every 9,478 cycles and one coefficient set in
each slot of 14 symbols, the rates per macro are:

.. list-table::
   :header-rows: 1

   * - kind
     - accesses a symbol, per macro
     - cycles with ``ce`` high
   * - symbol (4 macros, 2 a buffer)
     - (409 + 5 x 409) / 4 = 613.5
     - 6.47%
   * - coefficient (2)
     - 5 x 198 + 198 / 14 = 1,004.1
     - 10.59%
   * - output (2, mean of the pair)
     - (990 + 792 + 198) / 2 = 990
     - 10.45%

The mean over the eight macros is then 8.50% of cycles, and the clock pins
draw 0.0850 x 22.87 = 1.94 mW. The workload run reads lower, 8.18% and
1.87 mW, because it spans 10,004 cycles a symbol (60,022 for six) against
9,478. At the line rate the eight macros take 6,442.3 accesses a symbol.
The run's six symbols take 6 x 6,442.3 = 38,653.7, and its two coefficient
sets, against 6/14 of a set at the line rate, add 622.3, which gives the
39,276 counted. Sign-off measures the run, so 1.87 mW is the figure that
the build's sign-off is expected to show (review LP-4). Each macro's
internal power in ``pnc_lp``'s sign-off, which is its clock pin's and a few
microwatts at its other pins, is set against the last column of the table
of counts.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro's clock goes through a clock gate of its own inside its
wrapper. ``pnc_sram_256x128`` and ``pnc_sram_256x256`` instantiate
``pnc_clock_gate`` as ``u_gate`` between the wrapper's ``clk`` and the
macro's ``clk`` pin. The gate's enable is the wrapper's ``ce``, the net
that drives the macro's ``ce_in``. No copy of ``ce`` is formed a cycle
ahead, so that the bench sees every fault in the enable. A gate that
missed the edge of a cycle with ``ce`` high would lose a read or a write,
and a gate that passed the edge of a cycle with ``ce`` low would change
only the power. The gate's test enable is the wrapper's ``test_en`` port,
which the top ties to ``scan_en``.

``ce`` is formed at the top from the packer's, the lane's and the drain's
chip enables and the buffer selects, all registers. It has +400.9 ps of
setup at the macros in release 1.2. The gate takes its clock before the
macro pin, by the gate's own delay, so the enable keeps far more than the
latch needs.

The test enable is the risk (review LP-1). A macro gate takes the clock
before its macro, whose arrival is balanced to the registers' mean. At the
root of the SRAM branch a gate would take it 122.1 ps earlier, and on the
shared ``scan_en`` tree, whose worst holding-register test enable has
+84.8 ps, it would miss setup in ``func`` by up to about 37 ps. Beside its
macro, as in this level, a gate takes the clock earlier by its own delay
only, which narrows the case without removing it. The four unit gates
meet their test-enable setup only because the clock-tree stage feeds them
a line of buffers of their own from the ``scan_en`` port. The clock-tree
stage therefore connects each macro gate's test enable to a branch of that
line, never to the shared tree. The clock check reports the
enable and test-enable slack of all twelve gates (four unit gates and
eight macro gates), and the slew at every pin of the trees, the macro gates
included, at SS, TT and FF.

The clock tree (review LP-2). The base's clock-tree stage takes the macros'
clock pins off the clock, builds the register tree, and then hangs the
eight pins on an SRAM tree of its own, whose root it feeds from a free net
of the register tree and delays until the mean arrival at the macro pins
equals the registers' mean. Run as it stands on the patched netlist it
would connect the macros' pins straight to that tree, bypass the gates,
and fail equivalence on the macros' clock. In this level the stage keeps
each macro's pin on its gate's output and takes the gate's clock pin off
the clock instead. The SRAM tree then drives the eight gates' clock pins,
and it is balanced at the macro pins through the gates: the arrival that
is matched to the registers' mean is still read at each macro's ``clk``.
Each gate stands beside its macro's clock pin, so the gated net is a short
stub. The stage is a level setting whose default leaves the four released
levels as they were.

Only the branch after a gate stops with ``ce`` low. The SRAM tree's trunk
feeds all eight gates and keeps running. In release 1.2 each of the eight
leaf buffers drives one macro pin of 0.025 pF, and of their 0.157 mW,
0.107 mW is the switching of those leaf nets (13.4 uW a leaf). With the gate
beside the pin the leaf drives the gate's clock pin (2.27 fF) instead, and
the stub into the macro pin switches in 8.2% of cycles. The gates draw
about 1 uW each when mostly closed, as ``u_gate_ptrs`` does (0.93 uW in
release 1.2). The branch therefore saves about
8 x (13.4 - 1.6 - 1.1 - 1.0) uW = 0.08 mW. The 0.14 mW of Hemipode-PNC
architecture, section 15, counted the leaf buffers' whole power.

Read data. A gated macro sees no edge in a cycle with ``ce`` low, so its
``rd_out`` holds the last word read, where the bench's model (and the
kit's) drives it unknown. Nothing takes read data in such a cycle. Every
read word goes into a holding register in the cycle after its read, and
only then:

- in ``pnc_lane``, ``sym_hold`` and ``coef_hold`` load on ``return_data``
  and ``bitmap_hold`` on ``return_bitmap``, which are the lane's
  ``sym_ce`` a cycle late;
- in ``pnc_lane``, ``old_decisions`` loads on ``return_old``, which is
  ``out_ce`` of a read (``out_we`` low) a cycle late;
- in ``pnc_drain``, ``hold`` loads on ``hold_take``, which needs
  ``landing``, the drain's ``out_ce`` a cycle late.

A word read while the drain's holding register is full is dropped and read
again, as in release 1.2. The function at the ports is therefore release
1.2's in every cycle, and the bench runs in four states as before.

Reset and random starts. The chip enables of the packer, the lane and the
drain reset to 0 while their unit gates are open, so every macro gate is
closed from the end of reset until the first access. The macros hold no
state that reset must clear.

Scan shift. With ``scan_en`` high every macro gate is open, so the macros
see every edge of the shift clock, as in release 1.2. A chip enable that
the shifted data happens to set may write a macro, as in release 1.2. No
capture mode is required. The scan flush of every chain runs on the level
as on the others.

Standard-cell measures
~~~~~~~~~~~~~~~~~~~~~~

After the SRAM gates the standard cells stand at about
19.38 - 0.08 = 19.30 mW, and the goal is 18.4 mW, so about 0.9 mW must come
from the standard cells themselves. The measures below are tried in this
order, one trial for each measure or each group with one reason, on a
routed layout at TT on the workload. A measure is kept only where its
trial measures a saving. Each must leave the function at the ports exact in
every cycle, and the reason is given beside it. The last two columns are
filled in from the trials' records.

.. list-table::
   :header-rows: 1

   * - measure
     - release 1.2's power where it acts
     - expected saving
     - why the ports see no change
     - kept
     - measured
   * - operand isolation in the lane, which holds the multiplier inputs
       in cycles whose products no sum or register takes (the filter,
       factor and gradient products in pass 1, and the side-tap filter
       products while those taps are zero)
     - 10.59 mW in the banks that pass 1 does not use, and two thirds of
       the filter products' 3.82 mW, about 2.55 mW, in the side taps
     - up to one fifth of 10.59 mW in pass 1, and at most one fifth of
       2.55 mW more from the side taps in pass 2, less where a zero tap
       already holds the adder tree still
     - A held product is taken by no sum or register that reaches a
       port. A product with a zero tap is zero whatever the other input
       holds. The hold must release by the cycle in which pass 2's first
       sample reaches the multiplier, which the stage's valid bit gives.
     - kept (lp-03): the sample line past tap 0 and tap 0's sample in
       pass 1, the side taps' samples while zero, the gradient's and the
       PTRS estimator's operands outside their valid bits
     - -1.57 mW of standard cells in lp-03 (combinational -2.53 mW,
       sequential -0.44 mW, clock +1.40 mW); with the DC gates barred
       (lp-04) the standard cells stand at 16.01 mW
   * - clock trees for power, with fewer and smaller buffers, and with
       sink clusters and buffer sizes chosen against the 60 ps slew limit
       rather than far below it
     - 1.710 mW in the register tree, and 1.156 mW in the tree
       builder's 125 BUFx12f over all three trees
     - part of the 0.9 mW, with the clock check and sign-off's skew,
       slew and hold judging what is given up
     - The tree carries no logic, and every register keeps its clock.
     - kept (lp-02): buffers of x4 to x8 and an aim of 60 ps at SS;
       lp-04 also bars the DC clock gates, which the builder had sized up
       and balanced with 208 more buffers in lp-03
     - -0.26 mW of clock power, -0.18 mW of standard cells (lp-02);
       -1.40 mW of clock power against lp-03 (lp-04)
   * - enables from the valid bit on registers that load every cycle
       whatever it is, so that synthesis gates the bank
     - 3.685 mW in the lane's registers without an enable, of which
       1.151 mW in the factor, ``w_k`` and gradient registers, idle in
       pass 1
     - at most one fifth of 1.151 mW in pass 1, with a little in the
       gaps between passes
     - A register with its valid bit low holds a value that nothing takes
       until the valid bit is high again.
     - kept where the register feeds a multiplier (``error8``, ``coef8``,
       ``ptrs_z``, ``ptrs_q``, in lp-03's trial); enables on the product
       registers and the coefficient line dropped
     - in lp-03's figure; the dropped enables measured -0.18 mW for 148
       more clock gates in a gate-level model of the lane without clock
       tree or wires, too little to carry their tree
   * - repair for power, with sizing and area weight set for power where
       the paths have slack
     - 0.833 mW in ``rebuffer*`` and 0.235 mW in ``hold*`` cells
     - part of the 1.07 mW
     - Buffers and sizes change no function, and equivalence of the
       placed netlist proves it.
     - not tried
     - the goals hold with 2.39 mW in hand after lp-04, and the repair's
       setup margin at 941 ps is the level's thinnest figure

Timing is then closed at 941 ps in the base's order, with the base's
checks, and the last violations are fixed by the scripted ECO stage on the
routed database.

Expected power
~~~~~~~~~~~~~~

With the gates alone, at the workload run's access counts:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (mW)
     - SRAM gates (mW)
   * - macros, assumed
     - 18.00
     - 18.00
   * - macros, Liberty
     - 24.28
     - 1.87 + 0.02 + 0.35 + 1.03 = 3.28
   * - standard cells
     - 19.38
     - 19.30
   * - ``power_mw``
     - 61.66
     - 40.6

The read data's switching (0.35 mW) is kept at release 1.2's figure. It
falls in fact, since gated read data no longer changes in idle cycles.
With every macro at 25% of cycles the clock pins would draw
0.25 x 22.87 = 5.72 mW, the Liberty power 7.13 mW and ``power_mw``
18.00 + 7.13 + 19.30 = 44.4 mW, still under 46.2 mW. The goal on
``power_mw`` is therefore expected to be met by the gates alone, and the
goal on the standard cells only by the measures above.

Idle power
~~~~~~~~~~

The project's idle measurement of release 1.2 reads 0.868 mW of standard
cells (clock 0.602, sequential 0.192, combinational 0.074) and 23.900 mW
of macros, which are the clock pins' 22.87 mW and the leakage of 1.03 mW.
In idle no macro's ``ce`` rises, so every macro gate stays closed and the
macros draw their leakage alone. The SRAM branch saves about 0.09 mW in
idle, with no access to pay for. The idle power is then about
0.868 - 0.09 + 1.031 = 1.81 mW of standard cells and macros together,
0.69 mW under the 2.5 mW target. The standard-cell measures save little in
idle, since the lane's gate is closed there.

The idle ratio compares standard cells alone. The project's measurement
reads 20.078 mW at full load in release 1.2 (its window is the bench's,
shorter than sign-off's whole run). If the standard cells fall by the
goal's 5% there and idle stays at 0.868 mW, the ratio is
0.868 / (0.95 x 20.078) = 4.55%, against 4.33% and the limit of 15%.

The idle power script holds both the ratio and the 2.5 mW target. It must
fail the target on a layout with one macro gate's enable tied high, where
that macro's clock pin alone adds 2.86 mW (about 1.81 + 2.86 = 4.67 mW in
all), and the level's run record shows that run.

Mutants
~~~~~~~

Logic that only saves power shows at no port when it fails open, so
sign-off's mutants in it are expected to survive (review LP-3):

- A macro gate's test enable inverted or stuck at 1 leaves the gate open
  in ``func``, so the macro runs as in release 1.2.
- A macro gate's enable stuck at 1 does the same.
- An isolation hold stuck open forms the products as in release 1.2, and
  nothing takes them.
- An enable from a valid bit stuck at 1 loads the bank every cycle as in
  release 1.2, with values that nothing takes.

Faults in the other direction are caught. A gate's enable stuck at 0 stops
its macro, and a hold stuck closed or a valid-bit enable stuck at 0 freezes
products that later passes take. A copy of ``ce`` formed a cycle
ahead would add one more place where a mutant shows at no port, which is
one reason for taking ``ce`` itself. Sign-off sets aside a mutant that
changes only a RAM's pins while idle or shows only through a clock gate's
test pin, and replaces one that a proof shows to change no output, but on
this design those proofs stop at their CPU limits, as the pending rows of
the other levels record. The level's figure is therefore expected at or
below release 1.2's 25 of 30. Each survivor in the new logic is analysed in
the run record and in the level's pending row, as release 1.2's five are.

The SRAM models
~~~~~~~~~~~~~~~

The macro saving rests on the kit's SRAM models, whose clock pins draw
1.345 pJ at every edge with ``ce`` low as with ``ce`` high. A compiled
SRAM that gates its own clock with ``ce`` already saves most of that power
inside the macro, so an external gate saves less on it. The macro figures
of this section are therefore estimates, as every power and drop figure of
the macros is.

Budgets
~~~~~~~

In the order in which they are most at risk:

- The standard-cell goal of 18.4 mW, with about 0.9 mW to find after the
  SRAM branch's 0.08 mW.
- Setup of the macro gates' test enables in ``func``, on the unit gates'
  line (review LP-1).
- Hold into the macros, +13.1 ps at FF in release 1.2, with the clock now
  arriving through a gate.
- The macro reads into the lane (clock to output 218 ps, release 1.2's
  worst path +37.7 ps at SS), which need the SRAM tree balanced at the
  macro pins through the gates.
- The idle target, 2.5 mW, of which the macros' leakage alone is 1.03 mW.
- The idle ratio, 15%, whose full-load denominator falls with the
  standard-cell power.
- The mutant figure. The bar is 26 of 30, and the level is expected at
  or below release 1.2's 25.

Result
~~~~~~

Four routed trials (runs lp-01 to lp-04) built the level, and sign-off
passes on the last (SIGNOFF PASS, 28 checks). The SRAM gates alone took
``power_mw`` from 61.66 to 40.09 mW and the macros' Liberty power from
24.28 to 3.08 mW, but the standard cells only to 19.01 mW. Clock trees for
power gave 0.18 mW; the lane's operand isolation gave 2.97 mW in the
combinational and sequential cells, of which the clock tree took back
1.40 mW until the DC clock gates were barred. The level stands at
37.09 mW, with the standard cells at 16.01 mW and the macros' Liberty
power at 3.08 mW. Idle, the standard cells and macros draw 1.70 mW
together, and the idle ratio is 3.98%. Setup at SS is +22.6 ps and hold at
FF +5.3 ps. The level's mutant figure is 26 of 30: the one mutant drawn in
the new logic, a macro gate's test enable stuck at 0, was set aside by
sign-off's rule for scan-mode faults. The four survivors are faults that
survive on release 1.2 too (bit 14 of the output rounding, the drain's
reset, bit 1 of the largest turnaround, bit 9 of the tap update's
comparison with -32,768), whose analysis the base's row of the pending
list gives.

With the idle-gap mend and the macros' checks at 55 ps, run gap-01 gives
``power_mw`` 36.97 mW with the standard cells at 15.89 mW, idle 1.79 mW,
setup +25.1 ps at SS and hold +8.6 ps at FF, and sign-off passes
(28 checks).

Five-tap derivative
-------------------

Release 1.6 is the five-tap build of release 1.5, level ``pnc_5tap``.
Oscillators with more phase noise, such as a cheaper synthesizer or one for
a higher FR2 band, leak more of each subcarrier into its second neighbours,
and a three-tap filter cannot cancel that leak. The filter, the gradient
and the update take three to five taps with the throughput unchanged. The
build has release 1.2's function at ``N_TAPS`` = 5 (tap offsets -2 to +2)
and release 1.5's low-power measures: the SRAM clock gates, the lane's
operand isolation and the clock trees built for power. It keeps the base's
clocks and has an outline of its own, so it is a new block for a slot of
its own. Releases 1.1 (``pnc``), 1.2 (``pnc_eco1``), 1.3 (``pnc_compact``),
1.4 (``pnc_fast``) and 1.5 (``pnc_lp``) stay as they are, and
``make signoff`` rebuilds them beside it.

The build's sources are ``rtl/`` with release 1.2's patch, the idle-gap
patch, ``eco/pnc_lp.patch`` and ``eco/pnc_5tap.patch`` applied to a copy in
that order. Make fails if a patch does not apply cleanly. The new patch sets
``N_TAPS_DEFAULT`` to 5, and the lane, the tap update and the register file
size their lines, products, accumulators and ``TAPS`` from it. Any further
change in the patch is exact at the ports in every cycle and has a failing
path as its reason. The testbench is the locked one with the idle-gap
patch, run on vectors that the copy's model makes at five taps when the
copy is built; the queue run holds the idle-gap cases. Equivalence is
against the level's own synthesis. ``signoff/pnc_5tap.toml`` includes the
locked ``signoff/pnc_5tap.limits.toml``. Software sees release 1.2's
block, except where the interface document gives the five-tap outcomes:
``TAPS``, the tap offsets, ``LAST_TAP0`` with the held ``c_0``, and
``TURNAROUND``.

Limits
~~~~~~

Every limit of this specification holds unchanged: the clocks (941 ps and
1,882 ps), the uncertainty, 5% OCV, the corners, both modes, every port
budget, the pin sides, the eight macros, the drop (3% per rail, with the
assumed 2.0 mW and 3.0 mW a macro), SLVT at most 35% of cells, the grid's
track share, throughput (9,478 cycles a symbol), turnaround (20 cycles),
the idle ratio (15%) and nothing above M7. The level's own figures are:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 1.6
     - judged by
   * - ``cells``, the planned count
     - 100,000
     - 128,000, twice the 64,000 cells of the first count at five taps
       (run place-01)
     - sign-off ``size``, which allows 1.5 times the planned count
   * - die
     - release 1.2's, 41,934 to 41,935 um2
     - the frozen die below, at most 50,300 um2 (120% of 41,934.5 um2)
     - the project's floorplan script; sign-off goal ``die_area_um2``
   * - pins
     - release 1.2's
     - release 1.2's order on the new edges, frozen
     - the project's floorplan script
   * - starting utilization
     - 51% to 53%
     - 51% to 53%
     - the project's floorplan script
   * - idle power of standard cells and macros together
     - at most 2.5 mW
     - at most 2.5 mW
     - the project's idle power script
   * - slew at every pin of the clock networks
     - at most 60 ps at TT
     - at most 60 ps at TT and at SS (review R15-2)
     - the project's clock check

``cells`` is not a ceiling. Sign-off's size check allows 1.5 times it, so
128,000 lets 192,000 cells pass (review T5-3). No power goal is locked.

What five taps change
~~~~~~~~~~~~~~~~~~~~~

``LEAD`` = (``N_TAPS`` - 1) / 2 is the number of subcarriers by which the
newest sample of the window leads the output. Tap index i of ``taps``
holds offset j = i - ``LEAD``, so ``c_0`` sits at index ``LEAD``. The
lane's stages keep their cycles. Counted from the RTL:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5, three taps
     - release 1.6, five taps
   * - tap offsets; index of ``c_0``
     - -1 to +1; 1
     - -2 to +2; 2
   * - filter window of output k
     - r_(k-1) to r_(k+1)
     - r_(k-2) to r_(k+2)
   * - ``LEAD``
     - 1
     - 2
   * - filter sum, 16 x 16 products a component
     - 6
     - 10
   * - filter multipliers, side taps isolated while zero
     - 12, 2
     - 20, 4
   * - gradient: complex multiplies by ``w_k``, 44-bit complex accumulators
     - 3, 3
     - 5, 5
   * - tap update: taps updated in parallel, each one level deep
     - 3
     - 5
   * - sample line, coefficient line
     - 10 words, 4 words
     - 12 words, 5 words
   * - turnaround of the LMS update
     - 18 cycles
     - 19 cycles
   * - turnaround of the seed
     - 18 cycles
     - 18 cycles

Stage 4 now adds ten products a component where it added six, about two
more adder levels. The tap registers drive 20 filter
multipliers and the zero compares of the operand isolation, and ``w_k``
drives the 20 multipliers of the five gradient products. Each tap's update
is its own shift and clamp, then its own add, round and saturate, so no
tap waits for another.

Synthesis
~~~~~~~~~

The first synthesis at five taps (``make LEVEL=pnc_5tap synth``) gives
63,506 cells, against the estimate of about 63,300 (review T5-3). That is
15,983 cells more than release 1.5, about 7,990 a tap against the 7,900 a
tap of the estimate. The scan netlist holds 9,077.5 um2 of cells, every
flip-flop counted at its scan twin's area, against 6,852.2 um2 in release
1.5.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.5: cells, flip-flops, um2
     - release 1.6: cells, flip-flops, um2
   * - ``u_lane``
     - 31,524, 2,849, 4,416.6
     - 45,841, 3,638, 6,362.7
   * - ``u_ptrs``
     - 7,771, 323, 891.4
     - 7,812, 323, 899.1
   * - ``u_tapupd``
     - 2,470, 254, 333.5
     - 3,994, 394, 536.2
   * - ``u_packer``
     - 2,741, 937, 442.5
     - 2,745, 937, 439.1
   * - ``u_drain``
     - 933, 354, 174.6
     - 933, 354, 174.8
   * - top level, ``u_seq``, ``u_regs``, ``u_status``, wrappers and unit
       gates
     - 2,084, 315, 226.7
     - 2,181, 315, 231.1
   * - total
     - 47,523, 5,032, 6,485.3
     - 63,506, 5,961, 8,643.0
   * - SLVT cells
     - 1,393 (2.9%)
     - 1,718 (2.7%)
   * - scan netlist's cell area
     - 6,852.2 um2
     - 9,077.5 um2

The lane gains 789 flip-flops: the filter and gradient products of two more
taps (512), their accumulators (176), two more sample words (64), one more
coefficient word (32) and five flag and valid bits. The tap update gains
140: two more 32-bit taps and their 38-bit steps.

Turnaround
~~~~~~~~~~

The ``TURNAROUND`` register counts the edge at which the macro samples the
address of the pass's last data word (word 395, subcarriers 1,580 to
1,583) as cycle 1, and holds the cycle in which the tap registers take the
new value. The sequencer's assertion fails above 20. Through the RTL at
five taps, each row names the registers that load at the edge of that
cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - LMS update, passes 2 to 5
     - seed, pass 1
   * - 1
     - the macro samples the address of word 395
     - as the update
   * - 2
     - ``sym_hold`` takes word 395
     - as the update
   * - 3 to 6
     - ``sample_line[0]`` takes subcarriers 1,580 to 1,583, and
       ``sample_last[0]`` marks 1,583 in cycle 6
     - as the update
   * - 7
     - ``sample_valid[1]``, ``sample_last[1]``
     - ``equalize_*`` take r_1583 from ``sample_line[0]``, since pass 1
       runs with the identity taps
   * - 8
     - ``sample_valid[2]``, ``sample_last[2]``: the window r_1581 to
       r_1585 is whole (r_1584 and r_1585 are zero)
     - ``z7_*``
   * - 9
     - filter products ``filter_*``, ``valid4``
     - ``ptrs_last_next``, and ``ptrs_z``, ``ptrs_q`` and ``ptrs_valid``
       if subcarrier 1,583 carries PTRS
   * - 10
     - filter sum ``filtered``
     - ``ptrs_last``, PTRS products ``product_*``
   * - 11
     - equalizer products ``equalize_*``
     - ``start``, and ``sum_*`` take the last term
   * - 12
     - equalized sample ``z7_*``
     - CORDIC iterations 0 and 1 into ``x``, ``y``, ``ux`` and ``uy``
   * - 13
     - slice and error ``error8_*``, ``valid8``
     - iterations 2 and 3
   * - 14
     - ``eps_k conj(e_k)`` products ``factor_*``
     - iterations 4 and 5
   * - 15
     - ``w_k`` rounded and clamped, ``w10_*``
     - iterations 6 and 7
   * - 16
     - gradient products ``gradient_*``
     - iterations 8 and 9
   * - 17
     - ``accumulator_*`` take the last products, ``grad_valid``
     - iterations 10 and 11, ``seed``, ``seed_valid``
   * - 18
     - ``step_*``: g_j shifted by ``STEP_SHIFT`` and clamped to 19 bits,
       ``update_valid``
     - ``taps`` take the seed, ``taps_loaded``
   * - 19
     - ``taps`` take c_j + rnd(g_j, ``STEP_SHIFT``), saturated,
       ``taps_loaded``
     -

The update waits until the window of output 1,583 is whole, which takes
``LEAD`` cycles after subcarrier 1,583 enters the line. Its turnaround is
therefore 17 + ``LEAD`` cycles: 18 at three taps and 19 at five, one cycle
under the limit of 20 (review T5-1). The seed takes the newest sample and
does not wait for the window, so it stays at 18. The bench reads the
register in every run and fails above 20. At five taps it is expected to
read 19 after an update and 18 after a seed.

Outline
~~~~~~~

The outline follows the base's rule from the first synthesis at five taps
(review T5-4). The core is sized for 52% starting utilization:
(9,077.5 + 14,012.9) / 0.52 = 44,404.6 um2. The die is 1.4 times as wide as
it is tall, with the base's 2.16 um margin on every side. The core's height
is rounded to whole rows of 0.27 um and the die's width to sites of
0.054 um. That gives 657 rows:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.2 and 1.5
     - release 1.6
     - estimated
   * - die
     - 242.298 x 173.070 um (41,934.5 um2)
     - 254.394 x 181.710 um (46,225.9 um2)
     - about 46,300 um2
   * - core
     - 237.978 x 168.750 um (40,158.8 um2)
     - 250.074 x 177.390 um (44,360.6 um2)
     - about 44,500 um2
   * - core rows
     - 625
     - 657, each of 4,631 sites
     -
   * - starting utilization
     - 51.96%
     - 52.05%
     - 52%

The die is 12.096 um wider and 8.640 um taller than release 1.2's, 10.2%
larger, and 4,074.1 um2 under the limit of 50,300 um2.

The outline is then frozen, before the first recorded layout (review
T5-2). ``flow/pnc_5tap.mk`` names the 657 core rows, as ``pnc_fast`` and
``pnc_lp`` name release 1.2's 625, so a later netlist changes neither the
die nor the rows. Release 1.2's pins are moved once onto this die by
``flow/check/pin_order.py`` and frozen with the die in
``flow/pnc_5tap_pins.def``, from which every later floorplan places them.
The floorplan check compares the die and every signal pin of each build
with that file, as it compares ``pnc_fast``'s with release 1.2's, checks
that the pins run round the die in release 1.2's order, and holds the
starting utilization at 51% to 53%. It must fail on a die or a pin moved
from the frozen one. A later patch that grows the netlist therefore raises
the starting utilization and moves nothing. The frozen die joins the
locked limits as a goal at the release's review.

Floorplan
~~~~~~~~~

The floorplan is the base's on the new outline. The eight macros keep the
base's south row with its places and orientations, west to east SA0 SA1
SB0 SB1, C0 C1, O0 O1, in facing pairs (MY then R0) with 2.16 um between
the backs. Each pin edge faces a channel shared with one neighbour's pins:

.. list-table::
   :header-rows: 1

   * - channel
     - span (um)
     - pins
   * - SA0 to SA1 (symbols)
     - 18.88 to 28.89
     - 534
   * - SB0 to SB1 (symbols)
     - 64.49 to 74.52
     - 534
   * - C0 to C1 (coefficients)
     - 110.12 to 120.15
     - 534
   * - O0 to O1 (output)
     - 172.28 to 182.30
     - 1,046

O1 ends at 215.55 um, and 36.68 um of the south edge is left east of it,
against 24.58 um in release 1.5. The logic region above the macros is
250.07 x 93.39 um (23,354 um2), against 237.98 x 84.75 um (20,169 um2).
About two thirds of the new area there lies in height, over the lane,
where the filter and the gradient grow. The data flow sets the arrangement
as in the base: the packer north-west over the symbol macros and near the
west pins, the lane in the centre over the coefficient macros, the drain
north-east over the output macros and near the east pins, the register
file and sequencer at the north edge. The 1,000 spares stand in 25 groups
by the base's pattern over the new logic region, one group at the register
file. Scan has 16 chains, chain 15 for the ``ctrl_clk`` flip-flops alone.

Pins
~~~~

The 306 signal pins are release 1.2's, in release 1.2's order round the
die, each on the base's edge and layer: 66 on the west edge and 91 on the
east edge on M4, 149 on the north edge on M5. The supply pins are on M7.
The pins move onto the new edges:

- North pins move east by half the added width, 6.048 um (126 tracks of
  0.048 um), and up by 8.640 um. The clocks and the reset therefore keep
  their place at the centre of the north edge (127.197 um), within 6 um
  east of it.
- East pins move east by 12.096 um. West and east pins keep release 1.2's
  heights, 100.72 to 168.97 um on the west edge and 88.24 to 101.10 um on
  the east edge.

Grid and feed
~~~~~~~~~~~~~

The grid keeps the base's layers, widths and pitches: M1 and M2 rails, M5
straps over macros and logic, M6 straps 0.288 um wide at a 5.4 um pitch,
and M7 straps 0.544 um wide in ten VDD and VSS pairs under each bump
column, running to the die edge. The floorplan check reports the M6 and M7
track shares against the 25% limit.

The feed rule is the base's: bump centres at (60i, 60j) um from the die's
lower-left corner, VDD where i + j is even, each pad a 16 um square that
feeds every strap of its rail under it. On 254.394 x 181.710 um that is
five columns (x = 0 to 240 um) and four rows (y = 0 to 180 um), 20 bumps,
10 a rail, as in release 1.2. The pads of the column at x = 240 um now lie
whole on the die, which ends at 254.39 um against 242.30 um, so each of
those bumps feeds ten straps where it fed five. The pads of the column at
x = 0 lie half off the die, so each covers three straps, as in release
1.2. On the first floorplan ``flow/check/bumps.py`` counts 43 M7 straps and
86 feed points a rail, against 38 straps and 76 points in release 1.5.

Closure
~~~~~~~

Timing is judged at placement, with scan flip-flops, clock gates, 5% OCV
and 28 ps uncertainty, before any routing. The risks, in order:

- Setup at SS in the lane. Release 1.5's worst path is +22.6 ps, from
  ``u_lane.accumulator_i[1][0]`` to ``u_lane.accumulator_i[1][43]``. The
  one earlier placement at five taps (run place-01) read +4.8 ps from the
  tap registers into the lane and +5.4 ps inside the lane, with ideal
  clocks.
- Setup at SS in the PTRS estimator's CORDIC loop, which the new placement
  moves.
- The turnaround, 19 of 20 cycles.
- M6 and M7 congestion from the lane's larger cone under the grid's
  straps.
- Hold at FF. Release 1.5 has +5.3 ps.

If the lane misses by more than about 5% of the period (47 ps) at
placement, the remedies follow the part that misses, in this order. None
adds a cycle, and each RTL change is a change in ``eco/pnc_5tap.patch``,
exact at the ports in every cycle, with its failing path as its reason
(review T5-1):

1. In the filter, stage 3 ends in carry-save partial sums of the ten
   products of each component, and stage 4 holds only the final
   carry-propagate add with its round and clamp. The tap registers' fanout
   to the filter multipliers and the zero compares of the operand
   isolation are placed and buffered as one cone.
2. In the gradient, ``w_k``'s fanout to the five complex multipliers is
   placed and sized first; then the gradient's multiply takes the same
   carry-save split, its final add joining the accumulation.
3. Only if no change without a cycle closes the lane, the last cycle of
   the turnaround is spent. The bench then reads exactly 20, and the run
   record gives the reason.

The clock trees are built for power as in release 1.5: each SRAM gate on
the SRAM tree, balanced at the macro pins through the gates, and no DC
clock gates. They are also built with the cause of release 1.5's 42.8 ps
clock skew removed (review R15-1), and with every pin of the clock networks
within 60 ps at SS as well as at TT (review R15-2). Routing follows, and
the scripted ECO stage fixes the last violations on the routed database.

Expected power
~~~~~~~~~~~~~~

The figures below are estimates from release 1.5's sign-off at TT on the
workload and its idle measurement. The lane's power rises by about 6 mW
with the filter and gradient of two more taps. The macros' accesses do not
change, since the passes and words are the same. Every macro figure rests
on the kit's SRAM models, as in release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, measured
     - release 1.6, expected
   * - ``u_lane``
     - 11.79 mW
     - about 17.8 mW
   * - standard cells, ``power_mw - macro_power_mw``
     - 16.01 mW
     - about 22 to 23 mW
   * - macros, Liberty
     - 3.08 mW
     - about 3.1 mW
   * - macros, assumed for the drop
     - 18.00 mW
     - 18.00 mW
   * - ``power_mw``
     - 37.09 mW
     - about 43 to 44 mW
   * - idle, standard cells and macros together
     - 1.70 mW
     - about 1.8 to 2.0 mW, against the target of 2.5 mW
   * - idle over full-load standard-cell power
     - 3.98%
     - about 3% to 4%, against the limit of 15%
   * - static drop, VDD and VSS
     - 1.46%, 1.51%
     - towards 2%, against the limit of 3%

Idle, the macros draw their leakage of 1.03 mW, so the standard cells take
about 0.77 to 0.97 mW. Release 1.5's full load on the bench's window is
16.86 mW of standard cells, and about 23 mW at five taps, which gives the
ratio above. The drop rises with the lane's power, while each rail gains
ten feed points.

Result
~~~~~~

Six recorded trials (runs 5tap-01 to 5tap-06) built the level, and
sign-off passes on the last (SIGNOFF PASS, 28 checks). The lane missed by
57.9 ps at placement, on the gradient products: ``w_k``'s Booth-encoded
nets reached the ten multipliers of a component, 160 pins, through
fanout leaves of BUFx4f. The remedies took the plan's order and stopped at
the second: fanout leaves of BUFx8 (5tap-02), then one ``w_k`` register for
each tap in ``eco/pnc_5tap.patch`` (5tap-03), after which every end met
after the trees. No carry-save split was needed and no cycle was spent:
the turnaround stays 19 cycles, and 128 flip-flops were added (63,565
cells from synthesis, 52.15% at start on the frozen core). The macro gates
drive their pins through a BUFx12f each, the trees aim at 50 ps at SS and
clock gates whose own net is slow take the next size, so every clock pin
is within 52.8 ps at SS (5tap-04, 5tap-05). The routed ECO stage evens
out the trees on extracted wires, which brought sign-off's clock skew to
23.8 ps against release 1.5's 42.8 ps (5tap-06). Setup at SS is +26.8 ps
and hold at FF +7.9 ps. ``power_mw`` is 42.53 mW, the standard cells
21.45 mW, of which the lane 16.38 mW; idle, the standard cells and macros
draw 1.77 mW together, and the idle ratio is 3.25%. The drop is 1.51% on
VDD and 1.49% on VSS. The mutant figure is 27 of 30, with release 1.2's
three survivors. One figure of the hand-off's SS model, ``s_coef_tvalid``'s
hold, lies 5.28 ps over the block's, outside the project's 3.0 ps bound
(run 5tap-06).

With the idle-gap mend the trees built to the base's 40 ps gave the
registers 39.6 ps of skew at TT, over the level's 29.6 ps bound, and the
routed evening out could not mend it, so the tree builder now holds them to
20 ps. Run gap-01 gives 15.6 to 17.6 ps over the registers, sign-off's clock
skew 17.3 ps, setup +23.7 ps at SS and hold +7.5 ps at FF with the macros'
checks at 55 ps, ``power_mw`` 42.66 mW, idle 1.83 mW and drop 1.66% on VDD
and 1.62% on VSS; the hand-off models' ``s_coef_tvalid`` hold lies 6.13 ps
(SS) and 3.03 ps (FF) over the block's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - judged by
   * - ``core_clk`` setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - 941 ps
     - sign-off timing
   * - ``ctrl_clk`` setup, 56 ps uncertainty
     - 1,882 ps
     - sign-off timing
   * - hold at FF and SS, 8 ps uncertainty
     - 0 ps slack
     - sign-off timing
   * - ``s_sym_`` ports
     - 376 ps outside
     - sign-off timing
   * - ``s_coef_`` ports
     - 470 ps outside
     - sign-off timing
   * - ``m_out_`` ports
     - 423 ps outside
     - sign-off timing
   * - ``s_axi_`` ports and ``irq``
     - 1,035 ps outside
     - sign-off timing
   * - other ports in ``func``
     - half their clock's period
     - sign-off timing
   * - every port in ``shift``
     - 2.0 ns outside
     - sign-off timing
   * - throughput
     - 9,478 cycles a symbol
     - sign-off goal ``bench_symbol_cycles``
   * - static drop
     - 3% per rail
     - sign-off ir
   * - metal
     - nothing above M7
     - sign-off routing; the project's GDS layer scan
   * - cells
     - about 50,000 (ceiling 100,000)
     - the project's count; sign-off size
   * - macros
     - 14,012 um2
     - sign-off goal ``macro_area_um2``
   * - SLVT share
     - at most 35% of cells
     - the project's Vt script
   * - M6 and M7 grid tracks
     - at most 25% each
     - the project's grid script
   * - idle over full-load standard-cell power
     - at most 15%
     - the project's power script
   * - starting utilization and aspect
     - 52%, 1.4:1 (``pnc`` and ``pnc_eco1``)
     - the project's floorplan script
   * - outline of the compact derivative (release 1.3, ``pnc_compact``)
     - die at most 33,547 um2, 1.4:1, starting utilization 65% or more
     - the project's floorplan script; sign-off goal ``die_area_um2``
   * - spare cells (from release 1.1)
     - the 25 planned groups, fixed, tied and open, off the scan chains
     - the project's spare check
   * - clocks of the 1.2 GHz speed grade (release 1.4, ``pnc_fast``), with
       the same uncertainty, OCV and corners
     - ``core_clk`` 833 ps, ``ctrl_clk`` 1,666 ps
     - sign-off timing
   * - macro power in the drop analysis of the speed grade
     - 2.26 mW a 256x128, 3.39 mW a 256x256
     - sign-off ir
   * - outline of the speed grade
     - release 1.2's die (41,934 to 41,935 um2), pins and pin order;
       starting utilization at most 55%
     - the project's floorplan script; sign-off goal ``die_area_um2``
   * - power of the low-power build (release 1.5, ``pnc_lp``) at TT on
       the workload
     - ``power_mw`` at most 46.2 mW; standard cells
       (``power_mw - macro_power_mw``) at most 18.4 mW
     - sign-off goals ``power_mw`` and ``std_cell_power_mw``
   * - idle power of the low-power build
     - standard cells and macros together at most 2.5 mW
     - the project's power script
   * - outline of the low-power build
     - release 1.2's die (41,934 to 41,935 um2), pins and pin order;
       starting utilization 51% to 53%
     - the project's floorplan script; sign-off goal ``die_area_um2``
   * - outline of the five-tap derivative (release 1.6, ``pnc_5tap``)
     - the die frozen at 254.394 x 181.710 um (657 core rows), at most
       50,300 um2; pins frozen in release 1.2's order; starting
       utilization 51% to 53%
     - the project's floorplan script; sign-off goal ``die_area_um2``
   * - cells of the five-tap derivative
     - 128,000 planned, at most 1.5 times that
     - sign-off size
   * - idle power of the five-tap derivative
     - standard cells and macros together at most 2.5 mW
     - the project's power script
   * - clock slew of the five-tap derivative
     - every pin of the clock networks at most 60 ps at SS and at TT
     - the project's clock check
