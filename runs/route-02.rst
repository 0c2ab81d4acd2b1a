route-02: power grid for the drop limit, and the recorded sign-off
==================================================================

route-01 failed ``ir`` (6.64% on VDD, 6.61% on VSS) and ``drc`` (88
markers of V1.S.3). Both came from the grid.

* The M7 straps stopped at the core edge. The north row of bump pads, with
  centres at y = 180 um on a die 173.07 um tall, covered no strap, so each
  rail had 12 feed points and the north 45 um of the die hung on the ends
  of the straps.
* The M1 rails joined M5 through a via stack that put grid V1 cuts corner to
  corner with signal V1 cuts.

Fix
---

M2 rails now run over the M1 rails and carry the vias to M5. The M7 straps
run to the die edge in ten VDD and VSS pairs under each 60 um bump column,
so a whole pad covers ten straps of its rail. Each rail has 76 feed points.
M7 uses 20.4% of its tracks and M6 14.5% (limit 25% each). Options were
weighed with a scratch solver that rebuilt the grid on the routed layout and
reproduced the trial figure of 4.62% exactly. Ten pairs met the limit
without taking more M6 tracks, which the upper signal routes need.

.. image:: img/route-02-layout.png
   :width: 500

.. image:: img/route-02-congestion.png
   :width: 500

Sign-off
--------

A whole run with ``--record`` (build/signoff-full) gave::

    PASS  ir           2 of 2 items passed
      drop/VDD 2.354 % (at most 3), 16.5 mV at u_c0.u_ram (101.76, 44.064)
      drop/VSS 2.3857 % (at most 3), 16.7 mV at u_sb1.u_ram (82.88, 44.064)
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      25 of 30 caught (at least 85 %)
    FAIL  record       nothing fails under the pending row pnc:record
    SIGNOFF FAIL pnc (not signed off): 27 passed; failed: record; open: mutants

The record row had been listed before any figure was recorded. The run
wrote ``runs/signoff.csv``, and the row was removed. A further whole run on
the same layout (27 minutes, 8 jobs) gave::

    PASS  ir           2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  gatesim      24 of 24 items passed, 1133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
   * - drop VDD / VSS
     - 6.64% / 6.61%
     - 2.35% / 2.39%
   * - drc markers beyond stock classes
     - 88
     - 0
   * - setup slack at SS, worst clock
     - +24.7 ps
     - +25.3 ps
   * - hold slack, worst corner (FF)
     - +7.7 ps
     - +8.5 ps
   * - ``ctrl_clk`` setup at SS (flow's final extraction)
     - not recorded
     - +44.3 ps
   * - power (TT, workload)
     - 61.8 mW
     - 61.7 mW
   * - cell area
     - 7,795.2 um2
     - 7,788.3 um2

The worst drop lies at the centres of C0 and SB1, between bump columns,
where the current crosses M6 to reach a column. Widening M6 to 0.416 um
(about 19% of its tracks) is the next step if more margin is needed.

Unchecked: the drop and power rest on the fakeram macros' Liberty power
plus the locked 2.0 and 3.0 mW, so they are estimates. DRC ran on 90 of the
die's 450 windows, as the sign-off samples them.
