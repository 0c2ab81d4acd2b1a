5tap-05: clock gates sized for their own nets
=============================================

5tap-04 with one more step in the clock-tree stage: each clock gate of the
ICGx1 to ICGx5 family whose own net has a pin over 45 ps at SS on
estimated wires takes the next size, for up to four rounds
(``PNC_CTS_GATE_SLEW``). ``make LEVEL=pnc_5tap finish`` with THREADS=8 at
commit d282846 with these settings; rebuilt for the picture to the same
routed figures.

The step raised 34 gates in one round, after which no gate's own net had
a pin over 45 ps on estimated wires. The worst clock pin stays 53.6 ps at
SS, at a gate's clock input (``u_lane.clockgate$_54/CLK``) on a tree net.

Timing
------

After the trees: +5.6 ps at SS. On global routes +13.0 ps. Routed, on the
flow's extraction: setup +18.5 ps at SS, hold +5.3 ps at FF; wire
504,403 um, the router's check clean.

Setup at SS by unit on the final layout's extraction (``make
LEVEL=pnc_5tap PATHS_STAGE=6_final grade-paths`` on the rebuilt layout)::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane       11800        0         0      0     +18.5  u_lane.error8_i[0]/QN -> u_lane.factor_iq[23]/D
    u_ptrs        1045        0         0      0     +20.1  u_ptrs.step[2]/QN -> u_ptrs.y[44]/D
    u_tapupd      1298        0         0      0     +55.5  scan_en -> u_tapupd.clockgate$_52/SE
    u_seq          489        0         0      0     +69.3  scan_en -> u_seq.clockgate$_21/SE
    u_drain       1168        0         0      0     +71.3  scan_en -> u_drain.m_out_tdata[43]/SE
    u_packer      3025        0         0      0     +45.2  scan_en -> u_packer.clockgate$_13/SE
    u_regs         243        0         0      0     +30.5  rst_n -> u_regs.s_axi_rdata[18]/D
    u_status       267        0         0      0     +82.1  scan_en -> u_status.clockgate$_1/SE
    top            140        0         0      0     +50.9  scan_en -> u_gate_lane.u_icg/SE
    macros        1376        0         0      0    +112.3  scan_en -> u_o1.u_gate.u_icg/SE
    total        20851        0         0      0

Clock check::

    corner  worst slew                                      skew, registers and macros
    TT      37.1 ps (u_tapupd.clockgate$_48/CLK)            30.8 ps
    SS      52.8 ps (u_tapupd.clockgate$_48/CLK): PASS      39.4 ps
    FF      30.1 ps                                         25.4 ps

Sign-off on the routed layout (``signoff run signoff/pnc_5tap.toml --only
slack,clocks,electrical``): setup +25.8 ps at SS, hold +4.4 ps at FF,
``clock_skew_ns`` 0.0395, ``port_skew_ns`` 0.0291, clock slew 33.8 ps at
TT; all three checks pass.

Decision
--------

Keep the sizing: every clock pin is within 60 ps at SS. The register skew,
39.5 ps, is still near release 1.5's 42.8 ps: the tree is balanced on
estimated wires and no later stage measures it (the review's R15-1, run
lp-04's addendum). Even the routed trees out (run 5tap-06).

.. image:: img/5tap-05-placement.png
   :width: 500
