fast-03: no DC clock gates, routed, and the first sign-off
==========================================================

fast-02's settings with the DC clock gates barred
(``PNC_BAR_CELLS`` = ``ICGx*DC_ASAP7_75t_L`` in ``flow/pnc_fast.mk``), so
that repairs size a gate within ICGx1 to ICGx5. ``make LEVEL=pnc_fast gds``
with THREADS=8, run twice into two folders: the final DEF has md5
6783376ce7de0287113042ec52dd1991 both times. At commit 0f6b0e4 the same
layout comes from ``make LEVEL=pnc_fast PNC_CTS_CLUSTER_DIAMETER=40 gds``.

Placement and clock trees
-------------------------

``grade_paths.tcl`` at SS::

    stage      failing   lane     PTRS     x to x   y to y   m_out_tready  scan_en  s_coef_tvalid
    4_place          0   +9.1     +3.5     +28.9    +23.1    +150.9        +104.1   +236.6
    5_cts            0   +11.6    +14.4    +56.3    +38.7    +90.2         +3.1     +150.6

Every endpoint met at placement, where fast-02 had 136 failing. The gates
themselves touch no register path, so the change reached the CORDIC
through the repair's course, which this record does not trace: the
repair's rows name ``u_gate_lane.u_icg/SE`` as their worst endpoint in
every round of fast-02 and fast-03 alike. After the trees the lane gate's
test enable, the nearest SG-1 path, has +3.1 ps (fast-02: -14.2 ps), on an
ICGx3.

Routing
-------

No overflow. The global routes read +19.2 ps setup and +8.1 ps hold after
their repair. Detailed routing ended with 0 violations. The flow's own
extraction of the final layout reads +33.8 ps setup at SS and +7.8 ps hold
at FF. ``check-final`` passed: floorplan (52.04%, pins equal to the base
floorplan's), placement and chains, SLVT 16,042 of 57,541 cells (27.9%),
clock trees at TT, SS and FF (slew at most 52.3 ps at TT), nothing above
M7, spares, scan flush, idle power.

.. image:: img/fast-03-congestion.png
   :width: 500

Sign-off
--------

``signoff run signoff/pnc_fast.toml`` (27 min 26 s, 8 jobs)::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.047089 ns (at most 0.04165), u_lane.coef_line[1][20]$_DFF_P_/CLK at 0.3047, mean 0.2577; 67 of 4949 port registers over
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
    SIGNOFF FAIL pnc_fast (not signed off): 26 passed; failed: mutants, clocks, record

Setup read +41.5 ps and hold +7.4 ps. The mutants failed as on every level
(25 of 30, the same five survivors); the grade had no pending row yet. The
record check failed because ``runs/signoff.csv`` had no row for the level.

The port-skew fault
-------------------

Sign-off holds every register that a port reaches within 5% of the period
of the mean arrival at SS: 41.65 ps at 833 ps, against 47.05 ps at 941 ps.
The late registers, traced up their clock nets at SS on the final SPEF::

    u_lane.coef_line[1][20]/CLK        330.0 / 278.4   (late / early arrival, ps)
    clkbuf_leaf_44__2702_ (BUFx12f)    295.2 / 249.6, input slew 49.8
    clock_repeater3161 (BUFx4)         237.8 / 202.8
    clkbuf_leaf_8__2702_ (BUFx12f)     201.1 / 173.0
    ... u_gate_lane.u_icg (ICGx3)       67.1 /  58.0

A register on a leaf of the same level without the repeater,
``u_lane.coef_line[0][0]``, arrives at 286.7 / 240.1 ps. The clock stage's
guard (``repair_clock_slew`` in ``flow/cts.tcl``) had found one lane leaf
net with far pins over its 65 ps aim at SS and put one BUFx4 ahead of four
of its loads: two leaf buffers of 27 and 28 registers and two lane gates of
6 registers each. Those 67 registers came out about 45 ps later than their
neighbours, after the builder had balanced the tree. At 941 ps the same
lateness would have passed.

Decision
--------

Hold the builder's sink clusters to 30 um (``PNC_CTS_CLUSTER_DIAMETER``),
so that the builder mends far slow pins itself and balances what it adds
(fast-04).

Addendum (release 1.5): the CORDIC's 45 ps
------------------------------------------

Both placements were built again with THREADS=8: fast-02 at 8b3ad22 with ``PNC_BAR_CELLS=``
(8b3ad22 already bars the DC gates), fast-03 at 0f6b0e4. Each gives its record's figures, and
fast-03's ``4_place.def`` equals release 1.4's. Up to ``3_stitch`` the runs are byte-identical,
and both placed netlists keep synthesis's 428 ICGx1. The worst paths at SS, as graded::

    ps, cells, nets   fast-02                                   fast-03
    into the loop     -41.3 step[0] -> y[43], 26 cells, 159 um  +3.5 step[1] -> x[42], 27 cells, 137 um
    y to itself       -34.7 y[27] -> y[42], 24 cells, 101 um    +23.1 y[44] -> y[42], 21 cells, 71 um
    loop registers    79 SDFHx1, 45 SDFHx2, 4 SDFHx4            10 SDFHx1, 118 SDFHx4

``u_ptrs`` stands in the same place (0.28 um apart at the median); the setup repair took another
course. fast-02 resized 24,447 cells and rebuilt 149 cones, fast-03 20,832 and 43. Of the 128
loop registers, all SDFHx1 before the repair, fast-02 made 45 SDFHx2 and 4 SDFHx4, fast-03 118
SDFHx4 (of all registers, 137 and 875 went from SDFHx1 to SDFHx4). The bar acts on the repair
alone: on the same stitched database ``repair_design`` gives one netlist with or without it,
while ``repair_timing`` starts from other figures (worst -25,199.5 against -25,207.7 ps, 6,481
against 6,482 failing endpoints) and ends in another netlist. Barring ICGx8DC alone also changes
it; barring ICGx4DC, ICGx5 or AO333x2 does not. The loop registers' sizes, swapped in place,
account for 23 to 31 ps of the loops to themselves; the rebuilt logic for the rest. A setting
that touches no register path moved the loop by 45 ps, as much as release 1.4's +44.1 ps at SS
after routing. That margin belongs to this netlist; another may take the loop back to -41 ps, so
each grade record gives its slack at placement.
