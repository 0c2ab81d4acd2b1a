5tap-04: the macro gates through buffers, trees at 50 ps
========================================================

5tap-03 with two changes to the clock-tree stage for the review's R15-2.
Each macro gate drives its macro's clock pin through a BUFx12f beside the
pin (``PNC_SRAM_GATE_BUFFER``): the pin is 25 fF, and ICGx5, the largest
gate outside the barred DC family, gives it 66.7 ps at SS by its Liberty
table. The register trees aim at the base's 50 ps at SS with ``pnc_lp``'s
BUFx4, BUFx6f and BUFx8, and the guard repeats far pins over 55 ps, not
75 ps. ``make LEVEL=pnc_5tap finish`` with THREADS=8 at commit d282846
with these settings.

A first try kept ``pnc_lp``'s aim of 60 ps with the buffers: the macro
pins read 27.7 ps at SS after the tree, but register pins stood at up to
59.8 ps on estimated wires, with no room for routing. It was not routed.

Clock trees
-----------

On estimated wires at SS the eight macro pins read 26.8 to 27.7 ps of
slew, at 308.5 to 310.1 ps against the registers' mean of 312.5 ps; the
worst clock pin read 53.6 ps (``u_lane.clockgate$_54/CLK``). The guard
added two repeaters.

Timing
------

After the trees: worst setup +1.3 ps at SS, every end met. On global
routes +2.3 ps. Routed, on the flow's extraction: setup +15.7 ps at SS,
hold +9.0 ps at FF; the router's check clean, no antenna violation, wire
503,268 um.

Setup at SS by unit on the final layout's extraction (``make
LEVEL=pnc_5tap PATHS_STAGE=6_final grade-paths`` on the layout rebuilt
with THREADS=3, to the same routed figures)::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane       11800        0         0      0     +21.7  u_lane.w10_q[0][0]/QN -> u_lane.gradient_qq[0][30]/D
    u_ptrs        1045        0         0      0     +15.7  u_ptrs.step[2]/QN -> u_ptrs.x[43]/D
    u_tapupd      1298        0         0      0     +45.7  scan_en -> u_tapupd.clockgate$_8/SE
    u_seq          489        0         0      0     +58.6  scan_en -> u_seq.clockgate$_9/SE
    u_drain       1168        0         0      0     +50.7  scan_en -> u_drain.clockgate$_32/SE
    u_packer      3025        0         0      0     +39.8  scan_en -> u_packer.clockgate$_13/SE
    u_regs         243        0         0      0     +26.2  rst_n -> u_regs.s_axi_rdata[19]/D
    u_status       267        0         0      0     +88.3  scan_en -> u_status.sym_drop_count[7]/SE
    top            140        0         0      0     +59.0  scan_en -> u_gate_lane.u_icg/SE
    macros        1376        0         0      0    +109.0  scan_en -> u_o1.u_gate.u_icg/SE
    total        20851        0         0      0

Clock check (``make LEVEL=pnc_5tap check-clock``)::

    corner  worst slew                                 skew, registers and macros
    TT      42.0 ps                                    33.0 ps
    SS      62.4 ps, 7 pins over 60 ps: FAIL           41.6 ps
    FF      -                                          -

The seven pins are one net: ``u_lane._03134_``, driven by an ICGx1 that
synthesis inferred for six registers of ``u_lane.out_wdata``. The tree
builder and the guard act on the nets between buffers, not on a gate's
own output, and repair left the gate at x1.

Decision
--------

Keep the buffers and the aim of 50 ps. Size up the clock gates whose own
net is slow (run 5tap-05).

.. image:: img/5tap-04-placement.png
   :width: 500
