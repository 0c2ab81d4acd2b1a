5tap-03: one w_k register a tap
===============================

5tap-02 with the second change of ``eco/pnc_5tap.patch``: stage 9 writes
``w_k`` into one register pair for each tap, and tap i's gradient
multipliers read copy i. The copies hold the same value in every cycle, so
the lane's outputs are those of release 1.5's RTL at five taps; the bench
passes 16 of 16 on the patched sources (``make function-5tap``) and
synthesis keeps the copies (``set_register_policy keep``). No cycle is
added. ``make LEVEL=pnc_5tap cts`` with THREADS=8 at commit d282846.

Synthesis: 63,565 cells, 6,089 flip-flops (128 more), 8,675.9 um2; the
scan netlist starts at 52.15% of the frozen core.

Timing at SS
------------

Placement: -30.9 ps on ``core_clk``, TNS -402.7 ps::

    u_ptrs -> u_ptrs     -30.9    39 failing
    u_lane -> u_lane     -12.5     2 failing
    u_tapupd -> u_lane    -6.6     2 failing

After the trees and their repair, every end meets::

    unit      timed  failing   worst  startpoint -> endpoint
    u_lane    11800        0   +10.6  u_lane.filter_iq[0][5] -> u_lane.filtered[19]
    u_ptrs     1045        0    +9.0  u_ptrs.step[4] -> u_ptrs.x[43]
    u_tapupd   1298        0   +17.3
    top         140        0    +9.8  scan_en -> u_gate_lane.u_icg/SE

The lane misses by 1.3% of the period at placement, under the 5% at which
the specification calls for an RTL remedy, and meets after the trees.

Decision
--------

Keep the copies. The lane closes without the carry-save splits and without
a cycle: the turnaround stays 19 cycles. The trees are next (runs 5tap-04
to 5tap-06).

.. image:: img/5tap-03-placement.png
   :width: 500
