Hemipode-PNC integration notes
==============================

These notes are for the modem integrator who places ``pnc`` four times, one
instance per component carrier. The block's ports, registers and timing rules
are in the interface document (Hemipode-PNC interface). Its algorithm and
physical plan are in the specification (Hemipode-PNC specification).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/pnc/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - routed layout
     - ``pnc.gds``, with no shape above M7
   * - abstract
     - ``pnc.lef``
   * - timing models
     - ``pnc_ss.lib``, ``pnc_ff.lib``, ``pnc_tt.lib``, each written in a
       session of its own corner
   * - netlist
     - ``pnc.v``
   * - parasitics
     - ``pnc_ss.spef``, ``pnc_ff.spef``
   * - constraints
     - ``pnc_func.sdc``, ``pnc_shift.sdc``
   * - pin order
     - ``pnc_pins.csv`` (port, direction, edge, layer, x, y)

The two SPEF files are the same extraction, since the kit has one set of RC
rules for every corner. The abstract blocks M1 to M7 over the whole die, so
the top level routes no signal across the block and reaches its pins at the
edges. The top's bumps feed the block's M7 power pins directly.

The seven-layer technology is derived from the installed ASAP7 kit by
``make stack``, which removes M8, M9, V7 and V8 with every via and via rule
that uses them. Use the same scripts (``flow/kit/``) at the top level so that
both levels read one stack.

Clocks and reset
----------------

``ctrl_clk`` must be ``core_clk`` divided by two, with its rising edges on
every other rising edge of ``core_clk``. The skew between the ``core_clk``
and ``ctrl_clk`` ports must stay within 20 ps at every corner, since the
block's constraints allow exactly that much between the clocks. Check it in
the top's flat timing.

``rst_n`` is synchronous to ``core_clk`` and must be held low for at least 8
``core_clk`` cycles. The AXI4-Lite master must be reset with the block,
because a reset abandons a transaction in progress.

Streams
-------

The FFT must mark the first symbol of a slot in ``s_sym_tuser[1]`` and give
every symbol its slot and symbol numbers. The channel estimator must tag each
coefficient set with its slot number and offer it no later than the end of
that slot's first symbol. A set that is offered later delays the whole slot.
An estimator that needs pilots from inside the slot before it can offer the
set will stall the symbol stream, because the block holds at most two
received symbols.

The demapper receives the slot and symbol numbers of each output symbol on
``m_out_tuser``, so it can see which symbols were dropped.

Power
-----

The block's power pins are on M7. The top level's bump array has a 60 um
pitch, VDD and VSS in a checkerboard, with a bump centre at the block's
lower-left corner. Each bump feeds every M7 strap of its rail that runs under
its 16 um pad. The block's static drop limit of 3% per rail assumes that
feed. At the top level the block's drop adds to the drop of the top's own
grid, so the two must be budgeted together.
