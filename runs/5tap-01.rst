5tap-01: the first layout at five taps
======================================

Release 1.5's sources with ``eco/pnc_5tap.patch`` setting
``N_TAPS_DEFAULT`` to 5 and nothing else; the outline frozen from this
synthesis (657 core rows, die 254.394 x 181.710 um); the base's fanout
trees (BUFx4f leaves of at most 32 pins) and ``pnc_lp``'s clock trees (aim
60 ps, guard 75 ps at SS). ``make LEVEL=pnc_5tap cts`` with THREADS=8 at
commit d282846 with the patch's second hunk and ``PNC_FANOUT_LEAF`` taken
out; rebuilt for the picture to the same placed figures.

Synthesis: 63,506 cells, 5,961 flip-flops, 8,643.0 um2; the scan netlist
9,077.5 um2, 52.05% of the core.

Timing at SS
------------

Placement (ideal clocks, 5% OCV, 28 ps uncertainty): -80.7 ps on
``core_clk``, TNS -9,341 ps; ``ctrl_clk`` +35.9 ps::

    u_ptrs -> u_ptrs     -80.7   135 failing   u_ptrs.y[45] -> u_ptrs.seed[8]
    u_lane -> u_lane     -57.9   143 failing   u_lane.w10_i[2] -> u_lane.gradient_ii[0][27]
    u_tapupd -> u_lane   +10.1

After the trees and their repair (``make LEVEL=pnc_5tap PATHS_STAGE=5_cts
grade-paths``)::

    unit      timed  failing   worst  startpoint -> endpoint
    u_lane    11416      117   -35.2  u_lane.w10_q[1] -> u_lane.gradient_qq[2][31]
    u_ptrs     1045       80   -28.9  u_ptrs.step[1] -> u_ptrs.seed[19]
    u_tapupd   1298        0   +33.9
    u_drain    1168        0    +7.4
    u_regs      243        0    +7.3
    top         140        0    +1.3  scan_en -> u_gate_lane.u_icg/SE

The lane's failing ends are the gradient products (``gradient_qq`` 28,
``gradient_qi`` 28, ``gradient_ii`` 24, ``gradient_iq`` 21 at -14.1 to
-35.2 ps), a few ``factor`` bits and five filter products at -5 to -7 ps.
The PTRS estimator's ends are its CORDIC registers ``seed``, ``x``, ``y``,
``ux`` and ``uy``.

Cause
-----

At five taps ``w_k`` feeds the ten gradient multipliers of each component.
Its Booth-encoded nets reach 160 pins and get the fanout stage's trees,
which repair may not touch. On the worst path ``w10_q[1]`` passes its
encoder and two BUFx4f leaves of 26 and 24 pins (57 and 59 ps of slew)
before the partial products: 218 ps from the register to the first
partial-product cell. The CORDIC's ``step[1]`` reaches its shifters
through a BUFx4f leaf of 31 pins at 114.6 ps of slew, and the next cell
takes 130.5 ps. The clock adds to both: ``w10_q[1]`` is clocked at 308.8 ps
and ``gradient_qq[2][31]`` at 258.0 ps, ``step[1]`` at 314.2 ps and
``seed[19]`` at 263.4 ps.

Decision
--------

The lane misses by 57.9 ps at placement, over 5% of the period, so the
specification's remedies apply in their order: the gradient's fanout is
placed and sized first (run 5tap-02). The filter meets without its
carry-save split.

.. image:: img/5tap-01-placement.png
   :width: 500
