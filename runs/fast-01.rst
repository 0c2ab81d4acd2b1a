fast-01: synthesis for 833 ps and the first placements
======================================================

The speed grade's first trials, on release 1.2's sources with
``flow/constraints/pnc_fast_func.sdc`` (``core_clk`` 833 ps), the base's
outline of 625 core rows and the base floorplan's pins. Each trial ran to
placement with THREADS=8. The scripts are those of commit 8b3ad22; the
settings that differ are given as make variables.

Synthesis
---------

The synthesis script offers the SLVT twins at a leak price. Its layout
estimate (FLOW-040) and the cell count (``flow/check/cell_count.py``) for
each setting tried, beside release 1.2's synthesis at 941 ps:

.. list-table::
   :header-rows: 1

   * - effort, leak price, figures
     - estimate
     - cells
     - area um2
     - SLVT cells
   * - release 1.2: medium, 0.3, none (941 ps)
     - met, 14 ps to spare
     - 47,745
     - 6,480.9
     - 1,694 (3.5%)
   * - medium, 0.1, none
     - missed by 35 ps
     - 47,836
     - 6,523.3
     - 7,844 (16.4%)
   * - medium, 0.04, none
     - missed by 35 ps
     - 47,781
     - 6,516.1
     - 13,497 (28.2%)
   * - high, 0.04, none
     - missed by 35 ps
     - 46,339
     - 6,430.3
     - 9,822 (21.2%)
   * - medium, 0.1, ``latency 0``
     - met, 5 ps to spare
     - 48,138
     - 6,545.2
     - 8,042 (16.7%)
   * - medium, 0.1, ``latency 0 derate 0.05``
     - missed by 7 ps
     - 49,472
     - 6,676.9
     - 11,315 (22.9%)
   * - high, 0.1, ``latency 0 derate 0.05``
     - met, 0 ps to spare
     - 47,072
     - 6,520.1
     - 7,033 (14.9%)

Without a figure, every setting's estimate stops at an output port:
``u_packer.s_coef_tready`` to ``s_coef_tready`` or ``u_drain.m_out_tvalid``
to ``m_out_tvalid``, 35 ps short. The synthesis counts the clock tree's
latency on a port path, since the port delays stand on the real clock; the
constraints count them from the registers' mean arrival, where the latency
cancels. ``latency 0`` takes the tree out of the estimate, and the estimate
then ends on register paths (the lane's ``first_pass`` to ``equalize_*``,
the PTRS estimator's ``step`` to ``x``). ``derate 0.05`` adds 5% of late
derate, the room that the synthesis manual advises for what layout loses.

Placement
---------

``make LEVEL=pnc_fast PNC_SYNTH_EFFORT=medium PNC_AREA_PER_PERIOD= place``
(medium, 0.1, ``latency 0 derate 0.05``): the scan netlist has 7,043.6 um2
of cells, 52.43% of the core. The stage's own report at SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - unit pair
     - worst
     - failing
   * - ``u_ptrs`` to ``u_ptrs``
     - -117.0 ps
     - 92
   * - ``u_lane`` to ``u_lane``
     - -65.0 ps
     - 138
   * - ``u_lane`` to ``u_ptrs``
     - -25.0 ps
     - 6

The worst path is ``u_ptrs.sum_q[43]`` to ``u_ptrs.x[45]``, the CORDIC's
first cycle. The build folder was reused by the next trial, so
``flow/check/grade_paths.tcl`` did not run on this placement.

``make LEVEL=pnc_fast PNC_AREA_PER_PERIOD= place`` (high, 0.1, ``latency 0
derate 0.05``): the scan netlist has 6,886.8 um2 of cells, 52.04% of the
core, against release 1.2's 6,862.0 um2 (51.98%). ``grade_paths.tcl`` on
the placement at SS, ideal clocks::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane        8857      219       219      0     -50.8  u_lane.w10_q[14] -> u_lane.gradient_qq[1][29]
    u_ptrs        1045      110       110      0     -71.2  u_ptrs.step[0] -> u_ptrs.y[43]
    u_tapupd       838        0         0      0     +46.4  u_tapupd.taps[48] -> u_tapupd.taps[56]
    total        17438      329       329      0

    m_out_tready to the drain's gate enables               +155.4
    scan_en to the lane gate's test enable                 +118.9
    s_coef_tvalid to the packer gate's enable register     +238.2
    u_ptrs.x to itself                                      -36.2
    u_ptrs.y to itself                                      -63.9
    u_tapupd.taps[0] to itself                             +129.6

The failing set is the plan's: register paths in the lane and the PTRS
estimator, none at a port. The CORDIC's path from ``step[0]`` to ``y[43]``
runs 841 ps against 770 ps required, through the one-hot shift select and
two 46-bit add and subtract steps; 15 of its 26 logic cells are still LVT. The
repair stopped with 194% of the cells' area free, at a point where 1% of
the period was worth 1.8% of area (RSZ-9933).

Decision
--------

Synthesis at high effort, leak price 0.1, ``latency 0 derate 0.05``: it
gave the better placement (-71.2 against -117.0 ps) on less area, with the
SLVT share at 14.9% of cells. The repair is given more room next
(fast-02).

.. image:: img/fast-01-placement.png
   :width: 500
