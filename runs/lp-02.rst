lp-02: clock trees for power
============================

lp-01's netlist and placement with the tree builder given buffers of x4
to x8 (``PNC_CTS_BUFFERS``: BUFx4, BUFx6f, BUFx8; the base's list ends in
BUFx12f) and an aim of 60 ps at SS (``PNC_CTS_MAX_SLEW``; the base's 50 ps),
with the slew guard 15 ps above it. In lp-01 the builder's 178 BUFx12f
drove 5.1 sinks each. At TT the clock pins' slew reads about two thirds of
SS (release 1.1: 40.9 against 60.8 ps), so 60 ps at SS stays near 40 ps
against sign-off's 60 ps. Commit 9548a1a, ``make LEVEL=pnc_lp gds`` with
THREADS=8.

Power
-----

::

    part                              lp-01     lp-02
    macros, assumed                 18.000    18.000
    macros, Liberty                  3.078     3.080
    standard cells                  19.008    18.824
    power_mw                        40.086    39.904

    clock                            2.385     2.124
    sequential                       4.714     4.739
    combinational                   11.909    11.961
    leakage, all (macros 1.031)      1.107     1.106

    u_lane                          13.912    13.951
    clock trees                      2.038     1.764
    timing repair                    1.498     1.548
    u_ptrs                           0.588     0.588
    u_packer                         0.246     0.245
    hold buffers                     0.229     0.230
    other top-level cells            0.099     0.101
    u_status                         0.096     0.096
    u_drain                          0.084     0.082
    u_tapupd                         0.066     0.067
    u_seq                            0.057     0.057
    u_regs                           0.055     0.055
    SRAM gates and wrappers          0.025     0.024
    unit clock gates                 0.016     0.017

    macro u_c0                       0.449     0.449
    macro u_c1                       0.448     0.448
    macro u_o0                       0.667     0.668
    macro u_o1                       0.235     0.234
    macro u_sa0                      0.321     0.321
    macro u_sa1                      0.320     0.320
    macro u_sb0                      0.319     0.320
    macro u_sb1                      0.320     0.320

The clock power falls by 0.26 mW; the repair's cells take back 0.05 mW,
since setup after the trees has less in hand. Clock buffers by the one
rule (``make clock-buffers``): 338 (222 BUFx6f, 85 BUFx4, 22 BUFx8,
9 BUFx12f) against lp-01's 255 (178 BUFx12f, 53 BUFx4, 24 BUFx8).

Idle: standard cells 0.761 mW, macros 1.031 mW, 1.792 mW together; idle
over full load 3.85%.

Timing and clocks
-----------------

After the trees: +7.8 ps. Routed: setup +14.7 ps at SS, hold +8.3 ps at FF.
``make LEVEL=pnc_lp check-clock``: worst clock pin slew 44.1 ps at TT;
skew 29.1 ps at SS; port registers within +14.2 ps of the mean against
47.1 ps. The twelve gates' enables have +359.8 ps or more of setup at SS,
their test enables +50.7 ps (the lane's unit gate) and +84.4 ps or more
(the macro gates).

Decision
--------

Keep the settings: 0.18 mW of standard-cell power, 18.82 mW, still over
the goal.

.. image:: img/lp-02-placement.png
   :width: 500
