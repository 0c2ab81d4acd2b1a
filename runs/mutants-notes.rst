Mutant survivors of the sign-off draw
=====================================

The sign-off's mutant check caught 25 of the 30 mutants drawn over all
modules, against a bar of 26, and 20 of the 20 in control logic. The five
survivors are 6, 9, 10, 15 and 25. Each was worked through against the
ports and registers that the specification and the interface document
define. None of them changes a port or a register under any input sequence
that those documents allow, so no bench check can catch them. The
sign-off's own proofs stopped at their CPU limits without settling any of
the five, and ``patience`` did not raise those limits.

6: output rounding into the 12-bit clamp
----------------------------------------

``rtl/pnc_pkg.sv:31``: bit 14 of ``u_lane.output_q`` stuck at 1 at the
comparison ``value < -2048`` of ``sat12``, which forms the I and Q of the
output words.

The output is ``sat12(rnd(z_k, 1))`` (Hemipode-PNC specification, Number
formats), and ``z_k`` is a 16-bit value, so ``rnd(z_k, 1)`` lies between
-16,384 and 16,384. The lane forms it as ``(z + 1) >>> 1`` from its 16-bit
``z`` register. The comparison reads this value as 16 bits. Every negative
value from -16,384 up already has bit 14 set, and forcing bit 14 on a
positive value keeps it positive. Only a value from -18,432 to -16,385
would escape the clamp, and no ``z`` gives one. An enumeration of all
65,536 values of the ``z`` register finds no output that differs. No input
and no start state shows the mutant.

9: test enable of the PTRS clock gate
-------------------------------------

``rtl/pnc_clock_gate.sv:10``: ``scan_en`` inverted at the test enable of
``u_gate_ptrs``. With ``scan_en`` held at 0 in function, the gate passes
every ``core_clk`` edge to the PTRS estimator.

The estimator's product registers load on every edge, but the sum takes a
product only while ``term_valid`` is high, and ``term_valid`` follows the
lane's ``ptrs_valid``. The lane drives ``ptrs_valid`` and ``ptrs_last``
only in pass 1 and resets both. Outside pass 1, therefore, the sums, the
CORDIC state, ``seed``, ``seed_valid`` and ``seed_zero`` keep their values
on every extra edge. The sequencer runs on the ungated clock and sees the
same ``seed_valid`` pulse, so every enable that it drives is unchanged. The
mutant costs power and shows at no port or register. The sign-off sets
such a mutant aside when it shows only through a clock gate's test pin, but
that analysis did not finish.

10: reset of the drain's read enable
------------------------------------

``rtl/pnc_drain.sv:48``: ``rst_n`` stuck at 1 for ``u_drain.out_ce`` alone,
so reset no longer clears the drain's read enable of the output buffer.

Every clock gate's enable flip-flop is set by the first reset edge, so the
drain's clock runs from the second edge of the reset at the latest. At its
first edge in reset, ``busy`` is cleared, and ``out_ce`` takes the read
request of the state before the reset. At its second edge ``out_ce``
follows the request again, which needs ``busy``, so ``out_ce`` is 0. The
interface document's shortest reset is 8 ``core_clk`` cycles. The mutant
can therefore hold ``out_ce`` high for one cycle inside the reset. That is
a read of output buffer O0 (``drain_output`` and the lane's select are
reset, so write enable is low). The drain takes read data only through
``landing``, which reset holds at 0, and the lane takes an old word only
from its own read, in pass 2 and later. The four 8-cycle resets of the ``reset`` run,
one of them while the drain streams, pass on this mutant as they must. The
sign-off sets aside a mutant that changes only a RAM's pins while idle, or
reads that no output uses, but that analysis did not finish.

15: largest tap turnaround
--------------------------

``rtl/pnc_seq.sv:391``: bit 1 of ``turnaround_count`` stuck at 1 where
``turnaround_max`` takes a new largest turnaround (``TURNAROUND[12:8]``).

The interface document gives ``TURNAROUND[4:0]`` as the turnaround of the
last pass and ``[12:8]`` as the largest since reset. The bench may
therefore expect the largest field to equal the largest last-pass figure
seen since reset. In this design every turnaround is 18 cycles (binary
10010), for the seed and for the update alike. The lane's read sequence
runs from ``pass_start`` to its last read at cycle 1,580 with no stall, the
seed starts from the pass's last subcarrier rather than the last PTRS one,
and no ``CONFIG`` or ``PTRS_AMP`` field changes the timing. Bit 1 of 18 is
already 1, so the mutant writes 18, which is the right value. Every bench
run that completes a symbol ends with ``turnaround: largest 18 cycles, last
18 cycles``, and the ``ptrs_free`` run reads 18 during pass 2 after a seed
whose last PTRS mark is on subcarrier 1,583. A read right after a reset, or before any pass has
ended, sees the reset value 0, which the mutant does not touch, since it
acts only when a larger turnaround is recorded.

25: tap update into the 16-bit clamp
------------------------------------

``rtl/pnc_pkg.sv:20``: bit 9 of the 19-bit updated I part of a tap
inverted at the comparison ``value < -32768`` of ``sat16``.

-32,768 is a multiple of 2^15, so a 19-bit value lies below it exactly
when the signed number in its bits 18 to 15 is below -1. Bits 14 to 0 never
decide the comparison, and inverting bit 9 changes no result. An enumeration of all
524,288 values confirms it. The mutant is a pure logic equivalence, and no
input or start state shows it.

Sign-off proof and patience
---------------------------

For each survivor the sign-off runs an equivalence proof limited to 20 s
of CPU and a set-aside analysis limited to 13 s. The equivalence proof
stopped at its limit on 6, 10, 15 and 25. On 9 it ended at once as not
equivalent, since the clock gate's test pin, which the proof sees as an
output, does change. The set-aside analysis stopped at its limit on all
five. The configuration's top-level ``patience`` key was
tried at 10 and at 100. The proof command lines kept ``prlimit --cpu=20``
and ``--cpu=13`` and the verdict stayed at 25 of 30, so ``patience`` does
not reach these proofs and is not set.

.. list-table::
   :header-rows: 1

   * - run (``--only bench,coverage,mutants -j 4``)
     - patience
     - mutants
     - mutant proof CPU limits
     - wall time
   * - ``build/signoff-mut-base``
     - 1 (not set)
     - 25 of 30; 20 of 20 in control
     - 20 s and 13 s
     - 5 min 39 s
   * - ``build/signoff-mut-p10``
     - 10
     - 25 of 30; 20 of 20 in control
     - 20 s and 13 s
     - 6 min 8 s
   * - ``build/signoff-mut-p100``
     - 100
     - 25 of 30; 20 of 20 in control
     - 20 s and 13 s
     - 5 min 18 s

Final run
---------

The last run, on commit 22b5073 with no ``patience``, was::

    signoff run signoff/pnc.toml --only bench,coverage,mutants --out build/signoff-mut-final2 -j 4

It gave::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 46 s
    OPEN  mutants      1 of 2 items passed, 292 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

That is 25 of 30 caught and 20 of 20 in control (mutant 100 of the control
draw was proved equivalent and replaced). Survivors 6, 9, 10, 15 and 25
are unchanged, and the run took 4 min 54 s.

A repeat with ``patience = 10`` written into a scratch copy of the
configuration (``signoff run ... --only mutants -j 6``) again wrote
``prlimit --cpu=20`` on 17 proofs and ``--cpu=13`` on 2, and again gave 25
of 30 with the same five survivors.

Own proofs
----------

The sign-off's help says that ``patience`` multiplies every tool's time-out,
and the mutant proofs keep theirs. The ``pnc:mutants:all`` row therefore starts
with ``tool:``, and the project's own proofs stand in where a proof can be
written small. ``make mutant-proofs`` (``tests/mutants/``) reads the
package's ``sat12`` and ``sat16`` and writes each mutated comparison beside
them. Yosys's SAT solver proves, over every value of the register that
feeds the comparison, that the clamp's result is unchanged::

    mutants: survivor6: proof pass, as expected
    mutants: survivor6_free: proof fail, as expected
    mutants: survivor25: proof pass, as expected
    mutants: survivor25 -G BIT=15: proof fail, as expected

Each proof has a counterpart that must fail. ``survivor6_free`` takes
``output_q`` as a free 17-bit value instead of the lane's rounding of
``z7_q``; the solver finds ``output_q`` = -18,426, in the range the notes
above give. ``survivor25`` with ``BIT=15`` inverts a bit that decides the
comparison. Survivors 9, 10 and 15 are sequential, and rest on the
arguments above and on the bench runs that pass on them.

The five survivors stand, and the ``pnc:mutants:all`` row stays in
``signoff/pending`` with these reasons.

Run again at 04d74cb with signoff 1.6d and the default ``patience``
(``signoff run signoff/pnc.toml --only mutants``, 2026-12-27): 25 of 30
caught, 20 of 20 in control logic, with the same five survivors (6, 9, 10,
15, 25). The row stays.
