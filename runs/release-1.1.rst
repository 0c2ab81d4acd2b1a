release-1.1: the release run
============================

Release 1.1 is the layout of commit 504a2f0: release 1.0's RTL and function
with 1,000 spare cells in the base layers. From a clean clone of that
commit, with ``build/`` linked to an empty folder, the release run was::

    make signoff THREADS=8     # 37 min 4 s: stack, synthesis, layout, GDS, check-final, whole sign-off
    make handoff THREADS=6     # 7 min 39 s, started once check-final had passed, beside the sign-off

and then, on the same layout, from a clean clone of the same commit whose
``build/`` links to the same folder, each with its own ``--out``::

    signoff run signoff/pnc.toml --record --out build/signoff-record -j 8
    signoff run signoff/pnc.toml --release --out build/signoff-release -j 8

The final DEF is byte for byte the one that the working tree built from the
same scripts before the release commit (md5 666ce812...), so the flow
repeats exactly at 8 threads.

Verdict
-------

``make signoff``::

    OPEN  mutants      1 of 2 items passed, 1834 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
    SIGNOFF OPEN pnc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clean clone lay outside the project's parent folder, so ``lock`` had
no locked limits to compare and was not applicable. The ``--record`` run
below, from a clone beside them, ran it and passed.

``--record`` (26 min 3 s)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pnc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that ran in both runs gave the same figures. The recorded run
rewrote five lines of ``runs/signoff.csv`` with release 1.1's figures:
cell area 7,869.72 um2, hold slack 7.895 ps, power 61.6567 mW, setup slack
37.745 ps and wire length 399,206 um.

``--release``, from the same clone as ``--record`` (27 min 7 s, exit 1)::

    FAIL  mutants      1 of 2 items passed, 1614 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
    SIGNOFF FAIL pnc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars nothing may be open, so the pending row no longer
holds and ``mutants`` fails; every other check passes, ``lock`` included.

1.1 is **not signed off**. The one open row is ``pnc:mutants:all`` (25 of 30
caught against 26, 20 of 20 in control), as in 1.0: the same five
survivors, and the sign-off's proofs keep their 20 s and 13 s CPU limits
with signoff 1.6d too (patience 10 tried again). Its figure did not move,
so the row stands as it was.

Figures, 1.0 against 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (ec9c0ba)
     - 1.1 (504a2f0)
     - source
   * - setup slack, func, SS (worst clock)
     - +25.3 ps
     - +37.7 ps
     - sign-off ``slack``
   * - hold slack, func, FF / SS
     - +8.5 ps / +27.5 ps
     - +7.9 ps / +25.2 ps
     - sign-off ``slack``
   * - setup slack, shift, SS
     - +7,416.6 ps
     - +7,447.7 ps
     - sign-off ``slack``
   * - clock skew, port skew, clock slew (TT)
     - 23.1 ps, 14.1 ps, 35.4 ps
     - 29.6 ps, 16.0 ps, 36.7 ps
     - sign-off ``clocks``
   * - skew over all registers and macros, TT / SS / FF
     - 17.9 / 25.7 / 13.7 ps
     - 21.6 / 28.8 / 18.9 ps
     - ``make check-clock``
   * - slowest clock pin, TT / SS (every pin of the networks)
     - 48.5 / 60.1 ps
     - 40.9 / 60.8 ps
     - ``make check-clock``
   * - static drop VDD / VSS
     - 2.35% / 2.39%
     - 2.36% / 2.40%
     - sign-off ``ir``
   * - power (TT, workload); leakage
     - 61.747 mW; 1.104 mW
     - 61.657 mW; 1.106 mW
     - sign-off ``power``
   * - idle over full-load standard-cell power
     - 4.18% (0.842 / 20.176 mW)
     - 4.30% (0.863 / 20.071 mW)
     - ``make idle-power``
   * - SLVT share
     - 0.5% (283 of 55,976)
     - 0.8% (466 of 57,012)
     - ``make check-final-placement``
   * - M6 / M7 grid tracks
     - 14.5% / 20.4%
     - 14.5% / 20.4%
     - ``make check-floorplan``
   * - utilization at the start, aspect
     - 51.98%, 1.400
     - 51.98% without spares (the outline's sizing), 52.31% with them; 1.400
     - ``make check-floorplan``, ``make check-spares``
   * - utilization at the end, taps and fill aside
     - 
     - 54.16% without spares, 54.49% with them
     - ``make check-spares``
   * - cycles a symbol
     - 8,177
     - 8,177
     - sign-off goal ``bench_symbol_cycles``
   * - cells from synthesis / placed
     - 47,756 / 55,976
     - 47,756 / 57,012
     - sign-off ``size``, ``placement``
   * - standard-cell area
     - 7,788.3 um2
     - 7,869.7 um2
     - sign-off ``placement``
   * - die
     - 242.298 x 173.070 um
     - 242.298 x 173.070 um (41,934.5 um2)
     - sign-off goal ``die_area_um2``
   * - wire length
     - 399,346 um, 0 router violations
     - 399,206 um, 0 router violations
     - sign-off ``routing``
   * - DRC markers beyond stock classes
     - 0 (90 of 450 windows)
     - 0 (90 of 450 windows)
     - sign-off ``drc``
   * - LVS, equivalence, gate-level simulation
     - pass
     - pass, with the spares in netlist and layout
     - sign-off ``lvs``, ``equiv``, ``rtl``, ``gatesim``
   * - GDS above M7
     - none
     - none; the planted M8 box is caught
     - ``make check-gds``
   * - coverage
     - 100% lines, 99.8% branches
     - 100% lines, 99.8% branches
     - sign-off ``coverage``
   * - mutants
     - 25 of 30 (open); 20 of 20 in control
     - 25 of 30 (open); 20 of 20 in control
     - sign-off ``mutants``

Where a figure got worse, the cause:

- Hold at FF, +7.9 ps: a scan-shift path between chain neighbours in the
  lane (``u_lane.sample_line[4][22]`` QN to ``u_lane.sample_line[3][21]``
  SI), whose capture flop hangs on a leaf 26 ps later at FF. The ECO stage
  repairs hold to 5 ps on its own extraction, and the flow's extraction
  gave this layout +8.2 ps at FF; 1.0's worst hold path had +8.5 ps at
  sign-off.
- Skew: the register trees now hold sink clusters to 40 um across and tree
  wires to 50 um (see below), which adds a level and 13 to 20 ps to the
  registers' mean insertion (FF, TT and SS). At TT the earliest registers
  are the sequencer's, on the free tree, and the latest the lane's output
  and tap registers behind the lane's gate. Port skew, the bar that
  sign-off judges, is 16.0 ps against 47.1 ps.
- Drop: 0.01 points on each rail, from a different placement of the same
  logic and the spares' leakage.
- Idle over full load: idle power rose by 0.021 mW, the spares' leakage
  among it, and full-load power fell by 0.105 mW.

Changes to the flow in 1.1 and why
----------------------------------

- ``spares`` stage (2_1_spares): 25 groups placed and fixed before the
  first placement (specification, "Floorplan and power", "Spare cells").
- Clock trees: the first tree with spares drove three lane clock gates
  60 um from their leaf buffer (81 ps at SS, 60.2 ps at TT, over the
  project's 60 ps), and the SRAM tree's root, moved to its feed, drove
  170 um of wire (128 ps). Sink clusters are now at most 40 um across and
  no tree wire runs over 50 um; the SRAM tree's root stands above the
  middle of the macro row, and its feed and a chain of buffers are chosen
  by search so that the macros arrive with the registers (within 4 ps at
  SS on the CTS stage's estimates).
- AXI4-Lite output registers: a region over their pins, after the first
  spare layout left them 55 to 70 um away (100 ps more clock-to-output).
- Hand-off checks: the SDC comparison at FF is bounded by the measured
  difference of the SS and FF reference pins; the trial model check no
  longer counts a model output pin's capacitance twice.

Project checks (``make check-final``, in the same ``make signoff``)
-------------------------------------------------------------------

::

    check: PASS utilization: 51.98% (cells 6861.9 + macros 14012.9 um2 over core 40158.8 um2; target 52%)
    check: PASS aspect: 1.4000 (die 242.298 x 173.070 um; target 1.4)
    check: PASS grid_tracks_M6: 14.5% of 2637 tracks (limit 25%)
    check: PASS grid_tracks_M7: 20.4% of 3718 tracks (limit 25%)
    check: PASS slvt_share: 466 of 57012 cells, 0.8% (limit 35%)
    check: PASS scan_chains: 15 on core_clk of 329 to 330 flops, 1 on ctrl_clk of 79 to 79 flops; 5027 of 5027 scan flops chained, 150 spares off the chains
    clock: core_clk skew 21.6 ps over 4948 registers and 8 macro clock pins
    clock: 6497 pins on the clock networks, worst slew 40.9 ps at u_lane.out_wdata\[84\]$_DFFE_PP_/CLK
    gds_layers: build/pnc/6_final.gds has no shape above M7
    check-gds: the planted M8 box was caught
    spare_check: every spare has the place, orientation and cell that the spare stage gave it
    spare_check: 1000 spares in 25 groups listed in build/pnc/check/spares.txt
    spare_check: spares 131.2 um2, 1.70% of the 7738.5 um2 of other standard cells (taps and fill aside)
    spare_check: utilization at the start 51.98% without spares, 52.31% with them
    spare_check: utilization at the end 54.16% without spares, 54.49% with them (taps and fill aside)
    SPARE CHECK PASS: 1000 spares in 25 groups, fixed, tied and open
    spare_check: FAIL spare_g10_nand0 is missing from the netlist
    check-spares: the check failed on the planted fault 'missing'
    spare_check: FAIL spare_g10_nand0 Y drives net _0001_ in the DEF
    check-spares: the check failed on the planted fault 'driven'
    spare_check: FAIL spare_g10_nand0 at (102.796, 129.600) lies outside group g10
    spare_check: FAIL 1 spares changed since the spare stage, first spare_g10_nand0
    check-spares: the check failed on the planted fault 'moved'
    SCAN FLUSH PASS: 16 chains, 5027 flops
    idle_power: idle over full load 4.30% (limit 15%)

Commit 5103c21 added a fourth clause to the spare check after the release
commit: some group must have register-file and status cells within 15 um.
``make check-spares`` at 5103c21 on the release layout gave::

    spare_check: groups with register-file and status cells within 15 um: g18 (149 and 304), g10 (39 and 1), g11 (18 and 17)
    SPARE CHECK PASS: 1000 spares in 25 groups, fixed, tied and open
    spare_check: FAIL no group has register-file and status cells within 15 um
    check-spares: the check failed on the planted fault 'far'

Each group's nearest clock leaf of each kind, from the group's centre
(``build/pnc/check/spares_clock_leaves.txt``): at most and at the median,
free ``core_clk`` 111.0 and 41.1 um, the lane's tree 80.6 and 6.1 um, the
PTRS estimator's 144.9 and 48.3 um, the packer's 127.3 and 32.0 um, the
drain's 186.4 and 74.0 um, ``ctrl_clk`` 157.9 and 29.2 um. The register
file's group g24 lies 11.6 um from a ``ctrl_clk`` leaf, g18 14.7 um.

Hand-off
--------

``make handoff`` built all eleven views and passed its trial top level:

- Constraints: every port's slack at SS equals its slack with the flow's
  SDC; at FF the largest difference is 1.253 ps (func) and 0.358 ps
  (shift), each within the measured distance of the SS and FF reference
  pins (1.255 and 0.360 ps with rounding).
- Abstract: ``pnc.lef matches 6_final.def`` (size, 308 pins, 534 shapes);
  no layer above M7; ``VDD`` and ``VSS`` on M7.
- Trial layout: one ``pnc`` and a register on each of its 304 signal ports;
  0 router violations, 0 opens.
- Trial timing: SS setup +483.3 ps, hold +40.3 ps; FF setup +670.1 ps,
  hold +22.1 ps.
- Models against the block, 1,144 figures a corner: largest difference
  1.30 ps at SS and 1.12 ps at FF (at most 3 ps).
- Fault runs: the abstract check, the trial's pin check and the model check
  each failed on their broken views, as required.

Pictures
--------

The placement, with the spare groups framed in magenta:

.. image:: img/release-1.1-placement.png

The routed layout and the congestion of a global route drawn from the
final DEF:

.. image:: img/release-1.1-layout.png

.. image:: img/release-1.1-congestion.png

CI
--

``.ci/run`` from a clean clone at 73b5e21 (this record's first commit),
with an empty ``HOME`` and ``THREADS=4``, beside the ``--record`` run,
passed in 9 min 36 s.

What rests on estimates
-----------------------

- The SRAM timing and power rest on the fakeram macros' typical-only views
  and the specification's macro power.
- DRC judged 90 of the die's 450 windows, as the command samples them.
- DRC and LVS take the fakeram macros as black boxes.
- The trial top level has no power grid and no GDS; ``pnc_tt.lib`` and the
  shift mode are not timed in it.
