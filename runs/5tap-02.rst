5tap-02: fanout leaves of BUFx8
===============================

5tap-01 with the wide data nets' fanout leaves made BUFx8 in place of
BUFx4f (``PNC_FANOUT_LEAF``): the sizing of ``w_k``'s fanout, and of the
CORDIC's ``step``. The trees are kept from repair, so their leaves' size
is set where they are built. ``make LEVEL=pnc_5tap cts`` with THREADS=8 at
commit d282846 with the patch's second hunk taken out; rebuilt for the
picture to the same placed figures.

Timing at SS
------------

Placement: -68.2 ps on ``core_clk``, TNS -5,687 ps::

    u_ptrs -> u_ptrs     -68.2   105 failing
    u_lane -> u_lane     -43.9   135 failing
    u_tapupd -> u_lane   -16.3     7 failing

After the trees and their repair::

    unit      timed  failing   worst  startpoint -> endpoint
    u_lane    11416       22   -15.7  u_lane.w10_q[2] -> u_lane.gradient_qi[3][27]
    u_ptrs     1045       23   -20.5  u_ptrs.step[1] -> u_ptrs.seed[20]
    u_drain    1168        0   +11.9
    top         140        1    -1.3  scan_en -> u_gate_lane.u_icg/SE

TNS after the trees -435.9 ps, against -2,362.3 ps in 5tap-01.

Decision
--------

Keep the larger leaves. The lane still misses on the gradient products,
by 15.7 ps: each of ``w_k``'s encoded nets still reaches 160 pins through
five leaves. The next remedy in the specification's order is the fanout's
placement: one ``w_k`` register for each tap, beside that tap's two
multipliers (run 5tap-03).

.. image:: img/5tap-02-placement.png
   :width: 500
