release-1.4: the release run
============================

Release 1.4 is commit de66def: the 1.2 GHz speed grade, level
``pnc_fast``, with release 1.2's function on release 1.2's outline, pins
and feed, beside releases 1.1 (``pnc``), 1.2 (``pnc_eco1``) and 1.3
(``pnc_compact``). The run had the locked limits beside the clone, because
sign-off's ``lock`` check compares the project's copies of the limits with
them. From a clean clone of that commit, with ``build/`` linked to an empty
folder, the release run was::

    make signoff THREADS=8     # 110 min 18 s: pnc, pnc_eco1, pnc_compact and pnc_fast, each flow, the project's checks and the whole sign-off
    make handoff THREADS=8     # 14 min 58 s: release 1.2's views, then release 1.3's, then release 1.4's

Repeatability at ``THREADS=8``: the base's final DEF has release 1.1's md5
666ce812639173646e41265b121992fe, the ECO's release 1.2's
351d6384ffb352518f2d5823905bfa9e, the derivative's release 1.3's
8a114ef9c9391e39c0482537edac7c74, and the grade's equals fast-04's,
2ee2cbb282bd8ae5970cfbdae6bdad85.

Level ``pnc_fast``'s figures in ``runs/signoff.csv`` come from the
``--record`` run of fast-04 on the same layout, before the release commit.

Verdicts
--------

::

    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Level ``pnc_fast`` (release 1.4)::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed

The goals: ``bench_symbol_cycles`` 8,177 (at most 9,478),
``macro_area_um2`` 14,013 (at least 14,012), ``die_area_um2`` 41,935
(41,934 to 41,935). The bench's twelve runs pass at 833 ps, and its
``clock`` items confirm that they applied 0.833 and 1.666 ns. ``equiv``
proves 118 of 118 outputs, 5,030 of 5,030 registers' next states, clocks
and resets, and 1,368 of 1,368 macro inputs against the grade's synthesis.

No level is signed off. The open rows are ``pnc:mutants:all``,
``pnc_eco1:mutants:all``, ``pnc_compact:mutants:all`` and
``pnc_fast:mutants:all``, whose reasons start with ``tool:``: 25 of 30
caught against 26 (20 of 20 in control), the same five survivors (6, 9,
10, 15, 25) on every level.

Releases 1.2 and 1.4 side by side
---------------------------------

From this run: sign-off's figures, the project's checks (``make
check-final`` with ``LEVEL=pnc_fast``, ``make check-eco1``), the cell
counts of the synthesis, and the clock buffers counted as the BUF cells
that drive a net the final DEF marks ``USE CLOCK``.

Note added in release 1.5: on these layouts this count equals that of the
rule that every release record uses from release 1.5 on (``make
clock-buffers``, ``flow/check/clock_buffers.py``: buffers and inverters on
the network traced from the clock ports through the clock gates), 303 for
release 1.2 and 319 for release 1.4. Release 1.3's record counted the
builder's ``clkbuf_*`` cells alone (297 for release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``pnc_eco1``)
     - release 1.4 (``pnc_fast``)
   * - ``core_clk``, ``ctrl_clk``
     - 941 ps (1.0625 GHz), 1,882 ps
     - 833 ps (1.2 GHz), 1,666 ps
   * - setup at SS (func), worst path
     - +37.7 ps, ``u_ptrs.step[3]`` to ``u_ptrs.y[45]``
     - +44.1 ps, ``u_ptrs.product_i[0]`` to ``u_ptrs.sum_i[39]``
   * - setup at FF (func), worst path
     - +209.7 ps, ``rst_n`` to ``u_regs.s_axi_rdata[4]``
     - +172.5 ps, ``scan_en`` to ``u_regs.early_stop`` (SE)
   * - hold at SS, worst path
     - +26.5 ps, ``u_lane.out_wdata[241]`` to ``u_lane.out_wdata[177]`` (SI)
     - +18.4 ps, ``s_axi_rready`` to ``u_regs.s_axi_rvalid``
   * - hold at FF, worst path
     - +7.9 ps, ``u_lane.sample_line[4][22]`` to ``u_lane.sample_line[3][21]`` (SI)
     - +6.3 ps, ``s_axi_rready`` to ``u_regs.s_axi_rvalid``
   * - setup at SS in shift
     - +7.42 ns
     - +7.53 ns
   * - cells from synthesis; placed (taps and fill aside)
     - 47,756 (release 1.1's synthesis, whose cells the ECO keeps); 57,012
     - 47,072; 56,287
   * - SLVT share
     - 0.8% (466 of 57,012)
     - 20.6% (11,588 of 56,287); 14.9% of the synthesis
   * - cell area; utilization at start (spares aside / with)
     - 7,869.7 um2; 51.98% / 52.31%
     - 7,841.3 um2; 52.04% / 52.37%
   * - wire, vias
     - 400,129 um, 523,170
     - 395,361 um, 519,936
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - clock skew, port skew (sign-off, SS)
     - 29.6 ps, 16.1 ps (bound 47.05 ps)
     - 24.8 ps, 16.0 ps (bound 41.65 ps)
   * - clock buffers
     - 303 (139 BUFx4, 126 BUFx12f, 38 BUFx8)
     - 319 (195 BUFx12f, 94 BUFx4, 30 BUFx8)
   * - power at TT, workload; leakage
     - 61.66 mW; 1.106 mW
     - 69.74 mW; 1.223 mW
   * - idle over full-load standard-cell power
     - 4.33% (0.868 / 20.078 mW)
     - 4.84% (1.108 / 22.900 mW) on the bench; 5.43% estimated at the
       1.2 GHz line rate
   * - static drop VDD / VSS
     - 2.36% at u_c0.u_ram (101.8, 44.1) / 2.40% at u_sb1.u_ram (82.9, 44.1)
     - 2.67% at u_c0.u_ram (101.8, 44.1) / 2.71% at u_sb1.u_ram (82.9, 44.1)
   * - DRC markers beyond the stock classes
     - 0 (90 of 450 windows)
     - 0 (90 of 450 windows)

The grade's power at TT rises by 13.1%, as the clock by 12.9%; its leakage
by 10.6% with 20.6% of its cells in SLVT. The drop rises by 0.31% on both
rails, where the specification's estimate gave about 2.7%.

Hand-off
--------

``make handoff`` rebuilt release 1.2's and release 1.3's views as
released: 1.2's LEF and pin order equal 1.1's, its models lie within
1.28 ps of the block at SS and 1.12 ps at FF, and its input hold range is
59.7 to 173.6 ps at SS; 1.3's models lie within 0.61 and 0.63 ps, with an
input hold range of 17.5 to 162.6 ps at SS.

Release 1.4's views in ``build/pnc_fast/handoff/``:

- ``pnc.lef`` and ``pnc_pins.csv`` equal the base's, and so release 1.2's
  (``handoff-base``).
- The SDC reads back with the views alone within 0.001 ps at SS and within
  the measured reference-pin distance at FF (1.283 ps in func, 0.943 ps in
  shift).
- The trial top level, clocked at 1.2 GHz from the grade's ``pnc_func.sdc``,
  routes clean and times +424.7 ps setup and +37.6 ps hold at SS, +23.0 ps
  hold at FF. The models' 1,144 figures lie within 0.75 ps of the block's
  timing at SS and 0.45 ps at FF (at most 3.0 ps).
- The input hold range is 82.7 to 204.5 ps at SS and 57.7 to 124.5 ps at
  FF, both ends on AXI4-Lite inputs (``s_axi_awaddr[3]``, ``s_axi_rready``).
- The fault runs fail as required: the abstract check and the trial on a
  LEF without ``s_sym_tdata[0]``, the model check on the SS model without
  that pin's setup arc.

CI
--

``.ci/run`` from a clean clone of de66def with an empty ``HOME`` passed in
13 min 42 s (8 threads), beside this run's sign-off. ``make ci-fast`` ran
the grade's four-state reset check, flow to placement, floorplan check
(with the netlist one point over 55% caught at 56.00%), scan flush,
``signoff run --early`` and the placed netlist's proof.
