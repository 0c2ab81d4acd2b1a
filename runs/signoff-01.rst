signoff-01: whole sign-off from a clean checkout
================================================

This run takes the frozen layout through ``make signoff`` from a clean
checkout, with ``build/`` linked to an empty folder. ``make signoff``
derives the seven-layer stack, synthesizes, runs every layout stage to the
GDS, runs ``make check-final`` and then the whole sign-off. The locked
limits now hold the frozen outline as the goal ``die_area_um2`` (41,934 to
41,935 um2); the project's copy was updated from the lock first.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
     - time
   * - first clean run
     - 21d3faa
     - ``make signoff THREADS=8``
     - SIGNOFF OPEN, 28 passed, open: mutants
     - 33 min 17 s (flow about 5 min, sign-off 28 min)
   * - mutant work
     - 22b5073 and later
     - ``signoff run ... --only bench,coverage,mutants``, with ``patience``
       unset, 10 and 100
     - 25 of 30 each time
     - about 5 min each
   * - release run
     - ec9c0ba
     - ``make signoff THREADS=8``
     - SIGNOFF OPEN, 28 passed, open: mutants
     - 29 min 31 s (flow and check-final included)
   * - recorded run
     - ec9c0ba
     - ``signoff run signoff/pnc.toml --record --out build/signoff-record -j 8``
     - SIGNOFF OPEN, 27 passed, open: mutants; record wrote 15 figures
     - 27 min 57 s
   * - release bars
     - ec9c0ba
     - ``signoff run signoff/pnc.toml --release --out build/signoff-release -j 8``
     - SIGNOFF FAIL, 28 passed, failed: mutants (no pending row holds at release)
     - 21 min 36 s

The final DEF of both clean runs is byte for byte the DEF of route-02
(MD5 dd067ad1616e6801a2f003880de4ddb9): the flow repeats exactly with its
thread count pinned. Every figure of the first clean run equals route-02's.

First clean run
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1433 s
    OPEN  mutants      1 of 2 items passed, 1643 s
            note: survivor 6 (all): rtl/pnc_pkg.sv:31: u_lane.output_q[14] stuck at 1 in 'value < -48'sd2048' ...
            note: survivor 9 (all): rtl/pnc_clock_gate.sv:10: u_gate_drain.test_enable inverted at pin SE of u_gate_ptrs.u_icg
            note: survivor 10 (all): rtl/pnc_drain.sv:48: u_drain.rst_n stuck at 1 in 'if (!rst_n) begin' ...
            note: survivor 15 (all): rtl/pnc_seq.sv:391: u_seq.turnaround_count[1] stuck at 1 ...
            note: survivor 25 (all): rtl/pnc_pkg.sv:20: u_tapupd.updated_i[49] inverted in 'value < -48'sd32768' ...
    PASS  drc          3 of 3 items passed, 1645 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The new goal passed: ``die_area_um2/min 41935 (at least 41934)`` and
``die_area_um2/max 41935 (at most 41935)``. No check failed.

Mutants
-------

``mutants`` is the one check that does not pass: 25 of 30 caught against
26, and 20 of 20 in control logic. The run record "Mutant survivors of the
sign-off draw" (``runs/mutants-notes.rst``) works each survivor through the
specification and the interface document. None of the five changes a port
or a register under any input sequence that they allow, so no bench check
can catch one, and none was added.

- 6 and 25 force or invert a bit of a comparison that the value's range or
  the bound's low zero bits make irrelevant. ``make mutant-proofs`` proves
  both by SAT over every value of the register that feeds the comparison,
  and each proof has a counterpart that must fail and does.
- 9 keeps the PTRS clock gate open; no PTRS register that reaches an output
  loads outside pass 1.
- 10 can leave the drain's read enable high for one cycle inside the
  8-cycle reset, a read whose data nothing takes. The ``reset`` run's four
  8-cycle resets, one while the drain streams, pass on it.
- 15 forces bit 1 of the largest turnaround, and every turnaround is 18
  cycles (binary 10010).

Three attempts were made, each on a different cause:

1. Better tests. Each survivor was worked through the documents for an
   allowed input that shows it: among others a ``TURNAROUND`` read before
   any pass ends and just after a reset, inputs at each saturation bound,
   and an 8-cycle reset from traffic. None shows a survivor, for the
   reasons above.
2. More time for the sign-off's proofs, by ``patience`` at 10 and at 100.
3. The project's own proofs, where a proof can be written small: SAT
   proofs of 6 and 25 (``make mutant-proofs``), which pass, with failing
   counterparts.

The sign-off's own proofs stop undecided on all five. The help says that
``patience`` multiplies every tool's time-out; with ``patience`` at 10 and at
100 the proofs kept ``prlimit --cpu=20`` and ``--cpu=13`` and the figure
stayed 25 of 30. The ``pnc:mutants:all`` row in ``signoff/pending`` therefore
starts with ``tool:`` and names the own proofs. The design and the draw were
not changed.

Release run
-----------

The release run at ec9c0ba (``make signoff`` from a clean clone) gave the
same verdict and the same figures::

    PASS  slack        36 of 36 items passed, 257 s
    PASS  gatesim      24 of 24 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1441 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 1500 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: the mutant proofs keep their 20 s and 13 s CPU limits ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded run and the release-bar run on the same layout are in the
run record release-1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-02 (commit 70341f5)
     - signoff-01 (commit ec9c0ba)
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed
   * - setup slack at SS, worst clock (func)
     - +25.3 ps
     - +25.3 ps
   * - hold slack at FF (func)
     - +8.5 ps
     - +8.5 ps
   * - drop VDD / VSS
     - 2.35% / 2.39%
     - 2.35% / 2.39%
   * - power (TT, workload)
     - 61.7 mW
     - 61.7 mW
   * - mutants
     - 25 of 30, open
     - 25 of 30, open (``tool:`` row), 6 and 25 proved by the project
   * - die area goal
     - not in the lock
     - 41,934.5 um2, passed
   * - DRC markers beyond stock classes
     - 0
     - 0

Routed layout
-------------

The routed layout is that of route-02, byte for byte, so its pictures stand:

.. image:: img/route-02-layout.png
   :width: 500

The README shows the placement instead (``make placement-picture``):

.. image:: img/signoff-01-placement.png
   :width: 500

What the sign-off left out or estimated
---------------------------------------

- DRC judged 90 of the die's 450 windows, as the command samples them.
  32,939 markers in 14 rules that stock blocks break too are not judged.
- The SRAM timing and power rest on the fakeram macros' typical-only views:
  paths through the SRAMs are estimates at SS and FF, and the macro power in
  ``power`` and ``ir`` is the specification's 2.0 and 3.0 mW.
- DRC and LVS take the fakeram macros as black boxes with their LEF pins.
  LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device, since ASAP7 has no LVS deck.
- ``rtl``: 1,147 of 16,567 compare points rest on 20,000 random cycles.
- ``power``: activity from a run without cell delays, so no glitch power.
- ``corners``: one set of RC rules serves the slow and the fast corner.

Noticed
-------

- The project's clock report (``make check-clock``) reads 60.1 ps of slew at
  SS on the clock pin of one packer clock gate (``u_packer.clockgate$_21``).
  The sign-off's clock slew limit of 60 ps applies at TT, where the same
  report reads 48.5 ps and the sign-off 35.4 ps at the registers. The SDC
  sets no clock-path transition limit.
- One branch is not covered: the else arm at ``rtl/pnc_seq.sv:389`` (99.8%
  of branches).
- A CI run at d2479de met a fault of the sign-off's mutant check itself:
  ``error run: the bench did not start: prlimit: failed to execute
  .../mutants/bench0/test=workload.sh: Text file busy``. The row then named
  the whole check (``pnc:mutants``), so it held that error as open and CI
  passed. The row now names the item ``all`` alone (``pnc:mutants:all``),
  so an error in any other item fails. A run with the narrowed row
  (``--only bench,mutants``) gave OPEN with 25 of 30, as before. The whole
  runs above were made with the broader row; their items were the same.
