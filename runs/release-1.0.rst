release-1.0: the release run
============================

Release 1.0 is the layout of commit ec9c0ba. From a clean clone of that
commit, with ``build/`` linked to an empty folder, the release run was::

    make signoff THREADS=8     # 29 min 31 s: stack, synthesis, layout, GDS, check-final, whole sign-off
    make handoff THREADS=3     # 8 min 0 s: views, constraints, trial top level, fault runs

and then, on the same layout, each with its own ``--out``::

    signoff run signoff/pnc.toml --record --out build/signoff-record -j 8
    signoff run signoff/pnc.toml --release --out build/signoff-release -j 8

Verdict
-------

``make signoff``::

    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``--record``::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pnc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded run wrote the 15 figures to ``runs/signoff.csv``. The file
came out byte for byte as committed, since every figure equals route-02's.

``--release``::

    FAIL  mutants      1 of 2 items passed, 1288 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
    SIGNOFF FAIL pnc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars nothing may be open, so the pending row no longer
holds: ``mutants`` fails, and every other check passes as in the whole run
(21 min 36 s, exit 1).

1.0 is **not signed off**. The one open row is ``pnc:mutants:all`` (25 of 30
caught against 26), whose reason starts with ``tool:``; the run record
signoff-01 gives its cause and the project's own proofs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, func, SS (worst clock)
     - +25.3 ps
     - sign-off ``slack``
   * - hold slack, func, FF / SS
     - +8.5 ps / +27.5 ps
     - sign-off ``slack``
   * - setup slack, shift, SS
     - +7,416.6 ps
     - sign-off ``slack``
   * - clock skew, port skew, clock slew (TT)
     - 23.1 ps, 14.1 ps, 35.4 ps
     - sign-off ``clocks``
   * - static drop VDD / VSS
     - 2.354% / 2.386%
     - sign-off ``ir``
   * - power (TT, workload)
     - 61.747 mW, of which macros 42.28 mW
     - sign-off ``power``
   * - cycles a symbol
     - 8,177 (at most 9,478)
     - sign-off goal ``bench_symbol_cycles``
   * - cells from synthesis / placed
     - 47,756 / 55,976
     - sign-off ``size``, ``placement``
   * - die
     - 242.298 x 173.070 um, 41,934.5 um2
     - sign-off goal ``die_area_um2``
   * - wire length
     - 399,346 um, 0 router violations
     - sign-off ``routing``
   * - DRC markers beyond stock classes
     - 0 (90 of 450 windows)
     - sign-off ``drc``
   * - coverage
     - 100% lines, 99.8% branches
     - sign-off ``coverage``
   * - mutants
     - 25 of 30 (open); 20 of 20 in control
     - sign-off ``mutants``

Every figure equals that of the first clean run of signoff-01 and of
route-02. The final DEF is byte for byte route-02's.

Project checks (``make check-final``, in the same ``make signoff``)
-------------------------------------------------------------------

::

    check: PASS utilization: 51.98% (cells 6861.9 + macros 14012.9 um2 over core 40158.8 um2; target 52%)
    check: PASS aspect: 1.4000 (die 242.298 x 173.070 um; target 1.4)
    check: PASS grid_tracks_M6: 14.5% of 2637 tracks (limit 25%)
    check: PASS grid_tracks_M7: 20.4% of 3718 tracks (limit 25%)
    check: PASS slvt_share: 283 of 55976 cells, 0.5% (limit 35%)
    check: clock tree of 6_final at typical: all passed
    check: clock tree of 6_final at slow: all passed
    check: clock tree of 6_final at fast: all passed
    gds_layers: build/pnc/6_final.gds has no shape above M7
    check-gds: the planted M8 box was caught
    scan_flush: 16 chains, each PASS (5,027 scan flip-flops)
    idle_power: idle over full load 4.18% (limit 15%)

The scan flush line sums the sixteen chain lines of the log.

Hand-off
--------

``make handoff`` built all eleven views and passed its trial top level:

- Constraints: ``pnc_func.sdc`` and ``pnc_shift.sdc`` read with the views
  alone. With them, every port's slack at SS equals its slack with the
  flow's SDC (func: setup +16.5 ps, hold +26.8 ps on the flow's extraction);
  at FF the largest port difference is 0.8 ps.
- Abstract: ``pnc.lef matches 6_final.def`` (size, 308 pins, 534 shapes);
  no layer above M7; ``VDD`` and ``VSS`` on M7.
- Trial layout: one ``pnc`` and a register on each of its 304 signal ports;
  0 router violations, 0 opens.
- Trial timing: SS setup +476.6 ps, hold +59.1 ps; FF setup +665.5 ps, hold
  +24.4 ps.
- Models against the block, 1,144 figures a corner: largest difference
  1.58 ps at SS and 0.90 ps at FF (at most 3 ps).

  .. list-table::
     :header-rows: 1

     * - ports (block / model, ps)
       - SS setup
       - SS hold
       - SS clock to output, late
       - FF setup
       - FF hold
       - FF clock to output, early
     * - ``s_sym_``
       - 111.1 / 111.3
       - 100.6 / 100.3
       - 523.3 / 522.6
       - 54.2 / 54.1
       - 73.3 / 73.3
       - 192.0 / 191.4
     * - ``s_coef_``
       - 109.3 / 109.5
       - 103.7 / 103.4
       - 479.5 / 479.1
       - 41.5 / 41.4
       - 71.3 / 71.3
       - 179.5 / 179.0
     * - ``m_out_``
       - 158.7 / 159.0
       - 88.3 / 88.0
       - 386.6 / 386.0
       - 73.6 / 73.6
       - 62.6 / 62.6
       - 166.6 / 165.9
     * - ``s_axi_`` and ``irq``
       - 331.9 / 331.9
       - 175.9 / 175.9
       - 408.5 / 408.4
       - 170.1 / 170.1
       - 104.0 / 104.0
       - 177.3 / 176.9
     * - scan
       - 171.2 / 171.4
       - 125.5 / 125.1
       - 427.4 / 427.0
       - 94.5 / 94.4
       - 81.8 / 81.8
       - 166.0 / 165.3

- Fault runs: ``handoff-faults: the abstract check failed on the LEF
  without s_sym_tdata[0]``, ``the trial failed on the LEF without
  s_sym_tdata[0]`` and ``the model check failed on the SS model without one
  arc``.

CI
--

``.ci/run`` from a clean clone at ec9c0ba, with an empty ``HOME`` and
``THREADS=4``, passed in 9 min 19 s.

What rests on estimates
-----------------------

- The SRAM timing and power rest on the fakeram macros' typical-only views
  and the specification's macro power.
- DRC judged 90 of the die's 450 windows, as the command samples them.
- DRC and LVS take the fakeram macros as black boxes.
- The trial top level has no power grid and no GDS; ``pnc_tt.lib`` and the
  shift mode are not timed in it.
