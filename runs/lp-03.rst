lp-03: operand isolation in the lane
====================================

The patch gains the lane's operand isolation: the multipliers' operands
hold in cycles whose products no sum or register takes. In pass 1 the
sample line holds past ``sample_line[0]`` and tap 0's filter sample is
forced to zero; the gradient's ``error8`` and ``coef8`` load only with
``valid8``; the PTRS terms ``ptrs_z`` and ``ptrs_q`` load only with
``ptrs_valid``; a side tap's filter sample is forced to zero while that
tap is zero, by a registered flag, with an assertion that no product taken
had a nonzero tap isolated. The bench, the lock and the four-state reset
check pass on it unchanged (``signoff run --only lock,design,bench``: 16 of
16, ``bench_symbol_cycles`` 8,177). A fourth group, enables on the product
registers and the coefficient line, was measured in a stand-alone
gate-level model of the lane at -0.18 mW for 148 more clock gates and was
dropped. lp-02's settings otherwise; ``make LEVEL=pnc_lp gds`` with
THREADS=8 (the state of commit 54c3284 without the DC gates' bar).

Power
-----

::

    part                              lp-02     lp-03
    macros, assumed                 18.000    18.000
    macros, Liberty                  3.080     3.079
    standard cells                  18.824    17.254
    power_mw                        39.904    38.334

    clock                            2.124     3.525
    sequential                       4.739     4.295
    combinational                   11.961     9.435
    leakage, all (macros 1.031)      1.106     1.111

    u_lane                          13.951    12.079
    clock trees                      1.764     2.839
    timing repair                    1.548     1.239
    hold buffers                     0.230     0.290
    u_packer                         0.245     0.262
    u_status                         0.096     0.116
    other top-level cells            0.101     0.088
    u_drain                          0.082     0.084
    u_tapupd                         0.067     0.072
    u_seq                            0.057     0.058
    u_regs                           0.055     0.056
    u_ptrs                           0.588     0.041
    SRAM gates and wrappers          0.024     0.024
    unit clock gates                 0.017     0.008

    macro u_c0                       0.449     0.449
    macro u_c1                       0.448     0.447
    macro u_o0                       0.668     0.667
    macro u_o1                       0.234     0.235
    macro u_sa0                      0.321     0.322
    macro u_sa1                      0.320     0.320
    macro u_sb0                      0.320     0.320
    macro u_sb1                      0.320     0.319

The combinational cells fall by 2.53 mW and the sequential by 0.44 mW,
and the PTRS estimator from 0.59 to 0.04 mW, but the clock power rises by
1.40 mW. The tree builder sized 369 of the 489 clock gates to the DC
family (130 ICGx2p67DC, 102 ICGx4DC, 94 ICGx5p33DC, 23 ICGx6p67DC,
16 ICGx8DC; lp-02: 40) and balanced the lane's free registers against them
with 325 buffers under the lane's gate, against 117 in lp-02 with fewer
gates and more registers: 607 clock buffers in all.

Idle: standard cells 0.824 mW, macros 1.031 mW, 1.855 mW together; idle
over full load 4.54%.

Timing
------

Synthesis: 47,531 cells. Placement: -64.9 ps at SS on the PTRS
estimator's loop, whose RTL did not change (the netlist around it did; see
the addendum to fast-03's record on the repair's sensitivity). After the
trees: -9.4 ps. Routed: -2.3 ps at SS in the same loop, which the ECO
stage did not close; hold +9.6 ps at FF.

Decision
--------

Keep the isolation; bar the DC clock gates, so that the builder keeps
gates that need no balancing against the free registers (lp-04).

.. image:: img/lp-03-placement.png
   :width: 500
