5tap-06: routed trees evened out, and the level's sign-off
==========================================================

5tap-05 with two steps added to the routed ECO stage. First, each signal
input's lone buffer that lies over 20 um from its pin is brought to the pin
(``PNC_PORT_REACH``, as on ``pnc_compact``): rebuffer2470 moved from
59.5 um to 13.9 um of ``s_axi_wdata[4]`` and rebuffer23 from 42.3 um to
2.3 um of ``scan_in[15]``. Second, laypnr's ``repair_clock_tree`` evens out
the routed trees on extracted wires to 25 ps of skew with pins under 50 ps
(``PNC_ECO_CLOCK_SKEW``, ``PNC_ECO_CLOCK_SLEW``), rerouting and
extracting, and takes back a round that loses setup: the cause of release
1.5's skew that run lp-04's addendum names. ``make LEVEL=pnc_5tap gds``
with THREADS=8 at commit bd6d672; final DEF md5
fea00e4f7f094d130cbe9cea0d69e9b2.

Clock trees
-----------

``repair_clock_tree`` changed 85 clock cells and connections in its first
round, which it kept (its own count of ``core_clk`` skew 52.9 ps before,
35.9 ps after), and undid its second. Setup on the flow's extraction went
from +18.6 ps to +19.5 ps at SS; hold repair then took FF hold from
+1.0 ps back to +9.6 ps.

The project's clock check (``make LEVEL=pnc_5tap check-clock``), registers
and macro pins::

    corner  skew      worst slew
    TT      20.7 ps   37.1 ps
    SS      23.0 ps   52.8 ps (u_tapupd.clockgate$_48/CLK)
    FF      18.6 ps   30.3 ps

against 30.8, 39.4 and 25.4 ps of skew on 5tap-05. The check holds the
registers' skew at 29.6 ps and every pin at 60 ps at SS and TT; it fails
at SS with u_sb0's gate buffer made a BUFx2 (162.9 ps) and on a skew bound
of 10 ps.

Setup at SS by unit on the final layout's extraction (``make
LEVEL=pnc_5tap PATHS_STAGE=6_final grade-paths``)::

    unit         timed  failing   reg-reg   port     worst  startpoint -> endpoint
    u_lane       11800        0         0      0     +19.3  u_lane.error8_i[0]/QN -> u_lane.factor_iq[23]/D
    u_ptrs        1045        0         0      0     +20.1  u_ptrs.step[2]/QN -> u_ptrs.y[44]/D
    u_tapupd      1298        0         0      0     +57.7  scan_en -> u_tapupd.clockgate$_48/SE
    u_seq          489        0         0      0     +55.5  scan_en -> u_seq.clockgate$_21/SE
    u_drain       1168        0         0      0     +72.8  scan_en -> u_drain.m_out_tdata[43]/SE
    u_packer      3025        0         0      0     +42.2  scan_en -> u_packer.clockgate$_13/SE
    u_regs         243        0         0      0     +34.2  rst_n -> u_regs.s_axi_rdata[16]/D
    u_status       267        0         0      0     +68.4  scan_en -> u_status.clockgate$_1/SE
    top            140        0         0      0     +51.8  scan_en -> u_gate_lane.u_icg/SE
    macros        1376        0         0      0    +123.8  scan_en -> u_o0.u_gate.u_icg/SE
    total        20851        0         0      0

Clock buffers by the one rule (``make clock-buffers``): 390 (219 BUFx6f,
84 BUFx4, 65 BUFx8, 22 BUFx12f, of which 8 drive the macro clock pins);
clock gates 546 (453 ICGx2, 51 ICGx3, 29 ICGx1, 8 ICGx5, 5 ICGx4).

Sign-off
--------

``signoff run signoff/pnc_5tap.toml --record``: SIGNOFF PASS, 28 passed.

- Setup +26.8 ps at SS (``u_lane.error8_i[0]`` to
  ``u_lane.factor_iq[23]``), hold +7.9 ps at FF (``u_seq.out_lane[0]`` to
  ``u_o0.u_ram/we_in``) and +28.2 ps at SS; shift +7.41 ns.
- ``clock_skew_ns`` 0.0238 (release 1.5: 0.0428), ``port_skew_ns`` 0.0140,
  clock slew 33.8 ps at TT.
- Drop 1.51% on VDD and 1.49% on VSS, at 86 feed points a rail.
- Cells: 63,565 from synthesis, 63,313 by the size check (128,000
  planned), 77,117 placed; cell area 10,615.6 um2; wire 505,689 um, vias
  711,813; DRC 0 markers beyond stock classes on 99 of 494 windows.
- ``equiv``: 118 of 118 outputs, 6,097 of 6,097 registers' next states and
  1,368 of 1,368 macro inputs proved against the level's synthesis.
- Coverage 100% of lines, 99.77% of branches.
- ``bench_symbol_cycles`` 8,181; ``TURNAROUND`` 19 after an update, 18
  after the seed, in the bench.

Mutants: 27 of 30 (at least 85%: pass), 20 of 20 in control. One mutant
fell in release 1.5's logic, a macro gate's test enable stuck at 0, and
sign-off set it aside by its scan-mode rule and drew another. The three
survivors are release 1.2's faults under other numbers; the base's row of
``signoff/pending`` and ``runs/mutants-notes.rst`` give their analysis,
which holds at five taps:

- 20, bit 14 of ``u_lane.output_q`` stuck at 1 in ``sat12``'s comparison
  with -2,048 (release 1.2's 6): ``output_q`` is ``(z + 1) >>> 1`` of a
  16-bit ``z``, so no value escapes the clamp.
- 10, ``rst_n`` stuck at 1 for ``u_drain.out_ce`` alone (release 1.2's
  10): the read enable can stay high one cycle inside a reset, a read
  whose data nothing takes.
- 15, bit 1 of ``turnaround_max`` stuck at 1 (release 1.2's 15): at five
  taps every turnaround is 18 (10010) or 19 (10011), and bit 1 is 1 in
  both.

Power
-----

``signoff`` at TT on the workload, in mW, beside release 1.5 (run lp-04)::

    part                          release 1.5     5tap-06
    macros, assumed                 18.000    18.000
    macros, Liberty                  3.079     3.078
    standard cells                  16.007    21.454
    power_mw                        37.087    42.532

    clock                            2.127     2.733
    sequential                       4.355     5.953
    combinational                    9.525    12.769
    leakage, all (macros 1.031)      1.110     1.133

    u_lane                          11.788    16.382
    clock trees                      1.662     2.163
    timing repair                    1.493     1.795
    hold buffers                     0.283     0.278
    u_packer                         0.244     0.241
    u_tapupd                         0.067     0.117
    other top-level cells            0.096     0.116
    u_status                         0.116     0.097
    u_drain                          0.082     0.079
    u_regs                           0.056     0.061
    u_seq                            0.057     0.057
    u_ptrs                           0.038     0.039
    SRAM gates and wrappers          0.019     0.024
    unit clock gates                 0.006     0.005

    macro u_c0                       0.448     0.449
    macro u_c1                       0.448     0.448
    macro u_o0                       0.668     0.666
    macro u_o1                       0.234     0.234
    macro u_sa0                      0.322     0.322
    macro u_sa1                      0.320     0.320
    macro u_sb0                      0.320     0.320
    macro u_sb1                      0.319     0.319

The lane's two more taps add 4.59 mW; the clock trees add 0.50 mW (1,057
more registers, the 50 ps aim and the macro gates' buffers).

Idle (``make LEVEL=pnc_5tap idle-power``): standard cells 0.735 mW, macros
1.031 mW, 1.767 mW together against the 2.5 mW target; idle over full load
3.25%. With u_o0's gate enable tied high the idle power reads 4.647 mW and
the check fails.

Hand-off
--------

``make LEVEL=pnc_5tap handoff-level``: the GDS, LEF with the level's
outline, netlist, SPEF, Liberty at SS, TT and FF, func and shift SDC and
pin order; the SDC reads back to every port's slack (at SS exactly, at FF
within the 2.36 ps tolerance); the trial top level routes clean and meets
setup and hold with the models at SS (+472.5 / +62.1 ps) and FF
(+663.8 / +21.4 ps); the fault runs fail as required.

The model check misses on one of the 1,144 figures at SS: the SS model
gives ``s_coef_tvalid``'s hold at ``core_clk`` as 162.07 ps, where the
block needs 156.79 ps at the trial's slews, 5.28 ps over, against the
project's bound of 3.0 ps. The model is the stricter, so a top that meets
it meets the block. Every other figure at SS, and all at FF, lie within
2.76 ps. The figure belongs to the path into
``u_packer.coef_frame_open``, through an AO331x1's B1 input. In one
session with the final layout the gap stays 5.3 ps when the register, its
clock leaf buffer, the input buffer, the inverter or the hold buffer on
the path is swapped for another size, and when the input's fanout net is
repeated at its loads (tried in the ECO stage, and dropped); it moves to
5.9 ps only with the AO331 swapped for an AO331x2. laypnr's timer and its
model writer thus differ on that cell's arcs, whose B1 input has 19
state-dependent arcs in the kit's Liberty. The cause inside the model
writer is not proven. The miss stays open.

Decision
--------

This is the level's layout for release 1.6.

.. image:: img/5tap-06-placement.png
   :width: 500
