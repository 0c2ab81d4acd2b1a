lp-04: no DC clock gates
========================

lp-03 with the DC clock gates barred (``PNC_BAR_CELLS`` = ICGx*DC, as on
the speed grade, here for the clock power). Commit 54c3284,
``make LEVEL=pnc_lp gds`` with THREADS=8.

Power
-----

::

    part                              lp-03     lp-04
    macros, assumed                 18.000    18.000
    macros, Liberty                  3.079     3.079
    standard cells                  17.254    16.007
    power_mw                        38.334    37.087

    clock                            3.525     2.127
    sequential                       4.295     4.355
    combinational                    9.435     9.525
    leakage, all (macros 1.031)      1.111     1.110

    u_lane                          12.079    11.788
    clock trees                      2.839     1.662
    timing repair                    1.239     1.493
    hold buffers                     0.290     0.283
    u_packer                         0.262     0.244
    u_status                         0.116     0.116
    other top-level cells            0.088     0.096
    u_drain                          0.084     0.082
    u_tapupd                         0.072     0.067
    u_seq                            0.058     0.057
    u_regs                           0.056     0.056
    u_ptrs                           0.041     0.038
    SRAM gates and wrappers          0.024     0.019
    unit clock gates                 0.008     0.006

    macro u_c0                       0.449     0.448
    macro u_c1                       0.447     0.448
    macro u_o0                       0.667     0.668
    macro u_o1                       0.235     0.234
    macro u_sa0                      0.322     0.322
    macro u_sa1                      0.320     0.320
    macro u_sb0                      0.320     0.320
    macro u_sb1                      0.319     0.319

The clock power returns to lp-02's (2.13 mW) and the standard cells fall
to 16.01 mW, 2.39 mW under the goal. Clock gates: 351 ICGx2, 68 ICGx1,
57 ICGx3, 9 ICGx5, 4 ICGx4; clock buffers 334 (144 BUFx6f, 118 BUFx4,
52 BUFx8, 20 BUFx12f).

Idle (``make LEVEL=pnc_lp idle-power``): standard cells 0.671 mW, macros
1.031 mW, 1.702 mW together against the 2.5 mW target; idle over full
load 3.98%. With u_o0's gate enable tied high (``make LEVEL=pnc_lp
idle-power-faults``) the idle power reads 4.576 mW and the check fails.

Timing
------

Placement: -55.0 ps at SS on the PTRS estimator's loop. After the trees:
+8.8 ps. Routed: setup +12.3 ps at SS, hold +5.8 ps at FF on the flow's
extraction.

Sign-off
--------

``make LEVEL=pnc_lp check-final`` passed (floorplan at 51.96% with pins
equal to release 1.2's, placement and chains, SLVT 0.8%, M6 and M7 tracks
14.5% and 20.4%, clock at TT, SS and FF, GDS, spares, scan flush of all 16
chains, idle power and its fault run, clock buffers). Then
``signoff run signoff/pnc_lp.toml --record`` (22 min 39 s, 8 jobs)::

    SIGNOFF PASS pnc_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS    +22.6 ps   u_lane.accumulator_i[1][0] -> u_lane.accumulator_i[1][43]
    hold/func/FF     +5.3 ps    s_axi_wvalid -> u_regs.s_axi_awready
    port skew        21.8 ps at SS (bound 47.05 ps); clock slew 39.0 ps at TT
    drop             1.46% VDD, 1.51% VSS (76 and 76 feed points)
    mutants          26 of 30 (1 set aside), 20 of 20 in control
    power_mw         37.087 (at most 46.2); std_cell_power_mw 16.007 (at most 18.4)

The final DEF's md5 is c889eecf37d506c92944b9b19557e157 at THREADS=8.

Mutants
-------

One mutant fell in the new logic: a macro gate's test enable stuck at 0
(``u_c1.u_gate.u_icg/SE``). It changes only scan mode, and sign-off set it
aside by rule and drew another. The four survivors are release 1.2's
faults, drawn here under other numbers: 7, bit 14 of the output rounding
(release 1.2's 6); 10, the drain's reset (10); 15, bit 1 of the largest
turnaround (15); 26, bit 9 of the tap update's comparison with -32,768
(25). The base's row of ``signoff/pending`` gives their analysis. Release
1.2's survivor 9 (the PTRS estimator's clock) was not drawn.

Decision
--------

This is the level's layout for sign-off. The plan's fourth measure, repair
for power, was not tried: the goals hold with 2.39 mW and 9.1 mW in hand,
and the repair's margin at 941 ps (+12.3 ps) is the level's thinnest
figure.

.. image:: img/lp-04-placement.png
   :width: 500
