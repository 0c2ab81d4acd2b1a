compact-02: the first routed trial, its drop, sign-off and hand-off
===================================================================

The whole flow of level ``pnc_compact`` with the register-file group at
(140, 138) um (compact-01), at commit b3fd9f4, 8 threads. It decided the
feed (no offset on the bump array) and found the hand-off model's miss
that compact-03 mends.

Routing
-------

Global routes had no overflow (the route stage stops on any). Setup on the
global routes before repair was +3.3 ps at SS. Detailed routing ended with
0 violations::

    Total wire length = 421646 um.
    Total number of vias = 545347.

The base routed 399,206 um. The denser logic region (58% against 36%)
takes 5.6% more wire. The heat map below is of the global routes: the
macros read full because the kit's fakeram obstructs M1 to M4 over them.
The hottest areas are the mouths of the output channel (x = 171 to 181 um)
and of the symbol channels, just above the macro row, with no overflow.

.. image:: img/compact-02-congestion.png
   :width: 500

Drop, before the outline was fixed
----------------------------------

``make LEVEL=pnc_compact power-feed`` laid the bump array at the die's
origin: 12 bumps, VDD fed at 46 points and VSS at 53. Sign-off's ``ir``
alone on the routed DEF (``--only ir``, 461 s)::

    drop/VDD 2.6423 % (at most 3), 18.5 mV at u_lane._47560_ (43.686, 150.39)
    drop/VSS 2.4823 % (at most 3), 17.4 mV at u_lane.sample_line[3][30]$_DFF_P_ (15.903, 150.66)

The worst points are on the north edge of the west half, where the lane
draws most and the bump row at y = 180 um is off the die, not at the
north-east corner that the plan's sheet model named. The margins are
0.36% (VDD) and 0.52% (VSS), above the plan's 0.3%, so the block takes no
offset on the array and M7 stays at 20% of its tracks.

Sign-off
--------

A whole run (19 min 13 s, 8 jobs)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  mutants      1 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL pnc_compact (not signed off): 27 passed; failed: mutants, record

- ``mutants``: 25 of 30 against 26, the five survivors of ``pnc`` and
  ``pnc_eco1`` (6, 9, 10, 15, 25). The ``tool:`` row
  ``pnc_compact:mutants:all`` now lists it.
- ``record``: no figures were recorded for the level yet (compact-03).
- Setup +25.8 ps at SS (u_ptrs.product_q[0] to u_ptrs.sum_i[43]); hold
  +7.6 ps at FF and +20.3 ps at SS; clock skew 26.9 ps; 61.64 mW; die
  33,509 um2 under the 33,547 um2 goal.

Hand-off: the model missed the block
------------------------------------

``make handoff-compact`` failed the trial's model check at SS::

    model: ss, 1144 figures compared, largest difference 3.24 ps (at most 3.0 ps)
    model: FAIL s_sym_tuser[11] setup core_clk rise: -56.66 ps in the block, -59.90 ps in the model
    model: FAIL s_sym_tuser[1] setup core_clk fall: -74.90 ps in the block, -78.07 ps in the model
    model: FAIL s_sym_tuser[1] setup core_clk rise: -62.35 ps in the block, -65.36 ps in the model

Cause: repair had left the lone buffers of ten ``s_sym_`` inputs beside the
packer's input registers, 34 to 62 um inside the block (base: at most
47 um). The timing model lumps the wire from the pin into the pin's
capacitance: 11.3 fF on ``s_sym_tuser[1]``, against 0.9 fF in release 1.2,
and the trial drove it with a 153 ps slew. Sizing the trial's die to the
block (251.208 x 189.540 um, the base's 276.912 x 207.9 um unchanged)
did not change the slews or the miss.

Fix: the routed ECO stage brings each signal input's lone buffer that lies
more than 20 um from its pin to the pin (``PNC_PORT_REACH``, the
derivative's setting; the base names none and rebuilt to its md5).
compact-03 has the result.
