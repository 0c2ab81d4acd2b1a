fast-04: sink clusters of 30 um, and the recorded sign-off
==========================================================

fast-03's settings with the tree builder's sink clusters held to 30 um
across (``PNC_CTS_CLUSTER_DIAMETER`` = 30 in ``flow/pnc_fast.mk``; the
base's 40 um stays the default). Commit 0f6b0e4, ``make LEVEL=pnc_fast
gds`` with THREADS=8, run twice into two folders: the final DEF has md5
2ee2cbb282bd8ae5970cfbdae6bdad85 both times.

Clock trees
-----------

With 30 um clusters the builder left no far pin over the guard's 65 ps
aim, and the guard added no repeater (fast-03: one). Registers' arrivals at
SS on the final SPEF lie from 249.7 to 274.4 ps around a mean of
258.2 ps, +16.2 and -8.5 ps from it, where fast-03 had 245.8 to 304.2 ps
around 257.1 ps. A trial with wires of at most 40 um between the
builder's cells instead (``PNC_CTS_BUFFER_DISTANCE`` = 40, clusters of
40 um) also added no repeater but left ``u_seq.ports_open`` +33.8 ps from
the mean; it was not taken.

Paths
-----

``make LEVEL=pnc_fast grade-paths PATHS_STAGE=6_final`` at SS on the
extracted wires::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane        8857        0         0      0     +40.3  u_tapupd.taps[82] -> u_lane.filter_qi[2][29]
    u_ptrs        1045        0         0      0     +37.1  u_ptrs.product_i[0] -> u_ptrs.sum_i[39]
    u_tapupd       838        0         0      0     +43.4  scan_en -> u_tapupd.clockgate$_10/SE
    top            140        0         0      0     +49.0  scan_en -> u_gate_lane.u_icg/SE
    total        17438        0         0      0

    m_out_tready to the drain's gate enables               +102.6
    scan_en to the lane gate's test enable                  +49.0
    s_coef_tvalid to the packer gate's enable register     +142.6
    u_ptrs.x to itself                                      +60.9
    u_ptrs.y to itself                                      +57.5
    u_tapupd.taps[0] to itself                              +76.6

The flow's own final report reads +37.1 ps setup at SS and +7.2 ps hold at
FF.

Sign-off
--------

``signoff run signoff/pnc_fast.toml --record`` (25 min 14 s, 8 jobs)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.016042 ns (at most 0.04165), u_seq.out_lane[0]$_SDFFE_PP0P_/CLK at 0.2722, mean 0.2562; 0 of 4949 port registers over
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.6707 % (at most 3), 18.7 mV at u_c0.u_ram (101.76, 44.064)
            drop/VSS: 2.7061 % (at most 3), 18.9 mV at u_sb1.u_ram (82.88, 44.064)
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN pnc_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the level's rows of ``runs/signoff.csv``. Setup reads +44.1 ps at
SS (``u_ptrs.product_i[0]`` to ``u_ptrs.sum_i[39]``), hold +6.3 ps at FF
and +18.4 ps at SS (``s_axi_rready`` to ``u_regs.s_axi_rvalid``). The
mutants row is open on its ``tool:`` row, as on every level: 25 of 30, the
same five survivors.

.. list-table::
   :header-rows: 1

   * - figure
     - fast-03
     - fast-04
   * - setup at SS, func
     - +41.5 ps
     - +44.1 ps
   * - hold at FF
     - +7.4 ps
     - +6.3 ps
   * - port skew at SS, ``core_clk``
     - 47.1 ps (fail, bound 41.65 ps)
     - 16.0 ps
   * - clock slew at TT (sign-off)
     - not kept (the second run wrote over the first's report)
     - 35.4 ps
   * - cell area, placed cells
     - 7,928 um2
     - 7,841.3 um2, 56,287
   * - wire, vias
     - 398,280 um
     - 395,361 um, 519,936
   * - power at TT, leakage
     - 70.18 mW
     - 69.74 mW, 1.223 mW

The project's checks on this layout (``make LEVEL=pnc_fast check-final``)
pass: floorplan (52.04%, 1.4000, 41,934.5 um2; M6 14.5%, M7 20.4% of
tracks; pins equal to the base floorplan's), placement and chains, SLVT
11,588 of 56,287 cells (20.6%), clock trees at TT, SS and FF (skew
18.0 ps, slew at most 42.6 ps at TT and 55.7 ps at SS), nothing above M7,
spares (1,000 in 25 groups, four planted faults caught), scan flush of all
16 chains, idle power 4.84% on the bench and 5.43% estimated at the line
rate. ``make LEVEL=pnc_fast handoff-level`` passes: the LEF and pin order
equal the base's, the models match the block within 0.75 ps at SS and
0.45 ps at FF, and the input hold range is 82.7 to 204.5 ps at SS and 57.7
to 124.5 ps at FF.

.. image:: img/fast-04-layout.png
   :width: 500

.. image:: img/fast-04-placement.png
   :width: 500
