release-1.3: the release run
============================

Release 1.3 is commit 554003d: the compact derivative, level
``pnc_compact``, with release 1.2's function on a die of 80% of the base's
area, beside releases 1.1 (``pnc``) and 1.2 (``pnc_eco1``). The run had
the locked limits beside the clone, because sign-off's ``lock`` check
compares the project's copies of the limits with them. From a clean clone
of that commit, with ``build/`` linked to an empty folder, the release run
was::

    make signoff THREADS=8     # 79 min 23 s: base flow, check-final, sign-off of pnc; ECO, eco1-reference, check-eco1, sign-off of pnc_eco1; compact flow, check-final, sign-off of pnc_compact
    make handoff THREADS=8     # 9 min 20 s: release 1.2's views, then release 1.3's

A first clean run at a1073b4 stopped after the base's sign-off (28
passed, OPEN): ``signoff-eco1`` named the reference netlist through a
variable defined after the rule. 554003d names it by its path and adds the
four-state reset check of the derivative to CI; the layouts are the same.

Level ``pnc_compact``'s figures in ``runs/signoff.csv`` come from the
``--record`` run of compact-03 on the same layout, before the release
commit. ``pnc_eco1``'s recorded figures are release 1.2's; its
``synth_cells`` was recorded from the whole resynthesis (47,745) and the
incremental reference counts 47,768, within the record check's 2%.

Repeatability at ``THREADS=8``: the base's final DEF has release 1.1's md5
666ce812639173646e41265b121992fe, the ECO's has release 1.2's
351d6384ffb352518f2d5823905bfa9e, and the derivative's equals the working
tree's compact-03, 8a114ef9c9391e39c0482537edac7c74.

Verdicts
--------

Level ``pnc`` (release 1.1's layout)::

    OPEN  mutants      1 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Level ``pnc_eco1`` (release 1.2), on the incremental reference netlist::

    PASS  frozen       7 of 7 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 859 s
    OPEN  mutants      1 of 2 items passed, 1186 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

``equiv`` proves 118 of 118 outputs, 5,030 of 5,030 registers' next
states, clocks and resets, and 1,368 of 1,368 macro inputs. The row
``pnc_eco1:equiv:registers`` of release 1.2 is closed.

Level ``pnc_compact`` (release 1.3)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  rtl          7 of 7 items passed, 748 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  routing      6 of 6 items passed, 853 s
    PASS  gatesim      24 of 24 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1017 s
    OPEN  mutants      1 of 2 items passed, 1085 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_symbol_cycles`` 8,177 (at most 9,478),
``macro_area_um2`` 14,013 (at least 14,012), ``die_area_um2`` 33,509 (at
most 33,547). Every figure equals the ``--record`` run's of compact-03.

No level is signed off. The open rows are ``pnc:mutants:all``,
``pnc_eco1:mutants:all`` and ``pnc_compact:mutants:all``, whose reasons
start with ``tool:``: 25 of 30 caught against 26 (20 of 20 in control), the
same five survivors (6, 9, 10, 15, 25) on every level; the sign-off's
mutant proofs keep their 20 s and 13 s CPU limits when ``patience`` is set.

Releases 1.2 and 1.3 side by side
---------------------------------

From this run: sign-off's figures, the project's checks (``make
check-final`` with ``LEVEL=pnc_compact``, ``make check-eco1``) and the
clock buffers counted as the drivers of the clock-tree nets in each final
DEF.

Note added in release 1.5: this count took only the tree builder's
``clkbuf_*`` cells. By the rule that every release record uses from
release 1.5 on (``make clock-buffers``, ``flow/check/clock_buffers.py``:
buffers and inverters on the network traced from the clock ports through
the clock gates), release 1.2 has 303 clock buffers and release 1.3 has
320. The rule adds the ``ctrl_clk`` delay buffers, the SRAM tree's root
and delay buffers and the slew guard's repeaters.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``pnc_eco1``)
     - release 1.3 (``pnc_compact``)
   * - die
     - 242.298 x 173.070 um, 41,934.5 um2
     - 216.594 x 154.710 um, 33,509.3 um2 (79.9%)
   * - utilization at start (spares aside / with)
     - 51.98% / 52.31%
     - 65.34% / 65.76%
   * - utilization at the end, taps and fill aside (spares aside / with)
     - 54.16% / 54.49%
     - 68.15% / 68.56%
   * - logic region's final density (cells over the rows' area)
     - 36% (7,870 um2 in 21,606 um2)
     - 58% (7,875 um2 in 13,641 um2)
   * - wire, vias
     - 400,129 um, 523,170
     - 421,641 um (+5.4%), 545,211
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - setup at SS / FF (func)
     - +37.7 / +209.7 ps
     - +25.8 / +199.9 ps
   * - hold at SS / FF
     - +26.5 / +7.9 ps
     - +18.8 / +7.8 ps
   * - setup at SS in shift
     - +7.42 ns
     - +7.38 ns
   * - static drop VDD / VSS
     - 2.36% at u_c0.u_ram (101.8, 44.1) / 2.40% at u_sb1.u_ram (82.9, 44.1)
     - 2.64% at (43.7, 150.4) / 2.48% at (15.9, 150.7), the north edge of
       the west half
   * - feed points VDD / VSS
     - 76 / 76
     - 46 / 53
   * - clock skew, port skew (sign-off, SS)
     - 29.6 ps, 16.1 ps
     - 26.5 ps, 15.4 ps
   * - clock buffers
     - 297 (134 BUFx4, 125 BUFx12f, 38 BUFx8)
     - 313 (166 BUFx12f, 74 BUFx8, 73 BUFx4)
   * - power at TT, workload; leakage
     - 61.66 mW; 1.106 mW
     - 61.64 mW; 1.106 mW
   * - idle over full-load standard-cell power
     - 4.33%
     - 4.18%
   * - cells placed (taps and fill aside)
     - 57,012
     - 57,396
   * - DRC markers beyond the stock classes
     - 0
     - 0

The derivative's ``core_area_um2`` (13,641 um2) and ``utilisation_pct``
(160.8%) in sign-off's figures count the rows alone, which cover only the
logic region above its macro row; the table's utilization counts over the
core, as the specification does.

The project's checks on the derivative
--------------------------------------

All passed in the run: floorplan (65.34%, 1.4000, 33,509.3 um2; pin edges;
4 facing pairs; M6 18.7% and M7 19.9% of tracks), placement (SLVT 0.9% at
placement and 0.8% at the end; 16 chains; scan-enable tree), clock trees at
TT, SS and FF (skew 23.2, 31.4 and 18.7 ps; worst pin slew 35.6 ps at TT,
52.7 ps at SS), no shape above M7 (a planted M8 box caught), spares (1,000
in 25 groups, fixed, tied and open; four planted faults caught), scan flush
of all 16 chains (5,030 flip-flops) and idle power 4.18%. The four-state
reset check on the patched sources and the floorplan faults run in CI.

Hand-off
--------

``make handoff`` (9 min 20 s) built release 1.2's views, equal to release
1.2's run (LEF and pin order equal 1.1's; trial SS +476.0 / +33.5 ps, FF
+661.1 / +24.5 ps; models within 1.28 ps at SS and 1.12 ps at FF), then
release 1.3's:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - SDC read back with the views, func / shift at FF (tolerance)
     - 1.258 / 0.727 ps (1.261 / 0.729)
     - 2.056 / 0.159 ps (2.059 / 0.161)
   * - trial top level's die
     - 276.912 x 207.900 um
     - 251.208 x 189.540 um
   * - trial setup / hold at SS
     - +476.0 / +33.5 ps
     - +420.7 / +33.2 ps
   * - trial setup / hold at FF
     - +661.1 / +24.5 ps
     - +626.7 / +15.6 ps
   * - models against the block, largest difference SS / FF
     - 1.28 / 1.12 ps
     - 0.61 / 0.63 ps
   * - input hold at SS
     - 59.7 to 173.6 ps
     - 17.5 to 162.6 ps
   * - input hold at FF
     - 49.6 to 108.7 ps
     - 26.1 to 99.5 ps
   * - fault runs (LEF without ``s_sym_tdata[0]``; SS model without its arc)
     - fail as required
     - fail as required

Release 1.3's LEF has its own outline and pins; ``handoff-base`` compares
only release 1.2's with 1.1's.

.. image:: img/release-1.3-placement.png
   :width: 500
