gap-01: every level with the idle-gap mend and the SRAM checks' margin
=====================================================================

Three findings on releases 1.1 to 1.6 (the design review's F16-1 to F16-3)
changed the RTL of every level, the constraints and CI. This run lays out
every level once more, or changes it by ECO once more, and signs each off
once more.

What changed
------------

- The idle-gap mend (``eco/pnc_gap.patch``, commit 4268f9e): ``pnc_seq``
  counts the cycles with no symbol beat offered, no set loaded, no symbol
  waiting and the lane idle; at 163,840 such cycles it releases the
  coefficient store (an unused set counts as stale) and seeds the next
  symbol as a slot's first, so that the held c_0 is forgotten. The patch
  applies without fuzz to release 1.1's sources (the base, ``eco/gap.mk``)
  and after release 1.2's patch (``eco/eco.mk``), so every derivative
  carries it. It also changes the model (``PncModel.idle_gap``, five
  tests) and the bench's queue run, which gains cases A, B, B with an
  unused set, and C; each copy's model makes its vectors again, and every
  run but the queue run keeps its vectors.
- The cases without the mend (``make gap-prefail``): each case alone fails
  on release 1.1's ``pnc_seq`` in its own step, and case C passes with the
  mend::

      gap-prefail: case a fails without the mend: [cycle 364748] ERROR: output symbol 18 beat 0: got tlast 0 tuser 50 tdata f8710041885b057c, expected tlast 0 tuser 00 tdata 9616ae70885b8571
      gap-prefail: case b fails without the mend: [cycle 328987] ERROR: output symbol 19 beat 0: got tlast 0 tuser 53 tdata 8b00f3058806133e, expected tlast 0 tuser 53 tdata d3558b4b87538a55
      gap-prefail: case b_unused fails without the mend: [cycle 316073] ERROR: output symbol 16 beat 0: got tlast 0 tuser 50 tdata 8804d0c878cb50de, expected tlast 0 tuser 50 tdata 96131e6f885de583
      gap-prefail: case c fails without the mend: [cycle 327174] ERROR: output symbol 18 beat 0: got tlast 0 tuser 51 tdata 52dbdaaf7ff9e7ff, expected tlast 0 tuser 51 tdata 34b68c7fbf3ae73f
      gap-prefail: case c passes with the mend

  Case A's first slot (tuser 00) is dropped and slot 5's symbol comes out
  in its place; in B and C the right symbol comes out with the old set or
  the old seed. The bench's cases differ from the cases as found in three
  ways: the gaps last 165,840 cycles, not 11 or 16 slot times; case A
  sends two symbols in each of slots 0 to 5, back to back, not fourteen at
  the symbol rate; cases B and C run at ``PASS_LIMIT`` 2. They live in the
  queue run, since the bench already has the twelve runs that sign-off
  allows.
- The SRAM checks (commit 4268f9e): ``set_timing_derate -early 1.10`` and
  ``-late 1.10 -cell_check`` on the fakeram cells in all three SDCs. The
  macros' setup and hold checks read 55.00 ps at SS and FF in the flow's
  timing (``u_o0.u_ram/we_in``) and in sign-off's hold report at FF; the
  hand-off SDCs carry the lines.
- Pins kept as released (commit f7ea069): the mended netlists moved 266 of
  the base's 306 pins and 271 of the compact derivative's, since both
  place their pins by the netlist's connections. ``flow/pnc_pins.def`` and
  ``flow/pnc_compact_pins.def`` hold the released floorplans' pins
  (``flow/freeze_released_pins.sh``, at 0058a63), and the two levels place
  their pins from them; every hand-off keeps its released LEF and pins.
- Release 1.2's reference (commit e20e81b): the two syntheses of the lane
  differed in ``u_lane.sym_addr``'s data in 115 of 2,048 random states,
  all with the lane's address gate closed. ``flow/eco1_reference.py`` now
  compares a gated register's data where its gates pass an edge; it still
  fails on the copy with one lane cell swapped.
- The routed ECO on ``pnc_compact`` (commit 8972bca): the routed layout
  missed setup by 5.0 ps on the PTRS CORDIC loop, and the repair stopped
  at -0.5 ps on a round of too little gain; the level now asks 5 ps of
  setup margin and rounds for any gain: +3.4 ps on the flow's extraction,
  +10.6 ps at sign-off.
- The trees of ``pnc_5tap`` (commit 98a946d): built to the base's 40 ps,
  they gave 44.7 ps of register skew at TT on placement estimates and
  39.6 ps routed, over the level's 29.6 ps bound, and the routed evening
  out went only from 78 to 71 ps by its own measure. Built to 20 ps they
  give 15.6 ps at TT, 17.6 ps at SS and 15.3 ps at FF routed.

Builds
------

Every level was built with ``THREADS=4`` by ``make LEVEL=... gds
power-feed`` and checked by ``make LEVEL=... check-final`` (``make
check-eco1`` for release 1.2), at the scripts of commit 98a946d. A stage
reruns when its inputs' content changes: the later script commits reran
the stages of the levels built before them, and each gave the same final
DEF (the base rebuilt from its floorplan in a folder of its own; the
compact derivative, the speed grade and the low-power build from their
trees; release 1.2's ECO again on the base).

.. list-table::
   :header-rows: 1

   * - level
     - final DEF md5
     - flow's setup at SS
     - flow's hold at FF
   * - ``pnc``
     - 94dcbcbdf2783634ff250fa7f0b5ce57
     - +17.4 ps
     - +8.0 ps
   * - ``pnc_eco1`` (``7_eco1.def``)
     - 9345e955b5a8bbfa0041afceee3c2d81
     - +17.4 ps
     - +8.0 ps
   * - ``pnc_compact``
     - c95b4de3678359554f3c50645318c716
     - +3.3 ps
     - +9.8 ps
   * - ``pnc_fast``
     - 58d21d2d75d052c7a89923229409148c
     - +15.6 ps
     - +8.7 ps
   * - ``pnc_lp``
     - 03ad3b777ec0f086e10810e1d51feaaf
     - +18.0 ps
     - +8.6 ps
   * - ``pnc_5tap``
     - 8ba996c7cc3e53091ccd5e0dd135bc84
     - +11.9 ps
     - +7.5 ps

Sign-off
--------

Each level's whole sign-off ran once on these layouts with ``--record``
(``-j 8``), one at a time::

    SIGNOFF OPEN pnc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pnc_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pnc_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pnc_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_5tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole sign-off of ``pnc_5tap`` and of ``pnc_lp`` on the same
layouts, without ``--record``, compared their figures with the recorded
ones::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc_5tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pnc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second whole sign-off of the other four levels on the same layouts, at
c992ce5 (``make signoff-level``, ``signoff-eco1``, ``signoff-compact`` and
``signoff-fast`` with ``THREADS=4``, one at a time, on 2026-12-27), gave
the same verdicts with every recorded figure within 2%::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Their setup and hold slacks are those of the first runs: +25.0 and +7.9 ps
(``pnc``), +25.0 and +5.0 ps (``pnc_eco1``), +10.6 and +9.5 ps
(``pnc_compact``), +27.3 and +8.6 ps (``pnc_fast``).

Every check passes on every level but ``mutants`` on the four levels whose
``mutants:all`` rows in ``signoff/pending`` start with ``tool:``. Their
survivors are the same five as before (6, 9, 10, 15 and 25: an output
rounding bit, a test enable, the drain's reset, a turnaround bit and a
comparison bit), none of them in the new logic; the draw of 30 holds no
mutant of the gap counter.

Sign-off's figures, ``func`` at SS and FF (``shift`` setup at SS)::

    level        setup SS   shift SS   hold FF   hold SS   skew     port skew  drop VDD/VSS   power TT   cells synth/placed   mutants
    pnc           +25.0 ps  +7.38 ns   +7.9 ps  +24.5 ps  46.2 ps  36.3 ps    2.35%/2.39%   61.69 mW   47,541/57,762        25 of 30
    pnc_eco1      +25.0 ps  +7.38 ns   +5.0 ps  +24.5 ps  46.2 ps  36.3 ps    2.35%/2.39%   61.69 mW   47,553/57,762        25 of 30
    pnc_compact   +10.6 ps  +7.43 ns   +9.5 ps  +27.7 ps  32.6 ps  17.8 ps    2.60%/2.36%   61.13 mW   47,740/57,028        25 of 30
    pnc_fast      +27.3 ps  +7.48 ns   +8.6 ps  +26.8 ps  30.6 ps  20.2 ps    2.67%/2.71%   69.09 mW   46,687/56,649        25 of 30
    pnc_lp        +25.1 ps  +7.39 ns   +8.6 ps  +23.6 ps  30.8 ps  16.0 ps    1.46%/1.53%   36.97 mW   47,745/58,581        26 of 30
    pnc_5tap      +23.7 ps  +7.41 ns   +7.5 ps  +26.4 ps  17.3 ps   9.2 ps    1.66%/1.62%   42.66 mW   63,599/75,364        27 of 30

At the macro pins, where the checks are now 55 ps, the worst hold at FF
is +11.7 ps (``pnc`` and ``pnc_eco1``, ``u_sb0.u_ram/wd_in[7]``), +20.0 ps
(``pnc_compact``), +17.9 ps (``pnc_fast``), +12.7 ps (``pnc_lp``) and
+13.2 ps (``pnc_5tap``); the worst setup at SS is +221.4 ps
(``pnc_fast``, ``u_sa0.u_ram/ce_in``) and more on the other levels.

The project's checks, beside the sign-off: the five-tap derivative's
registers lie within 15.6 ps at TT, 17.6 ps at SS and 15.3 ps at FF (bound
29.6 ps), with every clock pin within 45.1 ps at SS (bound 60 ps); idle
power 1.79 mW on ``pnc_lp`` and 1.83 mW on ``pnc_5tap`` (target 2.5 mW),
each failing as required with a macro gate's enable tied high. Release
1.2's frozen check and goals pass: no cell added, removed or moved, base
layers, ports, pins, outline and clock tree unchanged, and only M2 to M7
and V1 to V6 differ from the base's GDS (``make check-gds-xor``).

The base and release 1.2 have sign-off clock skew of 46.2 ps and port
skew of 36.3 ps (bound 47.05 ps), against 29.6 ps and 16.0 ps on release
1.1's released layout; the base has no skew bound of its own, and its
trees were not tuned again.


Hand-off
--------

``make handoff-level`` ran on every level (and on release 1.1's views with
``HANDOFF_BUILD=build/pnc HANDOFF_STAGE=6_final``). The views of 1.1 to
1.5 pass: the LEF and pins of 1.2, 1.4 and 1.5 equal 1.1's, and the
models lie within 1.12 / 1.09 ps (1.1), 1.11 / 1.09 ps (1.2),
0.56 / 0.59 ps (1.3), 2.47 / 2.45 ps (1.4) and 1.62 / 1.63 ps (1.5) of
the block at SS / FF. The hand-off SDCs carry the macros' check derates.
Release 1.6's views fail the model check on ``s_coef_tvalid``'s hold, as
in release 1.6, and by more: the SS model asks 155.13 ps where the block
needs 149.00 ps (6.13 ps), and the FF model 97.72 ps against 94.69 ps
(3.03 ps, over the 3.0 ps bound by 0.03 ps); the model is the stricter in
both. Its trial top level meets timing at SS and FF and its fault runs
fail as required.

Pictures
--------

The final placements of the five-tap derivative and of the base, drawn by
``make LEVEL=pnc_5tap placement-picture`` and ``make placement-picture``:
``runs/img/gap-01-5tap-placement.png`` and
``runs/img/gap-01-pnc-placement.png``.

CI
--

``.ci/run`` from a clean clone with an empty ``HOME``: passed at a0e3259
in 30 min 18 s (``THREADS=4``, beside a sign-off run), and at 2dfd6bd in
16 min 46 s (8 threads, alone).
