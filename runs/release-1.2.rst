release-1.2: the release run
============================

Release 1.2 is commit 54ead51: release 1.1's base layers with
``ERRORS[4]`` ``NO_CONVERGE`` added by a metal-only ECO. The run had the
locked limits beside the clone, because sign-off's ``lock`` check compares
the project's copies of the limits with them. From a clean clone of that
commit, with ``build/`` linked to an empty folder, the release run was::

    make signoff THREADS=8     # 66 min 44 s in all: base flow, check-final, sign-off of pnc; ECO, check-eco1, sign-off of pnc_eco1
    make handoff THREADS=6     # 6 min 10 s, started once the ECO's GDS existed, beside the sign-off of pnc_eco1

Level ``pnc_eco1``'s figures in ``runs/signoff.csv`` come from an earlier
``--record`` run on the same ECO layout (final DEF md5 351d6384..., byte
for byte the release run's), before the release commit; level ``pnc``'s are
release 1.1's. The release run compared both and found them within 2%.

Repeatability: the base's final DEF has release 1.1's md5,
666ce812639173646e41265b121992fe, at ``THREADS=8``. The ECO's DEF is the
same in the working tree and the clean clone (md5
351d6384ffb352518f2d5823905bfa9e).

Verdicts
--------

Level ``pnc`` (release 1.1's layout)::

    PASS  lock         3 of 3 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1453 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Level ``pnc_eco1`` (release 1.2)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 281 s
    OPEN  equiv        5 of 6 items passed, 959 s
            error registers: 108 of 5030 registers' next states are undecided: u_lane.gradient_ii[2][10], ... and 103 more [open: tool: ...]
    OPEN  mutants      1 of 2 items passed, 1562 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_eco1 (not signed off): 28 passed; open: mutants, equiv; not applicable: antenna, rebuilt, levels, faults
    eco1_cones: 108 registers that sign-off left undecided, in u_lane
    ECO CONES PASS: only the 5 named registers' cones changed; every undecided register keeps its 1.1 cone, outside the patched units

Every figure of the level's run equals its ``--record`` run's, but for the
RTL simulation time. ``frozen`` kept base layers, ports, pins, pin order,
outline and clock tree, with the three new flip-flops excepted; the goals
held cells added, removed and moved at 0 (cells resized: 0, nets rerouted:
72).

Neither level is signed off. Each open row's reason starts with
``tool:`` and is in ``signoff/pending``:

- ``pnc:mutants:all`` and ``pnc_eco1:mutants:all``: 25 of 30 caught against
  26 (20 of 20 in control), the same five survivors on both levels, none in
  the new logic. The sign-off's mutant proofs keep their 20 s and 13 s CPU
  limits when ``patience`` is set.
- ``pnc_eco1:equiv:registers``: the next states of 108 lane registers (the
  tap-2 gradient products) stay undecided between the final netlist, whose
  lane is release 1.1's synthesis, and the resynthesis of the patched RTL,
  in which the synthesis built the lane anew (31,617 cells against 31,485;
  the lane's RTL is unchanged). Every output, the other 4,922 registers (the
  three new ones included), every clock, reset and macro input is proved.
  Sign-off's equivalence check left the same 108 undecided with
  ``patience = 10``, after 100 minutes instead of 10; ``tools/README.rst``
  gives the limit that holds it. The project's cone check stands in: ``make signoff-eco1`` runs
  ``flow/check/eco1_cones.py`` after the sign-off, and it found that the ECO
  changed the fan-in cones of exactly the five registers that the change
  names (``u_regs.s_axi_rdata[4]``, ``u_regs.irq`` and the three new
  flip-flops), and that each of the 108 keeps its 1.1 cone in ``u_lane``,
  whose RTL the patch leaves unchanged; level ``pnc``'s ``equiv`` and
  ``make equivalence`` prove those cones in 1.1. Sign-off's ``rtl`` check
  passes on the ECO netlist against the patched RTL. The project's
  equivalence proof also gave no answer on the ECO netlist against the
  patched RTL within 300 s, with the hints of either synthesis.

The ECO
-------

``make eco1`` (44 s on 8 threads) on release 1.1's ``6_final.odb``:

- ``flow/eco1_plan.py`` found each input of the change among 1.1's nets by
  its function (random simulation of the whole netlist, 8,192 vectors,
  biased to the register file's words and to zero change counts): the
  ERRORS and IRQ_ENABLE write enables and their complements, the read
  enable, the ERRORS and IRQ_ENABLE read decodes, ``clear_now``, the zero
  test of ``changed_held[6:3]``, ``wdata[4]``, ``wstrb[0]`` and 16 reset
  nets. It mapped the change onto 25 gates (6 AO22, 6 NAND2, 4 NOR2, 4 INV,
  3 AND2, 1 AOI21, 1 OAI21) and 3 flip-flops, and took the nearest free
  spares: 7 in g10, 7 in g11, 5 in g17 and 9 in g18.
- ``flow/eco1.tcl`` timed the base at FF and SS and chose each flip-flop's
  leaf: ``NO_CONVERGE`` (``spare_g11_ff3``) on ``clknet_leaf_21_core_clk``
  (13 sinks, worst hold 15.0 ps before, 13.7 ps after), the clear-mask bit
  (``spare_g10_ff0``) and ``IRQ_ENABLE[4]`` (``spare_g17_ff4``) on
  ``clknet_leaf_9_ctrl_clk`` (10 sinks, 20.3 ps before, 16.9 ps after).
  The two leaves nearest ``spare_g10_ff0`` had 10.5 and 10.2 ps, under the
  stage's 15 ps margin, so it took the third; ``spare_g17_ff4`` stands
  1.7 um from leaf 9. Reset taps are taken from nets that settle within
  10 ps of the latest: the nearest ones, beside the reset's input buffer,
  missed hold at the new flops by 25.5 ps in the first trial.
- The three flip-flops joined the shortest chains of their clocks: chain 7
  (329 to 330 flops) ahead of ``u_seq.buffer_queued[1]``, chain 15 (79 to
  81) ahead of ``u_regs.s_axi_rdata[10]``.
- dont_touch was cleared on the 28 used spares and their 13 tie nets; the
  tie nets that still hold unused spares got it back.
- 72 nets were rerouted: the 28 new nets, the tie nets, the tapped nets, the
  two moved D nets, the chain links and the two leaves. Their wire went from
  671 um to 1,595 um, and the block's from 399,739 um to 400,663 um (the
  stage's measure). No row lost its fill, the wiring check found no fault
  and the router's check no violation.
- Slack on the stage's extraction: setup +29.5 ps at SS and hold +8.2 ps at
  FF, the base's.

Figures, 1.1 against 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (level ``pnc``)
     - 1.2 (level ``pnc_eco1``)
     - source
   * - setup slack, func, SS (worst clock)
     - +37.7 ps
     - +37.7 ps
     - sign-off ``slack``
   * - hold slack, func, FF / SS
     - +7.9 ps / +25.2 ps
     - +7.9 ps / +26.5 ps
     - sign-off ``slack``
   * - setup slack, shift, SS
     - +7,447.7 ps
     - +7,416.1 ps
     - sign-off ``slack``
   * - clock skew, port skew, clock slew (TT)
     - 29.6 ps, 16.0 ps, 36.7 ps
     - 29.6 ps, 16.1 ps, 36.7 ps
     - sign-off ``clocks``
   * - ``ctrl_clk`` port registers, farthest from the mean (SS)
     - 2.2 ps (79 registers)
     - 3.6 ps (81 registers, ``spare_g10_ff0``)
     - sign-off ``clocks``
   * - slowest clock pin, TT / SS
     - 40.9 / 60.8 ps
     - 40.9 / 60.8 ps
     - ``make check-clock``, ``make check-eco1-clock``
   * - static drop VDD / VSS
     - 2.36% / 2.40%
     - 2.36% / 2.40%
     - sign-off ``ir``
   * - power (TT, workload); leakage
     - 61.657 mW; 1.106 mW
     - 61.659 mW; 1.106 mW
     - sign-off ``power``
   * - idle over full-load standard-cell power
     - 4.30% (0.863 / 20.071 mW)
     - 4.33% (0.868 / 20.078 mW)
     - ``make idle-power``, ``make idle-power-eco1``
   * - cells placed; cells added, removed, resized, moved
     - 57,012
     - 57,012; 0, 0, 0, 0
     - sign-off ``placement``, ``frozen``, goals
   * - cells from synthesis
     - 47,756 (5,027 flip-flops)
     - 47,745 (5,030 flip-flops), the patched RTL
     - sign-off ``size``; ``make eco1-synth``
   * - wire length; vias
     - 399,206 um; 522,784
     - 400,129 um; 523,170
     - sign-off ``routing``
   * - nets rerouted
     - 
     - 72
     - sign-off ``frozen``
   * - layers that differ from 1.1
     - 
     - M2 to M7, V1 to V6; M1, V0 and every layer below unchanged
     - ``make check-gds-xor``
   * - DRC markers beyond stock classes
     - 0 (90 of 450 windows)
     - 0 (90 of 450 windows)
     - sign-off ``drc``
   * - LVS, gate-level simulation, ``rtl``
     - pass
     - pass
     - sign-off ``lvs``, ``gatesim``, ``rtl``
   * - equivalence with the synthesized RTL
     - pass
     - open: 108 lane registers undecided
     - sign-off ``equiv``
   * - coverage
     - 100% lines, 99.8% branches
     - 100% lines (1,051), 99.8% branches (424 of 425)
     - sign-off ``coverage``
   * - mutants
     - 25 of 30 (open); 20 of 20 in control
     - 25 of 30 (open); 20 of 20 in control
     - sign-off ``mutants``
   * - cycles a symbol; bench window (workload)
     - 8,177; 1,514 to 55,897 ns
     - 8,177; 1,514 to 55,897 ns
     - sign-off ``bench``
   * - scan chains
     - 15 of 329 to 330 flops on ``core_clk``, 1 of 79 on ``ctrl_clk``
     - 15 of 329 to 330, 1 of 81; all 16 flushed
     - ``make check-eco1-placement``, ``make scan-flush-eco1``

Where a figure moved, the cause:

- Shift setup fell by 31.6 ps. Its worst path is now ``s_axi_araddr[9]``
  to ``u_regs.s_axi_rdata[4]``, whose next value passes the ECO's read
  select (``spare_g18_inv0`` and ``spare_g18_mux0``) and ``spare_g17_mux2``;
  1.1's worst was the same port to ``s_axi_rdata[5]``. It keeps 7.4 ns.
- Hold at SS rose by 1.2 ps. 1.2's worst SS hold path is a lane scan link
  that the ECO did not touch (``u_lane.out_wdata[241]`` to
  ``u_lane.out_wdata[177]`` SI, +26.5 ps). 1.1's worst, ``s_axi_awvalid``
  to ``u_regs.s_axi_awready`` (+25.2 ps), now has more: its input budget
  counts from the mean clock arrival of the ``ctrl_clk`` registers, which
  the two new flip-flops moved by +0.56 ps at SS. The rest of its gain was
  not traced.
- ``ctrl_clk`` port registers: the two new flip-flops hang on a leaf
  whose arrival lies 3.6 ps from the registers' mean at SS, against a bar
  of 94.1 ps.
- Idle over full load rose by 0.03 points: three more flip-flops and 28
  spares that now switch.

Project checks on the ECO layout
--------------------------------

From the release run's ``make check-eco1``::

    check: PASS scan_chains: 15 on core_clk of 329 to 330 flops, 1 on ctrl_clk of 81 to 81 flops; 5030 of 5030 scan flops chained (3 used spares among them), 147 spares off the chains
    SPARE CHECK PASS: 1000 spares in 25 groups, fixed; 28 used and connected, 972 tied and open
    check-eco1-spares: the check failed on the unused spare spare_g00_nand0 moved
    ECO CONES PASS: only the 5 named registers' cones changed
    check-eco1-cones: the check failed on the copy with one gate changed
    SCAN FLUSH PASS: 16 chains, 5030 flops
    IDLE POWER PASS
    gds_xor: PASS only metal and via layers from M1 up differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
    check-gds-xor: the copy with spare_g10_nand0 moved by one site failed

The clock-tree report passes at TT, SS and FF, and the GDS has no shape
above M7.

Hand-off
--------

``make handoff`` built release 1.2's views from the ECO's database into
``build/pnc_eco1/handoff/`` in 6 min 10 s:

- the abstract and the pin order equal release 1.1's (``handoff-base``);
- the timing models lie within 1.28 ps of the block's own timing at SS and
  1.12 ps at FF over 1,144 figures each;
- the stand-alone SDC gives every port the flow's slack at SS exactly, and
  within 1.258 ps (func) and 0.727 ps (shift) at FF, under the measured
  distance of the SS and FF reference pins;
- the trial top level routes clean and times +476.0 ps setup and +33.5 ps
  hold at SS, +661.1 ps and +24.5 ps at FF;
- the fault runs fail as required: the abstract check and the trial on a
  LEF without ``s_sym_tdata[0]``, the model check on an SS model without one
  arc.

Pictures
--------

``runs/img/release-1.2-eco.png`` (``make eco1-picture``) shows the ECO's
new nets over the routed layout, cropped to the 60 x 49 um box that holds
the used spares. The placement is release 1.1's
(``runs/img/release-1.1-placement.png``).

CI
--

``.ci/run`` from a clean clone of 54ead51 with an empty ``HOME`` passed in
10 min 1 s at ``THREADS=4``, beside the release run, and from one of
31e0d3a (this record) in 6 min 14 s at 8 threads.
