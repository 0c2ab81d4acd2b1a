fast-02: repairs that spend area on speed, to global route
==========================================================

fast-01's netlist (high effort, leak price 0.1, ``latency 0 derate 0.05``)
with one change: the repairs run at high effort and take 1% of the period
to be worth 20% of area (``PNC_AREA_PER_PERIOD`` = 20 in
``flow/pnc_fast.mk``; with the default weight the repairs of fast-01
stopped where it was worth 1.4 to 1.8%). This is
commit 8b3ad22 with ``PNC_BAR_CELLS`` empty, ``make LEVEL=pnc_fast route``
with THREADS=8. (The commit's ``flow/pnc_fast.mk`` already bars the DC
clock gates, a setting that this run did not have; fast-03 adds it. The
placement was rebuilt so in release 1.5's work and gives these figures.)

Placement
---------

``grade_paths.tcl`` on the placement at SS, ideal clocks::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane        8857       58        58      0     -29.0  u_lane.sample_line[0][22] -> u_lane.equalize_iq[30]
    u_ptrs        1045       78        78      0     -41.3  u_ptrs.step[0] -> u_ptrs.y[43]
    total        17438      136       136      0

    m_out_tready to the drain's gate enables               +142.3
    scan_en to the lane gate's test enable                  +97.9
    s_coef_tvalid to the packer gate's enable register     +238.1
    u_ptrs.x to itself                                      -29.7
    u_ptrs.y to itself                                      -34.7

The failing endpoints fell from 329 to 136 and the worst from -71.2 to
-41.3 ps. The repair stopped where 1% of the period was worth 16.1% of
area (RSZ-9933).

Clock trees
-----------

After the trees and the stage's repair, every register path met: the lane
at +4.4 ps, the PTRS estimator at +6.6 ps, ``x`` and ``y`` to themselves at
+16.6 and +20.2 ps. Two port paths failed::

    u_gate_lane.u_icg/SE    -14.2 ps   from scan_en
    u_gate_drain.u_icg/SE    -4.9 ps   from scan_en

The stage's report of the worst path::

    clock network delay (propagated)            287.7   (the registers' mean, where the budget counts from)
    input external delay                        416.5   (half the period)
    scan_en to u_gate_lane.u_icg/SE, 4 inverters  94.5
    u_gate_lane.u_icg/CLK arrival                 64.3
    library setup time (ICGx8DC, SE)              84.3
    slack                                        -13.7

The unit gate stands at the tree's top, so its clock arrives 223 ps before
the registers' mean and the path gets that much less time. The repair had
sized the gate to ICGx8DC, whose test-enable setup at SS is 81 to 84 ps;
the ICGx1 to ICGx5 family has 44 to 50 ps at the same slews. The SG-1 port
paths are watched for exactly this: on release 1.1's layout the lane
gate's path was the nearest to zero (+1.4 ps by the plan, +3.2 ps on the
flow's extraction).

Global route
------------

No overflow. On the global routes after their repair the stage reads
+4.5 ps setup and +9.2 ps hold. ``grade_paths.tcl`` on the global-route
database (wires estimated from the placement) still finds seven port
paths under zero, all from ``scan_en`` to gate test enables: five
synthesized gates in ``u_drain`` (worst -7.1 ps) and the drain and lane
unit gates (-3.8 and -2.7 ps). Detailed routing was stopped.

Decision
--------

Bar the DC clock gates (``PNC_BAR_CELLS`` = ``ICGx*DC_ASAP7_75t_L``), so
that repairs size a gate within the ICGx1 to ICGx5 family (fast-03).

.. image:: img/fast-02-placement.png
   :width: 500
