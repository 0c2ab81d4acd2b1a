handoff-01: hand-off views read by a trial top level
=====================================================

``make handoff`` had built the views, but nothing that an integrator runs
had read them, and ``pnc_func.sdc`` and ``pnc_shift.sdc`` were copies of the
flow's SDC, which sources ``/opt/signoff/sdc.tcl`` for its port budgets. This
run writes constraints that read with the views alone, checks the abstract
against the final DEF, lays out a trial top level from the views, times the
models in it at SS and FF, and shows the checks failing on broken views.

The layout is that of route-02. Every stage stamp agreed with this checkout,
so no stage was rebuilt. The GDS was streamed again from the same DEF,
because ``flow/gds.py`` was newer than it (74,404,046 bytes, as before).

Commands::

    make handoff THREADS=3            # 6 min 18 s; runs the three below
    make handoff-sdc THREADS=3        # constraints, 8 OpenSTA sessions
    make handoff-trial THREADS=3      # abstract, trial layout, models
    make handoff-faults THREADS=3     # broken abstract and model

Constraints
-----------

Each mode's SDC is now written by OpenSTA's ``write_sdc`` from the final
netlist and its parasitics at SS, after the flow's SDC has been read with the
tree built. ``at_mean_arrival`` resolves there to the port register nearest
the mean arrival, and the written SDC names that register as the
``-reference_pin`` of every port delay. The file holds the clocks, the 28, 56
and 8 ps uncertainties, the 20 ps allowance between the clocks (76, 48 and
28 ps between them), the 5% derates with 10% on the SRAMs, the BUFx4 drivers,
the 10 fF loads and the port budgets. A header names the reference pins and
``set_units -time ps -capacitance fF``. Nothing in it is sourced.

.. list-table::
   :header-rows: 1

   * - mode
     - reference for ``core_clk``
     - reference for ``ctrl_clk``
   * - func
     - ``u_packer.coef_in_data[21]$_DFF_P_/CLK``, 213.5 ps at SS
     - ``u_regs.s_axi_rdata[23]$_SDFFE_PP0P_/CLK``, 226.1 ps at SS
   * - shift
     - ``u_seq.fill_buffer$_SDFFE_PP0P_/CLK``, 222.8 ps at SS
     - ``u_regs.s_axi_rdata[23]$_SDFFE_PP0P_/CLK``, 226.1 ps at SS

A fresh OpenSTA session reads ``pnc.v``, the kit's Liberty, the fakeram
Liberty, ``pnc_ss.spef`` or ``pnc_ff.spef`` and the hand-off SDC, and records
the worst setup and hold slack of every port and clock. The same is recorded
with the flow's SDC. No warning came while either hand-off SDC was read.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup, ``core_clk`` / ``ctrl_clk`` (ps)
     - worst hold, ``core_clk`` / ``ctrl_clk`` (ps)
     - largest port difference from the flow's SDC (ps)
   * - func, SS
     - 16.5 / 43.8
     - 26.8 / 33.5
     - 0.000
   * - func, FF
     - 218.6 / 203.9
     - 8.7 / 11.8
     - 0.798
   * - shift, SS
     - 7,629.5 / 7,406.2
     - 35.5 / 33.5
     - 0.000
   * - shift, FF
     - 7,781.0 / 7,665.5
     - 14.1 / 11.8
     - 0.695

At SS the slack of all 308 ports and clocks is equal to the flow's. At FF
the flow's SDC picks the registers nearest the mean arrival at FF, so the
hand-off SDC's budgets, which hold the SS choice, differ by up to 0.8 ps.
The worst slack does not move.

These figures come from the flow's extraction, which the views carry.
Sign-off extracts its own parasitics, and gave +25.3 ps of setup at SS and
+8.5 ps of hold at FF on this layout.

Abstract
--------

``flow/check/abstract.py`` compares ``pnc.lef`` with ``6_final.def``::

    abstract: LEF size 242.298 by 173.070 um, DEF die 242.298 by 173.070 um
    abstract: 308 pins in the LEF, 308 in the DEF
    abstract: compared 534 pin shapes
    abstract: pin layers M4, M5, M7; obstruction layers M1, M2, M3, M4, M5, M6, M7
    abstract: VDD has 114 shapes on M7
    abstract: VSS has 114 shapes on M7
    abstract: build/pnc/handoff/pnc.lef matches build/pnc/6_final.def

Names, directions, uses, layers and rectangles of every pin are equal.

Trial top level
---------------

``flow/trial_netlist.py`` reads the ports of ``pnc.v`` and writes
``pnc_trial``: one ``pnc`` and one DFFHQNx1 on each of its 304 signal ports.
The 170 registers that drive inputs have their D tied low by a TIELOx1. The
AXI4-Lite registers and ``irq`` are on ``ctrl_clk``, all others on
``core_clk``. ``flow/trial.tcl`` reads the seven-layer technology LEF, the
kit's cell LEFs, ``pnc.lef`` and ``pnc_ss.lib``, and takes the clocks,
uncertainties and global derates from ``pnc_func.sdc``. The block sits at
(17.28, 17.28) um in a die of 276.912 x 207.9 um, a multiple of every track
pitch, so its pins fall on the top's tracks.

::

    check: PASS trial pins: abstract and model name the same 306 signal pins
    check: PASS trial clocks: 2 create_clock and 2 set_timing_derate lines
    trial: core_clk at pnc, 21.8 ps latency, 27.0 ps slew
    trial: ctrl_clk at pnc, 13.5 ps latency, 12.6 ps slew
    check: PASS trial wiring: 0 opens or dead ends
    check: PASS trial router rules: no violation
    check: PASS trial block pins: every signal pin of pnc has a wire
    check: PASS trial stack: routing layers M1, M2, M3, M4, M5, M6, M7

The router's violations went from 3 to 2 to 0, for 4,404 um of wire on M2
to M7 and none on M1 beyond pin access. The tree builder took the model's
clock tree path (211 ps for ``core_clk`` and 227 ps for ``ctrl_clk`` at SS)
as the block's insertion delay. It reported latencies of 24.5 to 238.9 ps on
``core_clk`` and 16.2 to 252.2 ps on ``ctrl_clk``, with the block's clock
pins at 21.8 and 13.5 ps and the port registers later. That balance is needed, because the models' hold times at
the inputs are 48 to 176 ps at SS and 38 to 104 ps at FF after the clock at
the block's pin.

Timed in OpenSTA on the trial's extracted parasitics, with ``pnc_ss.lib`` at
SS and ``pnc_ff.lib`` at FF and the SS tree at both::

    trial: SS, worst setup 476.6 ps, worst hold 59.1 ps
    trial: FF, worst setup 665.5 ps, worst hold 24.4 ps

Model against the block
-----------------------

For each input pin of ``pnc`` the trial reads the model's setup and hold
time at the slews that the trial gives it, for each data edge and clock. For
each output it reads the clock-to-output as the arrival at the pin less the
arrival at the block's clock pin, late and early. The block side is timed in
the layout tool on ``6_final.odb`` and its SPEF, with the func SDC without
drivers from which the models were written, and with the trial's slews at
the clock and data pins and its loads on the outputs (1.1 to 2.0 fF). There
setup is the port-to-register delay plus the setup time less the capture
clock's latency, and hold is the capture latency plus the hold time less the
shortest delay. All 1,144 figures of each corner are compared, and each must
agree within 3 ps.

Each cell is block / model in ps: the largest setup and hold, the longest
late and the shortest early clock-to-output of the group. ``s_sym_`` and
``s_coef_`` include their ``tready`` outputs, ``m_out_`` its ``tready``
input, and scan holds ``scan_in``, ``scan_en`` and ``scan_out``.

SS:

.. list-table::
   :header-rows: 1

   * - ports
     - setup
     - hold
     - clock to output, late
     - clock to output, early
     - largest difference
   * - ``s_sym_``
     - 111.1 / 111.3
     - 100.6 / 100.3
     - 523.3 / 522.6
     - 334.6 / 333.3
     - 1.42
   * - ``s_coef_``
     - 109.3 / 109.5
     - 103.7 / 103.4
     - 479.5 / 479.1
     - 318.6 / 317.6
     - 1.06
   * - ``m_out_``
     - 158.7 / 159.0
     - 88.3 / 88.0
     - 386.6 / 386.0
     - 296.1 / 294.6
     - 1.58
   * - ``s_axi_`` and ``irq``
     - 331.9 / 331.9
     - 175.9 / 175.9
     - 408.5 / 408.4
     - 309.7 / 309.2
     - 1.02
   * - scan
     - 171.2 / 171.4
     - 125.5 / 125.1
     - 427.4 / 427.0
     - 291.1 / 289.7
     - 1.58
   * - ``rst_n``
     - 156.2 / 156.4
     - 123.0 / 122.7
     - none
     - none
     - 0.35

FF:

.. list-table::
   :header-rows: 1

   * - ports
     - setup
     - hold
     - clock to output, late
     - clock to output, early
     - largest difference
   * - ``s_sym_``
     - 54.2 / 54.1
     - 73.3 / 73.3
     - 288.5 / 288.3
     - 192.0 / 191.4
     - 0.62
   * - ``s_coef_``
     - 41.5 / 41.4
     - 71.3 / 71.3
     - 266.9 / 266.9
     - 179.5 / 179.0
     - 0.48
   * - ``m_out_``
     - 73.6 / 73.6
     - 62.6 / 62.6
     - 217.0 / 217.0
     - 166.6 / 165.9
     - 0.69
   * - ``s_axi_`` and ``irq``
     - 170.1 / 170.1
     - 104.0 / 104.0
     - 227.0 / 226.9
     - 177.3 / 176.9
     - 0.63
   * - scan
     - 94.5 / 94.4
     - 81.8 / 81.8
     - 238.7 / 238.4
     - 166.0 / 165.3
     - 0.90
   * - ``rst_n``
     - 82.0 / 81.9
     - 76.7 / 76.7
     - none
     - none
     - 0.11

The largest difference is 1.58 ps at SS and 0.90 ps at FF. The model's early
clock-to-output lies 0.3 to 1.6 ps under the block's in every group; the
cause was not isolated. The models hold their setup and hold times with the
block's derates in them, and their delays without, so the top's own 5%
derate applies to their clock-to-output as it did inside the block.

Failure on broken views
-----------------------

``make handoff-faults`` removes the pin ``s_sym_tdata[0]`` from a copy of
``pnc.lef`` and that pin's ``setup_rising`` group from a copy of
``pnc_ss.lib``. The target fails unless each check fails for that pin::

    abstract: FAIL the LEF lacks the pins s_sym_tdata[0]
    handoff-faults: the abstract check failed on the LEF without s_sym_tdata[0]
    check: FAIL trial pins: only in one of abstract and model: s_sym_tdata[0]
    handoff-faults: the trial failed on the LEF without s_sym_tdata[0]
    model: FAIL s_sym_tdata[0] setup core_clk fall: the block has a path, the model no arc
    model: FAIL s_sym_tdata[0] setup core_clk rise: the block has a path, the model no arc
    handoff-faults: the model check failed on the SS model without one arc

The layout tool linked the trial against the broken LEF without an error
and left the pin's net unconnected, which is why the trial compares the
abstract's pins with the model's.

The other new checks were seen to fail by hand, on copies outside the
build. The hand-off SDC without the driver of ``s_sym_tdata[3]``::

    sdc: func at slow, SDC without one driver, 308 ports and clocks, largest difference 4.962 ps (at most 0.001 ps)
    sdc: FAIL s_sym_tdata[3] setup: 334.802 ps with the flow's SDC, 339.764 ps with the hand-off SDC

The hand-off SDC with a load on a port that ``pnc`` lacks::

    Warning 366: pnc_func.sdc line 967, port 's_sym_tdata[32]' not found.
    handoff-sdc: pnc_func.sdc does not read cleanly

The routed trial with the wire of ``s_sym_tdata[3]`` removed::

    check: FAIL trial wiring: 1 opens or dead ends
    check: FAIL trial block pins: no wire on s_sym_tdata[3]

Timers
------

The SDC check runs in OpenSTA, as sign-off's timing does. The layout tool
and OpenSTA time a port delay with a reference pin differently. On the setup
path to ``irq`` the layout tool took the reference pin's early arrival and
credited 23.4 ps of common clock path, while OpenSTA took its late arrival
and credited none. Read with the same constraints at SS, the ``core_clk``
outputs had 29.4 to 29.6 ps more setup and hold slack in OpenSTA and the
``ctrl_clk`` outputs 5.2 ps more, and some AXI4-Lite inputs up to 19.5 ps more
hold slack. The models are written and checked in the layout tool, so that
difference does not enter their comparison.

Estimates and what was not checked
----------------------------------

* The fakeram macros have a typical view only. The SS and FF models time
  the paths through them on that view with the 10% derate, so those
  figures are estimates.
* ``pnc_ss.spef`` and ``pnc_ff.spef`` are one extraction, since the derived
  rules hold one RC model.
* ``pnc_tt.lib`` was written but not timed in the trial. The models are of
  the func mode alone.
* The trial routes no power grid, and its GDS was not streamed or checked
  by DRC. Its clock tree was built at SS and only timed at FF.
