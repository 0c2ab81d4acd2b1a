release-1.6: the release run
============================

Release 1.6 is commit a8b4956: the five-tap derivative, level
``pnc_5tap``, beside releases 1.1 (``pnc``), 1.2 (``pnc_eco1``), 1.3
(``pnc_compact``), 1.4 (``pnc_fast``) and 1.5 (``pnc_lp``). The run had the
locked limits beside the clone, because sign-off's ``lock`` check compares
the project's copies of the limits with them. From a clean clone of that
commit, with ``build/`` linked to an empty folder, the release run was::

    make signoff THREADS=8                          # 191 min 12 s: the six levels, each flow, the project's checks and the whole sign-off
    make handoff-level THREADS=4                    # 5 min 54 s: release 1.2's views
    make LEVEL=pnc_compact handoff-level THREADS=4  # 5 min 46 s: release 1.3's views
    make LEVEL=pnc_fast handoff-level THREADS=4     # 6 min 21 s: release 1.4's views
    make LEVEL=pnc_lp handoff-level THREADS=4       # 5 min 30 s: release 1.5's views
    make LEVEL=pnc_5tap handoff-level THREADS=4     # 6 min 33 s, failed on one model figure: release 1.6's views

These five hand-off targets are the five parts of ``make handoff``. They
ran one after another beside the sign-off, each once its level's sign-off
had started, so that the sign-off and the hand-off never built the same
level at once.

Repeatability at ``THREADS=8``: the base's final DEF has release 1.1's md5
666ce812639173646e41265b121992fe, the ECO's release 1.2's
351d6384ffb352518f2d5823905bfa9e, the derivative's release 1.3's
8a114ef9c9391e39c0482537edac7c74, the grade's release 1.4's
2ee2cbb282bd8ae5970cfbdae6bdad85 and the low-power build's release 1.5's
c889eecf37d506c92944b9b19557e157; the five-tap derivative's equals run
5tap-06's, fea00e4f7f094d130cbe9cea0d69e9b2.

Verdicts
--------

::

    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_5tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Levels ``pnc_lp`` and ``pnc_5tap`` are signed off. ``pnc_5tap``'s
``record`` check compared the run's 15 figures with those that run
5tap-06's ``--record`` run wrote to ``runs/signoff.csv`` and passed, every
figure equal. Its goals: ``bench_symbol_cycles`` 8,181 (at most 9,478),
``macro_area_um2`` 14,013 and ``die_area_um2`` 46,226 (at most 50,300).
``mutants``: 27 of 30 (1 set aside by rule: a macro gate's test enable
stuck at 0, which changes scan mode only), 20 of 20 in control; the three
survivors are release 1.2's, analysed in run 5tap-06. ``equiv`` proves 118
of 118 outputs, 6,097 of 6,097 registers' next states and 1,368 of 1,368
macro inputs against the level's synthesis.

The four earlier open levels stay open on their ``mutants:all`` rows,
whose reasons start with ``tool:``, as in release 1.5's run.

Releases 1.5 and 1.6 side by side
---------------------------------

From this run: sign-off's figures, the project's checks (``make
check-final`` with ``LEVEL=pnc_5tap``), the power of each instance in
sign-off's ``power/instances.tsv`` grouped by the first name component
(top-level cells by the name the flow gave them), and the clock buffers
counted by the one rule of ``make clock-buffers``. Release 1.5's figures
are those of its release run (``runs/release-1.5.rst``), whose layout this
run rebuilt byte for byte.

Power at TT on the workload (mW; a macro row is that macro's Liberty
power)::

    part                         release 1.5  release 1.6
    macros, assumed                 18.000    18.000
    macros, Liberty                  3.079     3.078
    standard cells                  16.007    21.454
    power_mw                        37.087    42.532

    clock                            2.127     2.733
    sequential                       4.355     5.953
    combinational                    9.525    12.769
    leakage, all (macros 1.031)      1.110     1.133

    u_lane                          11.788    16.382
    clock trees                      1.662     2.163
    timing repair                    1.493     1.795
    hold buffers                     0.283     0.278
    u_packer                         0.244     0.241
    u_tapupd                         0.067     0.117
    other top-level cells            0.096     0.116
    u_status                         0.116     0.097
    u_drain                          0.082     0.079
    u_regs                           0.056     0.061
    u_seq                            0.057     0.057
    u_ptrs                           0.038     0.039
    SRAM gates and wrappers          0.019     0.024
    unit clock gates                 0.006     0.005

    macro u_c0                       0.448     0.449
    macro u_c1                       0.448     0.448
    macro u_o0                       0.668     0.666
    macro u_o1                       0.234     0.234
    macro u_sa0                      0.322     0.322
    macro u_sa1                      0.320     0.320
    macro u_sb0                      0.320     0.320
    macro u_sb1                      0.319     0.319

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``pnc_lp``)
     - release 1.6 (``pnc_5tap``)
   * - idle power, standard cells and macros (the project's measure)
     - 0.671 + 1.031 = 1.70 mW (target 2.5 mW)
     - 0.735 + 1.031 = 1.77 mW (target 2.5 mW; 4.65 mW with u_o0's gate
       enable tied high, which fails)
   * - idle over full-load standard-cell power
     - 3.98% (0.671 / 16.857 mW)
     - 3.25% (0.735 / 22.599 mW)
   * - setup at SS (func), worst path
     - +22.6 ps, ``u_lane.accumulator_i[1][0]`` to
       ``u_lane.accumulator_i[1][43]``
     - +26.8 ps, ``u_lane.error8_i[0]`` to ``u_lane.factor_iq[23]``
   * - setup at FF (func), worst path
     - +205.9 ps, ``scan_en`` to ``u_regs.s_axi_rdata[21]`` (SE)
     - +202.8 ps, ``rst_n`` to ``u_regs.s_axi_rdata[16]``
   * - hold at SS, worst path
     - +19.6 ps, ``s_axi_wvalid`` to ``u_regs.s_axi_awready``
     - +28.2 ps, ``u_lane.filtered[24]`` to ``u_lane.filter_qq[0][9]`` (SI)
   * - hold at FF, worst path
     - +5.3 ps, ``s_axi_wvalid`` to ``u_regs.s_axi_awready``
     - +7.9 ps, ``u_seq.out_lane[0]`` to ``u_o0.u_ram/we_in``
   * - setup at SS in shift
     - +7.43 ns
     - +7.41 ns
   * - cells from synthesis; placed (taps and fill aside)
     - 47,523; 58,846
     - 63,565; 77,117
   * - SLVT share
     - 0.8% (483 of 58,846)
     - 0.6% (441 of 77,117)
   * - cell area; die; utilization at start (spares aside / with)
     - 8,017.3 um2; 41,934.5 um2; 51.96% / 52.28%
     - 10,615.6 um2; 46,225.9 um2 (254.394 x 181.710 um, frozen);
       52.15% / 52.44%
   * - wire, vias
     - 406,936 um, 537,105
     - 505,689 um, 711,813
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - clock skew, port skew (sign-off, SS)
     - 42.8 ps, 21.8 ps (bound 47.05 ps)
     - 23.8 ps, 14.0 ps (bound 47.05 ps)
   * - clock buffers; clock gates
     - 334 (144 BUFx6f, 118 BUFx4, 52 BUFx8, 20 BUFx12f); 489
     - 390 (219 BUFx6f, 84 BUFx4, 65 BUFx8, 22 BUFx12f); 546 (453 ICGx2,
       51 ICGx3, 29 ICGx1, 8 ICGx5, 5 ICGx4)
   * - clock pin slew, worst (project's check)
     - 48.2 ps at TT, 72.1 ps at SS
     - 37.1 ps at TT, 52.8 ps at SS
   * - turnaround; throughput (bench)
     - 18 cycles; 8,177 cycles a symbol
     - 19 cycles after an update, 18 after the seed; 8,181 cycles a symbol
   * - static drop VDD / VSS
     - 1.46% / 1.51% (76 feed points a rail)
     - 1.51% / 1.49% (86 feed points a rail)
   * - mutants
     - 26 of 30 (1 set aside); 20 of 20
     - 27 of 30 (1 set aside); 20 of 20
   * - DRC markers beyond the stock classes
     - 0 (90 of 450 windows)
     - 0 (99 of 494 windows)

The standard cells rise by 5.45 mW (34%), of which the lane gives
4.59 mW and the clock trees 0.50 mW. The macros' Liberty power is
unchanged, since the accesses are the same.

Hand-off
--------

The views of releases 1.2 to 1.5 were rebuilt as released: 1.2's, 1.4's
and 1.5's LEF and pin order equal 1.1's; the models lie within 1.28 / 1.12
ps (1.2), 0.61 / 0.63 ps (1.3), 0.75 / 0.45 ps (1.4) and 2.75 / 2.58 ps
(1.5) of the block at SS / FF.

Release 1.6's views in ``build/pnc_5tap/handoff/``:

- ``pnc.lef`` has the level's own outline, 254.394 by 181.710 um, and
  names all 308 pins; ``pnc_pins.csv`` gives release 1.2's order on the
  new edges.
- The SDC reads back with the views alone within 0.001 ps at SS and within
  the measured reference-pin distance at FF (1.951 ps in func, 0.556 ps in
  shift).
- The trial top level, clocked at 1.0625 GHz from ``pnc_func.sdc``, times
  +472.5 ps setup and +62.1 ps hold at SS and +663.8 ps setup and +21.4 ps
  hold at FF.
- The models' 1,144 figures lie within 2.76 ps of the block's timing at
  FF. At SS one figure lies outside the 3.0 ps bound: ``s_coef_tvalid``'s
  hold, 162.07 ps in the model against 156.79 ps in the block (5.28 ps; the
  model the stricter); the other groups of ports lie within 0.63 ps. So
  ``handoff-level`` fails on the level, after running every part. Run
  5tap-06 gives the analysis; the cause inside the model writer is not
  proven.
- The input hold range is 65.0 to 221.3 ps at SS and 52.3 to 135.2 ps at
  FF, both ends on AXI4-Lite inputs (``s_axi_awaddr[5]``,
  ``s_axi_araddr[11]``).
- The fault runs fail as required: the abstract check and the trial on a
  LEF without ``s_sym_tdata[0]``, the model check on the SS model without
  that pin's setup arc.

CI
--

``.ci/run`` from a clean clone of a8b4956 with an empty ``HOME`` and
``THREADS=4``, beside this run's sign-off, passed in 29 min 51 s. ``make
function-5tap`` ran the bench at five taps (16 of 16) and ``make ci-5tap``
the level's four-state reset check, flow to placement, floorplan check
with its five planted faults (a macro past the core, a die-area bound, a
netlist over 53%, a pin moved one track, a die one row taller), scan
flush, ``signoff run --early`` and the placed netlist's proof.
