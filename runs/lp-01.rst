lp-01: the SRAM clock gates alone
==================================

The low-power build's first layout: release 1.2's sources with the SRAM
clock gates of ``eco/pnc_lp.patch`` (each wrapper's ``pnc_clock_gate``,
enable ``ce``, test enable ``scan_en``) and the base's settings otherwise.
The clock-tree stage hangs the eight gates' clock pins on the SRAM tree
(``PNC_SRAM_GATES`` = 1) and joins their test enables to the unit gates'
``scan_en`` line. ``make LEVEL=pnc_lp gds`` with THREADS=8 at the state of
commit 9548a1a before its tree settings; the layout is not kept.

Power
-----

``signoff run signoff/pnc_lp.toml --only power`` on the routed layout, TT,
the workload (mW; units by the first name component, top-level cells by
the name the flow gave them; macro rows are each macro's Liberty power)::

    part                         release-1.2     lp-01
    macros, assumed                 18.000    18.000
    macros, Liberty                 24.277     3.078
    standard cells                  19.381    19.008
    power_mw                        61.659    40.086

    clock                            2.360     2.385
    sequential                       4.767     4.714
    combinational                   12.255    11.909
    leakage, all (macros 1.031)      1.106     1.107

    u_lane                          14.154    13.912
    clock trees                      2.031     2.038
    timing repair                    1.632     1.498
    u_ptrs                           0.594     0.588
    u_packer                         0.244     0.246
    hold buffers                     0.235     0.229
    other top-level cells            0.106     0.099
    u_status                         0.075     0.096
    u_drain                          0.114     0.084
    u_tapupd                         0.067     0.066
    u_seq                            0.057     0.057
    u_regs                           0.055     0.055
    SRAM gates and wrappers          0.004     0.025
    unit clock gates                 0.014     0.016

    macro u_c0                       3.040     0.449
    macro u_c1                       3.033     0.448
    macro u_o0                       3.117     0.667
    macro u_o1                       3.011     0.235
    macro u_sa0                      3.021     0.321
    macro u_sa1                      3.020     0.320
    macro u_sb0                      3.017     0.319
    macro u_sb1                      3.019     0.320

The gated clock pins draw what the access counts predict (the
specification's "Low-power build" section): O0 0.667 mW against
0.471 mW of clock pin and 0.129 mW of leakage, O1 0.235 mW. The macros'
Liberty power falls from 24.28 to 3.08 mW. The standard cells fall by
0.37 mW. The SRAM gates and the clock trees draw 0.03 mW more than the
ungated branch, where the specification expected 0.08 mW less; the fall
is the new layout's spread (the lane -0.24 mW, the repair's cells
-0.13 mW).

Idle (``make LEVEL=pnc_lp idle-power``): standard cells 0.772 mW, macros
1.031 mW (leakage alone), 1.803 mW together against the 2.5 mW target;
idle over full load 3.88%. Release 1.2: 0.868 and 23.9 mW.

Timing
------

Synthesis: 47,737 cells. Placement: -29.7 ps at SS on the PTRS
estimator's loop (release 1.1's base: -22.5 ps). After the trees: +13.3 ps.
Routed, on the flow's extraction: setup +25.6 ps at SS, hold +7.5 ps at
FF. The tree is balanced at the macro pins through the gates: the eight
pins arrive at 288.0 to 292.0 ps at SS against the registers' mean of
283.1 ps.

Decision
--------

Keep the gates. ``power_mw`` meets its goal (40.09 against 46.2 mW), the
standard cells do not (19.01 against 18.4 mW).

.. image:: img/lp-01-placement.png
   :width: 500
