release-1.5: the release run
============================

Release 1.5 is commit 5ebc7d0: the low-power build, level ``pnc_lp``, with
release 1.2's function, clocks, outline, pins and feed, beside releases
1.1 (``pnc``), 1.2 (``pnc_eco1``), 1.3 (``pnc_compact``) and 1.4
(``pnc_fast``). The run had the locked limits beside the clone, because
sign-off's ``lock`` check compares the project's copies of the limits with
them. From a clean clone of that commit, with ``build/`` linked to an empty
folder, the release run was::

    make signoff THREADS=8                          # 155 min 59 s: the five levels, each flow, the project's checks and the whole sign-off
    make handoff-level THREADS=4                    # 7 min 39 s: release 1.2's views
    make LEVEL=pnc_compact handoff-level THREADS=4  # 6 min 54 s: release 1.3's views
    make LEVEL=pnc_fast handoff-level THREADS=4     # 6 min 50 s: release 1.4's views
    make LEVEL=pnc_lp handoff-level THREADS=4       # 7 min 2 s: release 1.5's views

These four hand-off targets are the four parts of ``make handoff``. They
ran one after another beside the sign-off, each once its level's layout
was built, so that the sign-off and the hand-off never built the same
level at once.

Repeatability at ``THREADS=8``: the base's final DEF has release 1.1's md5
666ce812639173646e41265b121992fe, the ECO's release 1.2's
351d6384ffb352518f2d5823905bfa9e, the derivative's release 1.3's
8a114ef9c9391e39c0482537edac7c74 and the grade's release 1.4's
2ee2cbb282bd8ae5970cfbdae6bdad85; the low-power build's equals lp-04's,
c889eecf37d506c92944b9b19557e157.

Verdicts
--------

::

    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Level ``pnc_lp`` is signed off. Its ``record`` check compared the run's 18
figures with those that lp-04's ``--record`` run wrote to
``runs/signoff.csv`` and passed. Its goals: ``power_mw`` 37.09 mW (at most
46.2), ``std_cell_power_mw`` 16.01 mW (at most 18.4),
``bench_symbol_cycles`` 8,177, ``macro_area_um2`` 14,013 and
``die_area_um2`` 41,935. ``mutants``: 26 of 30 (1 set aside by rule: a
macro gate's test enable stuck at 0, which changes scan mode only), 20 of
20 in control. ``equiv`` proves 118 of 118 outputs, 5,040 of 5,040
registers' next states and 1,368 of 1,368 macro inputs against the level's
synthesis, in which each macro is clocked through its gate.

The other four levels stay open on their ``mutants:all`` rows, whose
reasons start with ``tool:``, as in release 1.4's run.

Releases 1.2 and 1.5 side by side
---------------------------------

From this run: sign-off's figures, the project's checks (``make
check-final`` with ``LEVEL=pnc_lp``, ``make check-eco1``), the power of
each instance in sign-off's ``power/instances.tsv`` grouped by the first
name component (top-level cells by the name the flow gave them), and the
clock buffers counted by the one rule of ``make clock-buffers``: buffers
and inverters on the network traced from the clock ports through the clock
gates, gates counted apart.

Power at TT on the workload (mW; a macro row is that macro's Liberty
power)::

    part                         release 1.2  release 1.5
    macros, assumed                 18.000    18.000
    macros, Liberty                 24.277     3.079
    standard cells                  19.381    16.007
    power_mw                        61.659    37.087

    clock                            2.360     2.127
    sequential                       4.767     4.355
    combinational                   12.255     9.525
    leakage, all (macros 1.031)      1.106     1.110

    u_lane                          14.154    11.788
    clock trees                      2.031     1.662
    timing repair                    1.632     1.493
    hold buffers                     0.235     0.283
    u_packer                         0.244     0.244
    u_status                         0.075     0.116
    other top-level cells            0.106     0.096
    u_drain                          0.114     0.082
    u_tapupd                         0.067     0.067
    u_seq                            0.057     0.057
    u_regs                           0.055     0.056
    u_ptrs                           0.594     0.038
    SRAM gates and wrappers          0.004     0.019
    unit clock gates                 0.014     0.006

    macro u_c0                       3.040     0.448
    macro u_c1                       3.033     0.448
    macro u_o0                       3.117     0.668
    macro u_o1                       3.011     0.234
    macro u_sa0                      3.021     0.322
    macro u_sa1                      3.020     0.320
    macro u_sb0                      3.017     0.320
    macro u_sb1                      3.019     0.319

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``pnc_eco1``)
     - release 1.5 (``pnc_lp``)
   * - idle power, standard cells and macros (the project's measure)
     - 0.868 + 23.900 = 24.77 mW
     - 0.671 + 1.031 = 1.70 mW (target 2.5 mW; 4.58 mW with u_o0's gate
       enable tied high, which fails)
   * - idle over full-load standard-cell power
     - 4.33% (0.868 / 20.078 mW)
     - 3.98% (0.671 / 16.857 mW)
   * - setup at SS (func), worst path
     - +37.7 ps, ``u_ptrs.step[3]`` to ``u_ptrs.y[45]``
     - +22.6 ps, ``u_lane.accumulator_i[1][0]`` to
       ``u_lane.accumulator_i[1][43]``
   * - setup at FF (func), worst path
     - +209.7 ps, ``rst_n`` to ``u_regs.s_axi_rdata[4]``
     - +205.9 ps, ``scan_en`` to ``u_regs.s_axi_rdata[21]`` (SE)
   * - hold at SS, worst path
     - +26.5 ps, ``u_lane.out_wdata[241]`` to ``u_lane.out_wdata[177]`` (SI)
     - +19.6 ps, ``s_axi_wvalid`` to ``u_regs.s_axi_awready``
   * - hold at FF, worst path
     - +7.9 ps, ``u_lane.sample_line[4][22]`` to ``u_lane.sample_line[3][21]`` (SI)
     - +5.3 ps, ``s_axi_wvalid`` to ``u_regs.s_axi_awready``
   * - setup at SS in shift
     - +7.42 ns
     - +7.43 ns
   * - cells from synthesis; placed (taps and fill aside)
     - 47,768 (the reference netlist of the ECO); 57,012
     - 47,523; 58,846
   * - SLVT share
     - 0.8% (466 of 57,012)
     - 0.8% (483 of 58,846)
   * - cell area; utilization at start (spares aside / with)
     - 7,869.7 um2; 51.98% / 52.31%
     - 8,017.3 um2; 51.96% / 52.28%
   * - wire, vias
     - 400,129 um, 523,170
     - 406,936 um, 537,105
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - clock skew, port skew (sign-off, SS)
     - 29.6 ps, 16.1 ps (bound 47.05 ps)
     - 42.8 ps, 21.8 ps (bound 47.05 ps)
   * - clock buffers; clock gates
     - 303 (139 BUFx4, 126 BUFx12f, 38 BUFx8); 428
     - 334 (144 BUFx6f, 118 BUFx4, 52 BUFx8, 20 BUFx12f); 489 (351 ICGx2,
       68 ICGx1, 57 ICGx3, 9 ICGx5, 4 ICGx4)
   * - clock pin slew (project's check)
     - 40.9 ps at TT, 60.8 ps at SS
     - 48.2 ps at TT, 72.1 ps at SS, both at ``u_sb0.u_gate.u_icg/GCLK``
       (the gate's output into its macro's clock pin)
   * - static drop VDD / VSS
     - 2.36% at u_c0.u_ram (101.8, 44.1) / 2.40% at u_sb1.u_ram (82.9, 44.1)
     - 1.46% at clkbuf_leaf_74__2702_ (90.6, 136.4) / 1.51% at
       u_lane._33539_ (102.0, 134.5)
   * - mutants
     - 25 of 30 (open, ``tool:`` row); 20 of 20
     - 26 of 30 (1 set aside); 20 of 20
   * - DRC markers beyond the stock classes
     - 0 (90 of 450 windows)
     - 0 (90 of 450 windows)

The macros' Liberty power falls by 87%: each macro's clock pin draws only
in the cycles in which it is accessed, and its leakage, 0.129 mW, stays.
The standard cells fall by 3.37 mW (17%), of which the lane gives 2.37 mW
and the PTRS estimator 0.56 mW. The drop falls with the standard cells'
and macros' Liberty power; the analysis still charges each macro the
assumed 2.0 or 3.0 mW.

Hand-off
--------

The views of releases 1.2, 1.3 and 1.4 were rebuilt as released: 1.2's and
1.4's LEF and pin order equal 1.1's; the models lie within 1.28 / 1.12 ps
(1.2), 0.61 / 0.63 ps (1.3) and 0.75 / 0.45 ps (1.4) of the block at SS /
FF; the input hold ranges at SS are 59.7 to 173.6 ps, 17.5 to 162.6 ps and
82.7 to 204.5 ps.

Release 1.5's views in ``build/pnc_lp/handoff/``:

- ``pnc.lef`` and ``pnc_pins.csv`` equal the base's, and so release 1.2's
  (``handoff-base``).
- The SDC reads back with the views alone within 0.001 ps at SS and within
  the measured reference-pin distance at FF (0.460 ps in func, 0.800 ps in
  shift).
- The trial top level, clocked at 1.0625 GHz from ``pnc_func.sdc``, times
  +453.0 ps setup and +59.0 ps hold at SS and +647.8 ps setup and +21.1 ps
  hold at FF. The models' 1,144 figures lie within 2.75 ps of the block's
  timing at SS and 2.58 ps at FF (at most 3.0 ps), the largest on the
  AXI4-Lite inputs; the other groups lie within 1.30 ps.
- The input hold range is 59.0 to 221.0 ps at SS and 46.0 to 131.6 ps at
  FF, both ends on AXI4-Lite inputs (``s_axi_awaddr[5]``,
  ``s_axi_wvalid``).
- The fault runs fail as required: the abstract check and the trial on a
  LEF without ``s_sym_tdata[0]``, the model check on the SS model without
  that pin's setup arc.

CI
--

``.ci/run`` from a clean clone of 5ebc7d0 with an empty ``HOME`` passed in
16 min 43 s, beside this run's sign-off. ``make ci-lp`` ran the level's
four-state reset check, flow to placement, floorplan check (with the
netlist one point over 53% caught at 54.00%), scan flush,
``signoff run --early`` and the placed netlist's proof.
