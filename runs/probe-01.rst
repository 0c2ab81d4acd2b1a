probe-01: cycle figures of the interface document and the specification
========================================================================

The cycle probes measured, on the RTL, the port timing that the interface
document and the specification state in "Symbols and sets", "Registers",
"NO_CONVERGE", "Capture points", "AXI4-Lite behaviour", "Reset", "Symbol
queue and coefficient store", "Buffers and throughput" and the tap
turnaround. No layout ran.

What ran
--------

At commit 527b048, on release 1.2 with the idle-gap mend (three taps,
``build/pnc_eco1/src``) and release 1.6 (five taps,
``build/pnc_5tap/src``):

- ``make probe`` (``tests/probe``): every figure below was the same on
  both releases unless the five-tap figure is given in parentheses. Both
  runs ended with ``PROBE DONE``, after 1,770,067 and 1,770,433 core
  edges.
- ``make probe-slot`` (``tests/probe_slot``): three slots of 14 symbols,
  a first beat every 9,478 cycles, on both releases, at ``EARLY_STOP`` 1
  and 0 (``PASS_LIMIT`` 5), with each slot's set offered 0, 1,585 and 9,478
  cycles after the slot's first beat. All twelve cases and both watchdog
  checks passed (``PROBE PASS``): no symbol dropped, no set stale, every
  decision as expected, every first beat offered on its cycle.

Edges are ``core_clk`` rising edges. T is the edge that takes a frame's
``tlast`` beat.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - measured
   * - reset starting between two ``ctrl_clk`` edges
     - the AXI4-Lite outputs and ``irq`` are reset at the next ``ctrl_clk``
       edge; a write and a read whose handshakes complete there get no
       response
   * - first request after the ``ctrl_clk`` reset
     - raised after the edge that ends it: taken at the second ``ctrl_clk``
       edge after it; held through the reset: taken at the first
   * - B or R handshake to the next write or read handshake
     - 2 ``ctrl_clk`` cycles
   * - T to pass 1's start, lane idle, set loaded, output buffer free
     - 8 edges
   * - latest ``bvalid`` of a ``CONFIG`` write that applies to that symbol
     - T + 7; at T + 8 and later it applies to the next
   * - ``STATUS`` with a symbol waiting for an output buffer
     - busy 0, ``V`` 1, queued 1
   * - ``STATUS[7:4]`` after the set is released, after reset
     - 3 (the released set's slot), 0
   * - first read that returns ``SYM_FRAME``, ``COEF_FRAME``, ``SYM_DROP``
       (rule 3), bit and counter alike
     - T + 8, T + 5, T + 10
   * - first read that returns ``SYM_DROP`` of a symbol judged when the
       symbol ahead starts (rule 2)
     - 3 edges after that symbol's pass 1 starts
   * - first read that returns ``STATUS[1]`` clear when the store is
       released at the end of the symbol ahead (rule 4)
     - 3 edges after that symbol's ``DONE``
   * - completion fields against the first output beat
     - ``DONE``, ``NO_CONVERGE``, ``SYMBOL_COUNT``, ``LAST_TAP0`` readable
       5 edges, ``STATUS[10:8]`` 6 edges, before ``m_out_tvalid`` rises
   * - next frame's first beat after T
     - T + 9 for symbols, T + 6 for sets
   * - first beat after ``tvalid`` rises
     - 2 edges with the packer's clock gate open, 3 with it closed
   * - head with ``F`` = 0 against a good set ending d edges after its
       ``tlast``
     - served for d up to +3, dropped from +4
   * - head with ``F`` = 1 against a bad set ending d edges after its
       ``tlast``
     - waits for d up to +3, dropped from +4
   * - pass cost, ``PASS_LIMIT`` 5, ``EARLY_STOP`` 0
     - 1,601 cycles (pass 1 1,601, passes 2 to 5 1,602)
   * - symbol of five passes
     - 8,005 cycles from pass 1 to ``DONE`` (8,009); 8,007 to the next
       symbol's pass 1 (8,011)
   * - 14-symbol slot, back to back, one set
     - 114,486 cycles from its first beat to its last output beat
       (114,542), 8,177 (8,181) a symbol
   * - slot-first symbol at the symbol rate, set offered by its ``tlast``
     - pass 1 starts 1,599 edges after T, against 8 for other symbols; the
       store is released 8 edges after T; the FFT waits 2 cycles a frame
       at most
   * - set offered one symbol period after the slot's first beat
     - the slot's first symbol waits for it; at ``EARLY_STOP`` 0 the
       slot's third symbol finds both buffers full and ``s_sym_tready``
       stays low for 121 cycles (125); at ``EARLY_STOP`` 1 the FFT waits 2
       cycles at most

The store releases a slot's old set only once the new slot's first symbol
is whole: even when the lane finished the previous slot 120 cycles after
that symbol's first beat (five passes), or 3,082 cycles before it (three
passes, ``EARLY_STOP`` 1), the release comes at T + 8, and the load of
1,584 beats then delays that symbol. The documents give the measured
figures: the pass cost with its five-tap exception, the slot time as a
difference of edge numbers (as the bench's throughput figure counts it),
the first beat of the next frame at T + 9 (T + 6 for sets), the first
AXI4-Lite request taken one cycle after the slave first sees it, and the
slot-first symbol's wait of 1,599 cycles from its ``tlast``.

Limits of the probes
--------------------

- The stimulus is a synthetic signal: 256-QAM at slicer centres, QPSK PTRS
  on every 24th subcarrier, unit coefficients. Timing does not depend on
  the data except through ``EARLY_STOP``; with this signal every symbol
  stops after 3 passes at ``EARLY_STOP`` 1.
- Pass starts, ``DONE``, the lane state and the store's release are read
  inside ``pnc_seq`` to place events; each figure about a port is stated in
  port events.
- The probes hold no expected values. They are measurements, not tests,
  and are not in ``make ci``.
