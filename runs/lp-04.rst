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

Addendum: clock skew (review R15-1)
-----------------------------------

Sign-off's ``clock_skew_ns`` is the spread of the ``core_clk`` register
clock pins at one corner. Each pin's arrival is taken midway between its
early and late arrival, with the 5% derates, and macros and clock gates
are left out. No path need join the two pins. On this layout the spread
is 42.8 ps at SS, in ``func`` and ``shift`` alike (31.1 ps at TT, 25.1 ps
at FF)::

    release  pin                                          SS, mid
    1.5      u_ptrs.sum_i[3]$_DFFE_PP_/CLK                245.75 ps  earliest
    1.5      u_lane.accumulator_q[0][40]$_DFFE_PP_/CLK    288.57 ps  latest
    1.2      u_tapupd.step_i[2][18]$_DFFE_PP_/CLK         217.61 ps  earliest
    1.2      u_tapupd.taps[30]$_DFFE_PP_/CLK              247.20 ps  latest

The two branches share the port, ``clkbuf_0_core_clk`` and
``clkbuf_leaf_0_core_clk``, and part at net ``clknet_leaf_0_core_clk``
(55.3 ps). Output arrivals at SS on sign-off's extraction::

    early branch                        late branch
    clkbuf_1_1__f_core_clk  BUFx4   94.7   u_gate_lane.u_icg        ICGx4   78.6
    clkbuf_leaf_2_core_clk  BUFx6f 127.6   clkbuf_0__2702_          BUFx12f 99.5
    clkbuf_leaf_3_core_clk  BUFx6f 152.5   clkbuf_2_1_0__2702_      BUFx8  129.8
    u_gate_ptrs.u_icg       ICGx4  172.8   clkbuf_3_1__f__2702_     BUFx8  156.8
    clkbuf_0__2703_         BUFx12f 203.8  clkbuf_4_1__f__2702_     BUFx6f 183.2
    u_ptrs.clockgate$_32    ICGx2  245.1   clkbuf_leaf_4__2702_     BUFx6f 219.5
                                           u_lane.clockgate$_21     ICGx2  246.4
                                           clkbuf_0_u_lane__02255_  BUFx12f 268.1
                                           clkbuf_leaf_0_u_lane__02255_ BUFx6f 288.5

Release 1.2's pair lies under the lane's gate on both sides.

Cause
~~~~~

The tree builder left the two trees alike. At placement estimates, on the
clock-tree stage's database, the register skew is 29.4 ps here and
28.0 ps on release 1.1's tree, which release 1.2 keeps. Extraction then
adds 13.4 ps here and 1.6 ps there. Here the units' registers come
earlier than estimated by unequal amounts: 21.6 ps in the PTRS estimator,
21.1 ps in the drain, 15.7 ps in the packer and 14.6 ps in the lane.
Release 1.2's four units move by 12.1 to 14.1 ps.

The early end is the trunk that delays the PTRS and drain gates. Its three
hops are each about 50 um long and are driven by a BUFx4 and two BUFx6f.
The estimate puts their slews at 37 to 44 ps where extraction gives 29 to
33 ps. ``u_gate_ptrs.u_icg/CLK`` thus arrives 16.3 ps earlier than
estimated, and ``u_gate_lane.u_icg/CLK`` only 3.2 ps earlier. Release
1.2's trunk to the same gate is a BUFx4 and a BUFx12f, and it moves 8.9 ps
against 3.9 ps. Under the PTRS gate, the 14 registers behind
``u_ptrs.clockgate$_13`` and ``u_ptrs.clockgate$_32`` hang on the root net
of the unit's tree. They arrive at 245.8 to 249.5 ps, and the rest of the
unit at 250.7 to 270.4 ps.

The late end is made by 49 lane registers that sit behind inferred gates
with two buffers below the gate. For the latest pin these are an ICGx2,
then a BUFx12f and a BUFx6f. The 49 registers arrive at 275.0 to
288.6 ps, against a mean of 267.6 ps. In release
1.2 the same accumulator bits sit behind an ICGx8DC with one BUFx12f below
it (241.2 ps).

Neither the SRAM gates nor the isolation registers set the figure. The
macros and their gates are not counted. The SRAM tree hangs on
``clknet_leaf_1_core_clk``, the packer's trunk, which is on neither
branch. Both pins belong to registers that release 1.2 has.

Trials show that no tree setting alone brings the figure back. Each trial
ran the clock-tree, routing, ECO and final stages on a copy of this run's
placed database. Skew is counted by sign-off's rule, on the stage's
estimates and on the final SPEF::

    trial                                         estimate   final SPEF
    as released (final DEF c889eecf again)         29.4 ps     45.5 ps
    BUFx4, x8, x12f at 50 ps                       41.1 ps     43.0 ps
    BUFx4, x6f, x8 at 50 ps                        75.3 ps     68.9 ps
    as released, DC gates allowed                  34.4 ps     37.1 ps
    BUFx4, x8, x12f at 50 ps, DC gates allowed     54.0 ps     51.5 ps
    SRAM gates left on the register tree (1)       26.4 ps     23.7 ps

    (1) A diagnosis only. The macros run ungated.

The stage balances on placement estimates, and no later stage measures
or corrects the skew.

What it costs
~~~~~~~~~~~~~

Setup was timed at SS and hold at FF, one corner per session, with
``sta`` on the final netlist. Each path's skew is its launch clock's mid
arrival less its capture clock's. The window column holds every register
clock within 29.6 ps, release 1.2's skew, around the registers' mean::

    setup at SS, sign-off's extraction             slack   skew   window  no skew
    u_lane.accumulator_i[1][0] -> [1][43]          +22.6   31.5   +28.6   +54.1
    u_ptrs.step[1] -> u_ptrs.y[44]                 +30.3   13.6   +35.4   +43.9
    u_lane.ptrs_q[1] -> u_ptrs.product_q[27]       +31.2   23.3   +32.8   +54.6

    setup at SS, final SPEF
    u_lane.gradient_ii[1][1] -> accumulator_i[1][43]
                                                   +13.2    7.1   +13.2   +20.2
    u_ptrs.step[1] -> u_ptrs.y[44]                 +22.4   14.3   +29.8   +36.7
    u_lane.ptrs_q[1] -> u_ptrs.product_q[27]       +25.1   23.6   +28.4   +48.7

The level's worst setup path in sign-off is launched from the late branch,
behind ``u_lane.clockgate$_21``, the gate of the latest pin. It is
captured 31.5 ps earlier, behind ``u_lane.clockgate$_27``, in the same
accumulator. The skew beyond release 1.2's costs it 6.0 ps. The PTRS
loop's paths into the early branch lose 5.1 ps on sign-off's extraction
and 7.4 ps on the final SPEF. With the window, the worst register-to-register
setup slack is +26.3 ps on sign-off's extraction (now +22.6 ps) and stays
+13.2 ps on the final SPEF. At FF the worst hold, +6.1 ps, is on the port
path ``s_axi_wvalid`` to ``u_regs.s_axi_awready`` and is not on either
branch. Held within release 1.2's FF skew of 18.7 ps around the mean, the
53 hold paths that touch the tails change by -3.9 to +3.6 ps.

Release 1.5 was not rebuilt for this addendum. Its final DEF keeps md5
c889eecf37d506c92944b9b19557e157.

The five-tap derivative removes the cause: its routed ECO stage measures
the trees on extracted wires and evens them out (run 5tap-06).
