route-01: first routed layout and whole sign-off
================================================

The clock tree, routing, ECO and finish stages took the place-02 placement
to a GDS in under two minutes of tool time (cts 42 s, route 26 s, eco 15 s,
finish 9 s, gds 13 s, 8 threads). One whole sign-off run then judged the
layout in both modes at SS, TT and FF. Its verdict was SIGNOFF FAIL, with 23
checks passed and 6 failed.

.. image:: img/route-01-layout.png
   :width: 500

.. image:: img/route-01-congestion.png
   :width: 500

The congestion map is of the global routes. The macros read as full because
their obstructions cover M1 to M4. Global routing had no overflow, and the
router ended with no violation.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - worst hold (ps)
   * - place, ideal clocks
     - -13.1
     - -279
     - -7.6
   * - tree built, before repair
     - -102.9
     - -24,425
     - -36.8
   * - after the tree's repair
     - +0.9
     - 0
     - +10.0
   * - global route, after repair
     - +11.4
     - 0
     - +7.8
   * - ECO and final extraction
     - +17.6
     - 0
     - +8.5 at FF
   * - sign-off
     - +24.7
     - 0
     - +7.7 at FF

Clock tree at SS: ``core_clk`` insertion 200 to 225 ps, skew of registers and
macro clock pins together 25.2 ps, port registers within 14.7 ps of the mean.
The unit gates' enable paths have 450 to 538 ps of setup slack. Clock-pin
slew is 46.6 ps at TT (limit 60 ps).

Sign-off
--------

The report's failing lines::

    FAIL  structure    4 of 6 items passed
      2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
      18 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], ...
    FAIL  ir           0 of 2 items passed
      drop/VDD 6.6396 % (at most 3), 46.5 mV at clkbuf_leaf_57__2689_ (80.676, 152.01)
      drop/VSS 6.6056 % (at most 3), 46.2 mV at clkbuf_leaf_73__2689_ (108.216, 159.84)
    FAIL  gatesim      0 of 24 items passed
      BENCH FAIL: 1 errors in test idle ... unknown command c6 at 49
    FAIL  drc          3 of 4 items passed
      rule/V1.S.3 88 markers at (186.01, 150.68) and 87 more; stock blocks have none
    FAIL  mutants      1 of 2 items passed
      83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for pnc

Figures: power 61.8 mW (42.3 mW of macros), cell area 7,795.2 um2,
utilisation 54.5%, 56,200 placed cells, 401,044 um of wire, no wire on M8 or
M9.

Causes and fixes
----------------

* structure: the AXI4-Lite response bit 0 is always 0, and the register map
  uses no field in ``wdata`` bit 15 or bits 20 to 31. These are listed under
  ``[[allow]]`` with that reason. ``--only structure`` then passed.
* gatesim: gate simulation fills the bench's memories with random words, and
  the bench's command loop read past its end command after ``$finish``.
  ``finish_run`` now holds its caller. ``--only gatesim`` then passed 24 of
  24 items.
* ir: the M7 straps stopped at the core edge, so the north row of bump pads
  (centres at y = 180 um) fed nothing, and the north 45 um of the die hung
  on the straps' ends. A trial with the straps taken to the die edge and M2
  rails gave 4.62% and 4.55%, with the worst points moved to the middle of
  the C0 and SB1 macros.
* drc: the grid joined M1 rails straight to M5, and its V1 cuts stood corner
  to corner with signal V1 cuts. M2 rails between M1 and M5 cleared it in the
  same trial.
* mutants: the five survivors change no port in any reachable run (listed in
  ``signoff/pending``).

Unchecked in this run: the fakeram macros have no layout in the kit, so DRC
and LVS take them as black boxes, and paths through them rest on their
typical-only timing views with a 10% derate. Those timing figures are
estimates.
