place-01: first placement at five taps
======================================

The first synthesis with the flow's script counted 64,046 cells at
``N_TAPS`` = 5, and the flow placed it on a die of 254.8 x 182.0 um at 52.0%
utilization. Placed timing at SS, with ideal clocks, 5% OCV, 28 ps
uncertainty, scan flip-flops and clock gates, missed by 42.4 ps on
``core_clk``. ``ctrl_clk`` met with 35.9 ps.

All 51 failing endpoints were inside ``u_ptrs``::

    -42.4  core_clk  u_ptrs  u_ptrs  u_ptrs.sum_q[0] -> u_ptrs.x[41]
    u_ptrs -> u_ptrs   -42.4   51 failing
    u_tapupd -> u_lane   4.8
    u_lane -> u_lane     5.4

Cause
-----

The first CORDIC cycle negated P when its real part was negative, folded
into a three-input sum, before two iterations. The real part of P can never
be negative, since every PTRS term adds ``A (|z_I| + |z_Q|)``. The
negation was logic with no function on the worst path.

The cell count also moved the tap count. The same script gives 48,208 cells
at three taps, 56,029 at four and 64,054 at five, about 7,900 cells a tap.
Three taps lie nearest to 50,000.

Fix
---

``N_TAPS`` became 3, and the specification, the model and the RTL dropped
the half turn (commit 32a0998). The next run is place-02.

.. list-table::
   :header-rows: 1

   * - figure
     - place-01
     - place-02
   * - ``N_TAPS``
     - 5
     - 3
   * - cells from synthesis
     - 64,046
     - 48,208
   * - die
     - 254.8 x 182.0 um
     - 242.3 x 173.1 um
   * - worst setup on ``core_clk``
     - -42.4 ps
     - -13.1 ps
   * - total negative slack
     - -817.8 ps
     - -279.1 ps
   * - worst setup on ``ctrl_clk``
     - 35.9 ps
     - 76.7 ps
