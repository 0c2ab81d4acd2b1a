compact-03: input buffers at their pins, and the recorded sign-off
==================================================================

compact-02's layout with the routed ECO stage's new step: each signal
input's lone buffer that lies more than 20 um from its pin moves to the pin
(``PNC_PORT_REACH`` = 20 in ``flow/pnc_compact.mk``), the other cells
locked, and its two nets are routed again::

    eco: rebuffer8 moved from 61.5 um to 2.9 um of s_sym_tuser[11]
    eco: rebuffer11 moved from 61.9 um to 3.6 um of s_sym_tuser[1]
    eco: rebuffer14 moved from 62.2 um to 2.5 um of s_sym_tuser[8]
    ...
    eco: 10 input buffers brought within 20 um of their pins
    eco: after, slow, worst setup 15.1 ps, worst hold 19.6 ps
    eco: after, fast, worst setup 199.1 ps, worst hold 8.4 ps

The ten are ``s_sym_tuser[1]`` and ``[6]`` to ``[13]`` and ``s_sym_tvalid``.
The final DEF has md5 8a114ef9c9391e39c0482537edac7c74 (THREADS=8).

.. image:: img/compact-03-layout.png
   :width: 500

Hand-off
--------

``make handoff-compact`` passed: the trial top level times the models
within 0.61 ps of the block at SS and 0.63 ps at FF (3.24 ps before), the
SDC reads back within its tolerance, and the fault runs fail as required.
``s_sym_tuser[1]``'s pin capacitance fell from 11.3 fF to the buffer's own.

Sign-off
--------

A whole run with ``--record`` (22 min 14 s, 8 jobs)::

    PASS  slack        36 of 36 items passed, 288 s
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1230 s
    OPEN  mutants      1 of 2 items passed, 1322 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN pnc_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the level's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - compact-02
     - compact-03
   * - setup at SS, func
     - +25.8 ps
     - +25.8 ps
   * - hold at FF / SS
     - +7.6 / +20.3 ps
     - +7.8 / +18.8 ps
   * - wire, vias
     - 421,647 um, 545,347
     - 421,641 um, 545,211
   * - drop VDD / VSS
     - 2.64% / 2.48%
     - 2.64% / 2.48%
   * - hand-off model, largest difference at SS
     - 3.24 ps (fail)
     - 0.61 ps

The project's checks on this layout (``make LEVEL=pnc_compact check-final``)
pass: floorplan (65.34%, 1.4000, 33,509.3 um2; M6 18.7%, M7 19.9% of
tracks), placement and chains, SLVT 0.8%, clock trees at TT, SS and FF
(skew 23.2 ps at TT), nothing above M7, spares (1,000 in 25 groups, four
planted faults caught), scan flush of all 16 chains, idle power 4.18%.
