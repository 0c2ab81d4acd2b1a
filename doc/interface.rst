Hemipode-PNC interface
======================

This document gives what you see at the ports and registers of ``pnc``. The
algorithm and number formats are in the specification (Hemipode-PNC
specification). A link moves a beat in a cycle in which its ``tvalid`` and
``tready`` are both high. No output depends combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - 1.0625 GHz
   * - ``ctrl_clk``
     - in
     - 1
     - 
     - north
     - ``core_clk`` / 2, rising edges on every other ``core_clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - core
     - north
     - synchronous reset, active low, at least 8 ``core_clk`` cycles
   * - ``s_sym_tdata``
     - in
     - 32
     - core
     - west
     - subcarrier: [15:0] I, [31:16] Q
   * - ``s_sym_tuser``
     - in
     - 14
     - core
     - west
     - [0] PTRS (every beat); [1] first symbol of a slot, [5:2] block
       exponent X, [9:6] symbol number in the slot, [13:10] slot number
       (first beat only)
   * - ``s_sym_tlast``
     - in
     - 1
     - core
     - west
     - subcarrier 1,583
   * - ``s_sym_tvalid``, ``s_sym_tready``
     - in, out
     - 1
     - core
     - west
     - handshake
   * - ``s_coef_tdata``
     - in
     - 32
     - core
     - north
     - equalizer coefficient, Q4.12: [15:0] I, [31:16] Q
   * - ``s_coef_tuser``
     - in
     - 4
     - core
     - north
     - slot number of the set (first beat only)
   * - ``s_coef_tlast``
     - in
     - 1
     - core
     - north
     - coefficient 1,583
   * - ``s_coef_tvalid``, ``s_coef_tready``
     - in, out
     - 1
     - core
     - north
     - handshake
   * - ``m_out_tdata``
     - out
     - 64
     - core
     - east
     - two subcarriers, the lower first; each 32 bits are [11:0] I, [23:12]
       Q, [31:24] decision byte
   * - ``m_out_tuser``
     - out
     - 8
     - core
     - east
     - [3:0] symbol number, [7:4] slot number, as received
   * - ``m_out_tlast``
     - out
     - 1
     - core
     - east
     - last beat of a symbol (beat 791)
   * - ``m_out_tvalid``, ``m_out_tready``
     - out, in
     - 1
     - core
     - east
     - handshake
   * - ``s_axi_*``
     - 
     - 
     - ctrl
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``irq``
     - out
     - 1
     - ctrl
     - north
     - level, high while any enabled sticky bit is set
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - 
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - east
     - chain outputs, low until the flow stitches the chains

A symbol is 1,584 beats on ``s_sym_``, a coefficient set 1,584 beats on
``s_coef_``, and a corrected symbol 792 beats on ``m_out_``. Subcarrier 2b is
in ``m_out_tdata[31:0]`` of beat b and subcarrier 2b + 1 in [63:32]. Output
symbols leave in the order in which they started in the lane, which is the
order of arrival.

Symbols and sets
----------------

Frames on ``s_sym_`` and ``s_coef_`` are delimited by ``tlast``. A frame with
``tlast`` on any beat but the 1,584th is dropped whole, and the next beat
starts the next frame. The specification's rules for the symbol queue decide
which set serves a symbol and which symbols are dropped.

The slot number repeats every 16 slots, so the block forgets its set over an
idle gap: 163,840 ``core_clk`` cycles (154.2 us at 1.0625 GHz, 136.5 us at
1.2 GHz, longer than a slot) in which no beat is offered on ``s_sym_``, no set
loads, no symbol waits and the lane is idle. The gap releases the stored set
(``V`` clears and ``s_coef_tready`` can rise; a set that served no symbol
counts as stale), and the next symbol to start is seeded as a slot's first.
A burst that comes back after a gap therefore starts with its own sets,
whatever its slot numbers. A set must not load more than a gap before its
slot's first symbol with nothing in between: offer a slot's set at the
slot's start.

After a frame's ``tlast``, the first beat of the next frame on that stream
is taken at the 9th ``core_clk`` edge after the edge that takes the
``tlast`` at the earliest (the 6th for sets). Otherwise it is taken within 3
cycles of ``tvalid`` rising, given a free buffer (for sets, a clear ``V``).

``s_sym_tready`` is low while the packer's clock gate is closed. The gate
opens in the cycle after ``s_sym_tvalid`` or ``s_coef_tvalid`` is first seen
high, and ``tready`` can rise in the cycle after that. ``s_sym_tready`` is
also low while neither symbol buffer is free. ``s_coef_tready`` is high only
while the store is released (``V`` clear) and the packer's gate is open.

Registers
---------

The register file is on ``ctrl_clk``. Addresses are byte addresses; bits
[1:0] are ignored. A read of a reserved bit gives 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E4301
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_1315
     - [2:0] ``PASS_LIMIT`` (5); [4] ``EARLY_STOP`` (1); [12:8]
       ``STEP_SHIFT`` (19); [19:16] ``REF_EXP`` (0)
   * - 0x008
     - ``PTRS_AMP``
     - RW
     - 0x0000_0B50
     - [14:0] QPSK amplitude A of PTRS subcarriers, in ``z`` LSB (2,896)
   * - 0x00C
     - ``TAPS``
     - RO
     - ``N_TAPS``
     - [2:0] number of ICI taps
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] lane busy (a symbol's passes are running); [1] coefficient set
       valid (``V``); [7:4] the slot number ``T`` of the last good set (kept
       while ``V`` is clear, 0 after reset); [10:8] passes of the last
       completed symbol; [15:12] symbols queued (0 to 2)
   * - 0x014
     - ``ERRORS``
     - W1C
     - 0
     - [0] ``SYM_FRAME``; [1] ``COEF_FRAME``; [2] ``SYM_DROP``; [3]
       ``COEF_STALE``; [4] ``NO_CONVERGE`` (from release 1.2; reserved in
       1.1); [8] ``DONE`` (a symbol completed)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``ERRORS`` bit, same positions; [4] from
       release 1.2, reserved in 1.1
   * - 0x020
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - [15:0] symbols completed, wrapping
   * - 0x024
     - ``SYM_FRAME_COUNT``
     - RO
     - 0
     - [15:0] symbol frames dropped for their length, wrapping
   * - 0x028
     - ``COEF_FRAME_COUNT``
     - RO
     - 0
     - [15:0] coefficient sets dropped for their length, wrapping
   * - 0x02C
     - ``SYM_DROP_COUNT``
     - RO
     - 0
     - [15:0] good symbol frames dropped by the queue rules, wrapping
   * - 0x030
     - ``COEF_STALE_COUNT``
     - RO
     - 0
     - [15:0] good sets discarded before they served a symbol, as older
       than the waiting symbol or over an idle gap, wrapping
   * - 0x034
     - ``LAST_TAP0``
     - RO
     - 0
     - final ``c_0`` of the last completed symbol: [15:0] I, [31:16] Q
   * - 0x038
     - ``TURNAROUND``
     - RO
     - 0
     - [4:0] tap turnaround of the last pass in cycles; [12:8] the largest
       since reset

``irq`` is high while ``ERRORS & IRQ_ENABLE`` is not zero, registered on
``ctrl_clk``. A symbol completes when the lane ends its last pass. That
moment sets ``DONE`` and updates ``SYMBOL_COUNT``, ``LAST_TAP0`` and
``STATUS[10:8]``. ``STATUS[15:12]`` counts the received symbols that wait in
full buffers and have not started.

An event reaches ``ERRORS``, its counter and ``STATUS`` within 10
``core_clk`` cycles of the ``tlast``, or of the start or end of the symbol
ahead, that decides it. A completed symbol's ``DONE``, ``SYMBOL_COUNT``,
``LAST_TAP0``, ``NO_CONVERGE`` and ``STATUS[10:8]`` are set before its first
output beat. A read returns the registers as they stand before the
``ctrl_clk`` edge at which it is taken.

NO_CONVERGE
~~~~~~~~~~~

Release 1.2 adds ``ERRORS[4]`` ``NO_CONVERGE`` and its enable
``IRQ_ENABLE[4]``. Software reads the bit to learn that a symbol ended while
its decisions were still moving, and can then raise ``PASS_LIMIT`` or flag
the slot. In release 1.1 both bits are reserved: they read 0 and ignore
writes. No other register, port or timing changes, and no counter is added.

``NO_CONVERGE`` is set when a symbol completes, its last pass was pass 3 or
later, and that last pass changed at least one decision against the pass
before it. The change count of pass 2 compares the seeded decisions with the
PTRS pass's uncorrected ones, so it says nothing about convergence, and pass
2 never sets the bit. The bit is set at the ``core_clk`` edge that sets
``DONE``. It is sticky and W1C like the other ``ERRORS`` bits: a write to
``ERRORS`` with ``wdata[4]`` and ``wstrb[0]`` high clears it at exactly one
``core_clk`` edge, and a set at that same edge wins. ``IRQ_ENABLE[4]`` is
RW, written with ``wstrb[0]``, and takes effect at once. ``irq`` includes
``NO_CONVERGE & IRQ_ENABLE[4]`` like every other bit.

The outcome by ``PASS_LIMIT`` (the value written; the sequencer reads 0 and
1 as 2, and 6 and 7 as 5). "Changes" is the number of decisions that the
symbol's last pass changed against the pass before it.

.. list-table::
   :header-rows: 1

   * - ``PASS_LIMIT``
     - passes run, ``EARLY_STOP`` = 1
     - passes run, ``EARLY_STOP`` = 0
     - ``NO_CONVERGE``
   * - 0, 1, 2
     - 2
     - 2
     - never set
   * - 3, 4, 5
     - from 3 to the limit: the symbol ends at the first pass of 3 or more
       with no change, or at the limit
     - the limit
     - set when the last pass has changes; with ``EARLY_STOP`` = 1 that
       is only a symbol that reaches the limit with changes
   * - 6, 7
     - as for 5
     - 5
     - as for 5

A symbol that stops early by ``EARLY_STOP`` never sets the bit: its last
pass had no change. With ``EARLY_STOP`` = 0, a symbol that reaches a limit
of 3 or more with changes in its last pass sets it. The capture point of
``PASS_LIMIT`` and ``EARLY_STOP`` is that of the table below: a symbol is
judged with the values that it ran with.

Other cases:

- A W1C write and a set at the same ``core_clk`` edge: the bit stays 1.
  A W1C write with ``wdata[4]`` = 0, or with ``wstrb[0]`` low, leaves it as
  it is.
- Reset: ``NO_CONVERGE`` is 0 from the first ``core_clk`` edge of the
  reset, and ``IRQ_ENABLE[4]`` from the first ``ctrl_clk`` edge of the
  reset. A reset in mid-traffic loses the symbol in flight, so that
  symbol never sets the bit. The bit is 0 after the reset until a symbol
  that started after the reset completes with the condition above.
- The first access after reset: a read of ``ERRORS`` gives 0 in bit 4, a
  write of ``IRQ_ENABLE`` sets or clears bit 4 as written, and a W1C write
  finds the bit already 0.
- ``irq`` follows ``ERRORS & IRQ_ENABLE`` within two ``ctrl_clk`` cycles,
  bit 4 included.

Five taps
~~~~~~~~~

Release 1.6 (level ``pnc_5tap``) is release 1.2's block at ``N_TAPS`` = 5.
Its ports, register map, reset values, capture points and AXI4-Lite
behaviour are release 1.2's. The outcomes below differ.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2, three taps
     - release 1.6, five taps
   * - ``TAPS[2:0]``
     - 3
     - 5
   * - tap offsets j of c_j
     - -1, 0, +1
     - -2, -1, 0, +1, +2
   * - filter window of output k
     - r_(k-1) to r_(k+1)
     - r_(k-2) to r_(k+2)
   * - taps of pass 1, lowest offset first
     - (0, 1, 0)
     - (0, 0, 1, 0, 0)
   * - c_0, read in ``LAST_TAP0`` and held for the next seed
     - the centre tap, index 1 of 0 to 2
     - the centre tap, index 2 of 0 to 4
   * - ``TURNAROUND[4:0]`` after the LMS update of passes 2 to 5
     - 18
     - 19
   * - ``TURNAROUND[4:0]`` after the seed of pass 1
     - 18
     - 18
   * - ``TURNAROUND[12:8]`` after the first LMS update
     - 18
     - 19

A sample outside subcarriers 0 to 1,583 counts as zero in the filter and in
the gradient, so the window of outputs 0, 1, 1,582 and 1,583 holds one or
two zeros. The seed of pass 1 sets c_0 and clears the four other taps,
and every LMS update moves all five taps.

``LAST_TAP0`` reads the centre tap after the last pass of the last completed
symbol, as in release 1.2. The same value is the held c_0. A symbol with no
PTRS subcarrier, or with P = 0, is seeded with it when the last completed
symbol was in the same slot with no idle gap since, and with 1 (0x0000_4000)
at a slot's first symbol, after an idle gap or after reset.

``TURNAROUND`` counts the edge at which the macro samples the address of a
pass's last data word as cycle 1, and holds the cycle in which the tap
registers take the new value. The LMS update waits until the window of
output 1,583 is whole, which at five taps takes one cycle more. The seed
takes the newest sample alone, so its figure does not change. Every symbol
ends with an LMS update, so ``TURNAROUND[4:0]`` reads 19 after a symbol
completes and 18 only while a symbol runs its pass 2. Both fields read 0
from reset until the first tap load. The sequencer's limit stays at 20.

Each pass after the first takes one cycle more than in release 1.2. A
symbol therefore sets ``DONE`` one cycle later for each of its passes after
the first.

Capture points
~~~~~~~~~~~~~~

A configuration field reaches ``core_clk`` at a capture point, and a write
applies to the first symbol that reaches that point after the write
completes (the cycle in which ``bvalid`` rises).

.. list-table::
   :header-rows: 1

   * - field
     - captured
   * - ``REF_EXP``
     - by the packer at each symbol's first beat, and kept with its buffer
   * - ``PASS_LIMIT``, ``EARLY_STOP``, ``STEP_SHIFT``, ``PTRS_AMP``
     - by the sequencer when the lane starts the symbol's pass 1
   * - ``IRQ_ENABLE``
     - at once

With the lane idle, an output buffer free and its set loaded, a symbol's
pass 1 starts at the 8th ``core_clk`` edge after the edge that takes its
``tlast`` beat. A write whose ``bvalid`` rises by the 7th edge applies to
that symbol. Elsewhere, a write that completes within 4 ``core_clk`` cycles
of a capture point may apply to either symbol.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

Every AXI4-Lite output comes from a ``ctrl_clk`` register, and every
AXI4-Lite input is captured only by ``ctrl_clk`` registers.

* A write is taken one cycle after the slave first sees ``awvalid`` and
  ``wvalid`` both high with no write response waiting. ``awready`` and
  ``wready`` are then high together for exactly that one cycle, and the
  master holds both valids through it, as AXI requires. The address and the
  data may arrive in either order.
* ``bvalid`` rises in the cycle after the write is taken and stays high
  until ``bready``. No new write is taken while ``bvalid`` is high.
* A read is taken one cycle after the slave first sees ``arvalid`` high
  with no read response waiting, with ``arready`` high for that cycle.
  ``rvalid`` rises in the next cycle with the data and stays high until
  ``rready``.
* A response counts as waiting until the edge at which it is taken, so the
  next write is taken two ``ctrl_clk`` cycles after the B handshake at the
  earliest, and the next read two cycles after the R handshake.
* ``wstrb`` selects the bytes written. A read-only or reserved bit ignores
  the write.
* An offset that is not in the table answers ``SLVERR`` (``2'b10``) on read
  or write. A read then returns 0 and a write changes nothing. All other
  accesses answer ``OKAY``.
* A read and a write taken in the same cycle are both served. The read
  returns the value from before the write.
* A W1C write to ``ERRORS`` clears its bits at exactly one ``core_clk``
  edge. A bit that the block sets at that same edge stays set.
* A counter that increments while it is read returns the value before or
  after the increment, never a mix of bits.
* ``irq`` is a ``ctrl_clk`` register. It follows ``ERRORS & IRQ_ENABLE``
  within two ``ctrl_clk`` cycles.

Reset
-----

The ``core_clk`` registers are in reset from the first ``core_clk`` edge at
which ``rst_n`` is sampled low to the first edge at which it is sampled
high. The ``ctrl_clk`` registers, the AXI4-Lite port and ``irq`` among them,
are in reset from the first ``ctrl_clk`` edge at which ``rst_n`` is sampled
low to the first at which it is sampled high. A beat or request whose
handshake completes at the first of those edges of its clock is lost with
the reset. In every later cycle of the reset every ``tready``, ``awready``,
``wready`` and ``arready`` is low, and every ``tvalid``, ``bvalid`` and
``rvalid`` is low, so no handshake completes at any later edge of the
reset or at the edge that ends it. After the reset, a stream port takes a
frame as "Symbols and sets" gives. The AXI4-Lite slave sees a request at
each ``ctrl_clk`` edge from the one that ends its reset, and takes it one
cycle after it first sees it, as at any time. A request raised after the
reset is therefore taken at the second ``ctrl_clk`` edge after the reset at
the earliest. ``tlast``, ``bresp``, ``rresp`` and ``irq`` are also reset, so
no control output is unknown after reset. A transaction that the
AXI4-Lite master started before the reset is never answered, so the master
must be reset with the block.
