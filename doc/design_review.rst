Hemipode-PNC design review
==========================

The plan was reviewed twice, and both reviews came before the RTL. The second
review's cases led the specification to add slot and symbol numbers to the
streams (R2-1 to R2-3) and the 20 ps allowance between the clock ports (R2-4);
the specification did not have them first. This table keeps every fault, its
fix and the test or run that covers it. A bench run is named by its ``+test=``
value. The state column says what has been run.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - Read data of a macro turns to X one cycle after the read, so words
       unpacked over four cycles lose three subcarriers.
     - high
     - Every read word goes into a holding register at stage 1.
     - every bench run in the four-state simulator; sign-off ``gatesim`` from random
       starts
     - bench passes in the four-state simulator; ``gatesim`` passes 24 of 24
       (route-02)
   * - DR-2
     - A symbol without PTRS gives P = 0, and the CORDIC turns that into a
       seed rotated by about 100 degrees.
     - high
     - ``c_0`` comes from the held value of the same slot, or 1 at a slot's
       first symbol and after reset.
     - ``ptrs_free``
     - passes bit-exact
   * - DR-3
     - The packer's gate opens after the first beat, so subcarrier 0 is lost.
     - high
     - ``tready`` is low while the gate is closed and rises a cycle after the
       gate opens.
     - ``stalls`` (6,000 idle cycles before symbols, gaps mid-symbol)
     - passes bit-exact
   * - DR-4
     - ``PASS_LIMIT`` 1 ends a symbol after the PTRS pass, uncorrected.
     - medium
     - 0 and 1 read as 2, values above 5 as 5.
     - ``pass_limit`` (0, 1, 2, 5, 7)
     - passes bit-exact
   * - DR-5
     - One capture point cannot serve the packer and the lane a symbol apart.
     - medium
     - ``REF_EXP`` is captured at a symbol's first beat; the pass fields at
       the start of pass 1.
     - ``capture``
     - passes bit-exact
   * - DR-6
     - Gated units miss the synchronous reset when their gates reset closed.
     - high
     - Gate-enable flip-flops reset to 1.
     - ``reset``; sign-off ``gatesim`` from random and all-ones starts
     - bench passes; ``gatesim`` passes from three random starts and all
       ones (route-02)
   * - DR-7
     - Symbols run before any coefficient set has loaded.
     - high
     - A valid flag on the store; symbols without a set are dropped.
     - ``framing``, ``queue``
     - passes bit-exact
   * - DR-8
     - Frames are counted, not delimited, so one bad length shifts every
       later frame.
     - high
     - Both inputs are framed by ``tlast``; a bad frame is dropped whole.
     - ``framing``
     - passes bit-exact
   * - DR-9
     - The PTRS seed does not fit 20 cycles with 16 CORDIC iterations.
     - high
     - 12 iterations at two a cycle; pass 1 bypasses the ICI filter.
     - every run reads ``TURNAROUND``; assertion in ``pnc_seq``; placed
       timing at SS
     - 18 cycles measured; the CORDIC's half turn removed after place-01
   * - DR-10
     - One feed point a bump gives 3.7% drop on VDD.
     - medium
     - Every M7 strap under a bump's pad is a feed point.
     - sign-off ``ir`` with the bump sources
     - 6.64% in route-01 with straps short of the north pads; 2.36% on
       VDD and 2.39% on VSS after the grid change
   * - DR-11
     - The tap-count rule undercounted a tap.
     - medium
     - The shared factor ``w_k`` gives two complex multiplies a tap;
       ``N_TAPS`` is confirmed by synthesis.
     - cell counts at ``N_TAPS`` 3, 4 and 5 in the README
     - 48,208, 56,029 and 64,054 cells; 3 chosen

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R2-1
     - A slot-first symbol dropped by framing leaves the old set valid, and
       every later slot is paired with the wrong set.
     - high
     - Slot numbers on both inputs; a symbol starts only with its own slot's
       set; a used set is released for any symbol that starts a new slot.
     - ``queue``
     - passes bit-exact
   * - R2-2
     - The demapper cannot tell which symbol was dropped.
     - medium
     - ``m_out_tuser`` carries the slot and symbol numbers of each output
       symbol.
     - every run compares ``m_out_tuser``
     - passes
   * - R2-3
     - A set loaded before its slot's first symbol is released by that
       symbol, so the slot runs on the next set.
     - high
     - A set that has served nothing is never released for its own slot.
     - ``queue``, ``workload``
     - passes bit-exact
   * - R2-4
     - Skew between the ``core_clk`` and ``ctrl_clk`` ports is never
       budgeted.
     - medium
     - At most 20 ps of port skew, added to the uncertainty between the
       clocks in the SDC and given to the integrator.
     - sign-off ``sdc`` and ``slack``
     - in the SDC; ``sdc`` and ``slack`` pass in route-02

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R3-1
     - After an idle gap of 16 slots the 4-bit slot number matches again, and
       a whole slot runs on the old set.
     - high
     - The store records that its set has served a symbol and the last
       symbol number; such a set is released for a slot-first symbol or a
       symbol number that does not increase.
     - ``queue`` (slot 7 returns after 16 slots and an idle gap)
     - passes bit-exact; fails with the new-slot rule disabled
   * - R3-2
     - With PTRS on subcarrier 1,583 the seed lands after 22 cycles.
     - high
     - Pass 1 forms ``e_k r_k`` without the filter stages, and the CORDIC's
       first cycle folds in the sign step.
     - ``TURNAROUND`` in every run; a PTRS flag on subcarrier 1,583 in
       ``ptrs_free``
     - 18 cycles measured in every run
   * - R3-3
     - A set that depends on pilots of its own slot stalls the stream.
     - medium
     - The set must be offered by the end of its slot's first symbol; stated
       in the integration notes.
     - none (an integration rule)
     - documented
   * - R3-4
     - AXI4-Lite paths into ``core_clk`` registers miss the port budget.
     - medium
     - AXI inputs go only to ``ctrl_clk`` registers, and ``irq`` is a
       ``ctrl_clk`` register.
     - sign-off ``slack`` on the port paths
     - AXI4-Lite port paths meet in route-02
   * - R3-5
     - A registered ``tready`` is still high at the edge that starts reset.
     - medium
     - The reset starts at that edge, and a beat taken there is lost with it.
     - ``reset``
     - passes
   * - R3-6
     - A same-cycle ``awready`` would depend combinationally on ``awvalid``.
     - medium
     - The ready signals are registered and rise a cycle after the valids.
     - ``axi``
     - passes
   * - R3-7
     - A W1C write seen at two ``core_clk`` edges clears a bit set at the
       first.
     - low
     - The clear applies at exactly one ``core_clk`` edge.
     - ``axi``
     - passes
   * - R3-8
     - The kit's memory models OR new data into the old word.
     - medium
     - The project simulates with its own models, in which a write replaces
       the word.
     - every run
     - passes
   * - R3-9
     - A gradient term reaches exactly ``2^31``.
     - low
     - Terms are 33 bits; the 44-bit sum cannot overflow.
     - ``pass_limit`` (full-scale inputs)
     - passes
   * - R3-10
     - The specification and the interface disagreed on ``s_coef_tready``.
     - low
     - One rule: high while the store is released, not being read, and the
       packer's gate is open.
     - ``framing``, ``queue``
     - passes

Review of release 1.2
---------------------

One review read the requirements, the plan of release 1.2 and the released
1.1 RTL, documents and sign-off configuration. Its four findings changed the
plan before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - ECO-1
     - The clear-mask bit was planned in the status unit on ``core_clk``. A
       ``core_clk`` register loaded from ``wdata`` misses setup by over
       150 ps, breaks the rule that only ``ctrl_clk`` registers capture
       AXI4-Lite inputs, and fails equivalence on its clock.
     - high
     - The mask bit sits in the register file on ``ctrl_clk``, on a
       ``ctrl_clk`` leaf and the ``ctrl_clk`` chain. One new flip-flop on
       ``core_clk``, two on ``ctrl_clk``.
     - sign-off ``equiv`` on ``pnc_eco1``; the W1C race case of the patched
       ``axi`` run; sign-off ``slack`` in ``func`` and ``shift``
     - the mask bit is ``spare_g10_ff0`` on ``clknet_leaf_9_ctrl_clk`` and
       chain 15; ``equiv`` proves its next state and clock; ``axi`` passes
       and fails with the set-wins rule inverted; ``slack`` passes (release
       1.2 run)
   * - ECO-2
     - The spare budget was undercounted (about 27 gates with 5 AO22 and 5
       INV, more than one group holds), the group g24 stands 58 um from the
       register file, and a new flip-flop loads its leaf by about 2.6 fF,
       which moves the leaf by 7 ps at SS and 3 ps at FF against a worst hold
       of +7.9 ps.
     - medium
     - A gate table by type; two groups, chosen by query (g18 and g11
       expected); the leaf chosen by load and hold slack; every sink of a
       touched leaf timed at FF.
     - the ECO stage's list of used spares and its leaf report; sign-off
       ``slack`` and ``clocks`` on ``pnc_eco1``
     - 28 spares in g10, g11, g17 and g18; leaves chosen with 15.0 and
       20.3 ps of hold before and 13.7 and 16.9 ps after; hold +7.9 ps at FF
       as in 1.1; ``slack`` and ``clocks`` pass (release 1.2 run)
   * - ECO-3
     - At a ``PASS_LIMIT`` of 0, 1 or 2, pass 2's change count compares the
       seeded decisions with the uncorrected ones of pass 1, so the bit
       would be set on almost every symbol.
     - high
     - The event also needs a last pass of 3 or more; at a limit of 2 the
       bit stays 0, and the interface says so.
     - patched ``pass_limit`` and ``early_stop`` runs (``PASS_LIMIT`` 0 to
       7, ``EARLY_STOP`` on and off) against the model
     - pass; at limits 0 to 2 pass 2 changes 10 to 1,144 decisions and the
       bit stays 0; six runs fail with the pass-3 term dropped
   * - ECO-4
     - 1.1 sets dont_touch on every spare and tie net, the spare check fails
       a spare whose output drives a net, and the chain check and scan flush
       skip every ``spare_`` cell, so the ECO's first disconnect stops and a
       spliced spare ends its chain.
     - high
     - The ECO clears dont_touch only on the spares that it uses and their
       tie nets, and writes the list; the spare check holds used spares to
       place and cell and the rest to the plan; the chain check and scan
       flush follow used spares.
     - ``make check-eco1-spares`` and the scan flush on the ECO layout; the
       spare check seen to fail on a moved unused spare
     - pass: 28 used spares held to place and cell, 972 to the plan; the
       three new flops in chains 7 and 15, all 16 chains flushed; the check
       fails on ``spare_g00_nand0`` moved

Findings on release 1.2
-----------------------

The review of release 1.2, as released, gave four findings. Each was fixed
before the derivative's first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - finding
     - fix
     - state
   * - R12-1
     - The pending row of ``pnc_eco1``'s ``equiv`` and the release 1.2
       record named the synthesis and equivalence tools.
     - Both speak of the synthesis and the equivalence proofs; the tool
       detail is in the tools' notes.
     - fixed
   * - R12-2
     - ``pnc_eco1``'s reference netlist was a whole resynthesis of the
       patched RTL, which rebuilt the lane, and ``equiv`` left 108 lane
       registers undecided.
     - ``make eco1-reference`` builds the reference incrementally: 1.1's
       cells for every unit whose RTL the patch leaves unchanged, found by
       instance, and the patched synthesis's register file, sequencer,
       status unit and top. ``make check-eco1-reference`` fails on a copy
       with one lane cell swapped.
     - sign-off's ``rtl`` passes on it (7 of 7) and ``equiv`` proves every
       point (5,030 registers, 118 outputs, 1,368 macro inputs); the
       pending row is dropped
   * - R12-3
     - The integration notes' input hold range came from 1.1's models.
     - ``flow/check/hold_range.py`` reads it from each model at the
       trial's slews; ``make handoff`` runs it at SS and FF.
     - 1.2's views: 59.7 to 173.6 ps at SS, 49.6 to 108.7 ps at FF; agrees
       with the trial within 0.001 ps
   * - R12-4
     - ``flow/eco1.tcl`` opened with a paragraph that summarized its steps.
     - The files added in 1.2 open with a short title, and each step has
       its comment.
     - fixed; the ECO stage reran to the same DEF (md5 351d6384)

Review of release 1.3
---------------------

One review read the requirements, the plan of the compact derivative, the
released layout's documents and scripts and the kit's macro views. Its
three findings changed the plan before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - CD-1
     - Cells and macros take 20,860.5 um2, so 52% starting utilization
       needs the base's own outline. Under the 33,547 um2 ceiling the
       base's limits either fail the project's utilization check or are
       relaxed without a word.
     - high
     - ``pnc_compact`` is a second product with its own outline target:
       die at most 33,547 um2, 1.4:1, starting utilization 65% or more;
       ``pnc`` and ``pnc_eco1`` keep the 52% outline. The specification's
       "Compact derivative" section says so.
     - ``make LEVEL=pnc_compact check-floorplan``; sign-off's die-area goal
     - pass: 65.34%, 1.4000, 33,509.3 um2; ``goals`` passes (33,509 at
       most 33,547)
   * - CD-2
     - The plan's drop estimate scaled the area but not the bumps: each
       rail keeps 6 of 10 bumps (VDD 46 feed points, VSS 53), and the
       north-east corner is 99 um from a VDD bump; the sheet model gave
       3.2% and 3.1% with the base's grid.
     - high
     - M6 at 19% of its tracks from the first trial; the drop solved on
       the derivative's outline and feed before the outline was fixed; an
       offset on the bump array or M7 towards 25% below 0.3% of margin.
     - sign-off ``ir`` on the first routed trial (compact-02) and on every
       later run
     - pass: M6 18.7%, M7 19.9%; 2.64% VDD and 2.48% VSS at the north edge
       of the west half; margin 0.36% and 0.52%, so no offset
   * - CD-3
     - With the base's back gaps O1 ends 1.12 um past the core; the
       channels carry 534 and 1,046 pins, and the output channel lies
       under the M7 column at x = 180 um.
     - medium
     - Back gaps of 1.728 um, channels of 10 um; the floorplan check also
       fails a macro past the core; the channels judged from the
       congestion map at global route.
     - ``make LEVEL=pnc_compact check-floorplan``; global-route overflow and
       heat map (compact-02)
     - pass: O1 ends 0.18 um inside the core; 4 facing pairs, channels
       10.01 um; no overflow, 0 detailed-route violations

Findings on release 1.3
-----------------------

The review of release 1.3, as released, gave three findings. Each was fixed
or answered before the grade's first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - finding
     - fix
     - state
   * - R13-1
     - The docstring of the netlist reader in ``flow/eco1_reference.py``
       named the synthesis tool.
     - It speaks of the synthesis. Tool names stay in ``tools/``.
     - fixed; the reference netlist is the same (md5 997dee81), and no
       other file outside ``tools/`` named a tool
   * - R13-2
     - The table of findings on release 1.2 gave their source as a
       document outside the repository, and the release records of 1.2 and
       1.3 named a folder outside it.
     - The findings came from the review of release 1.2. The records say
       that the run had the locked limits beside the clone, for sign-off's
       ``lock`` check.
     - fixed; a search of the tree finds no such reference
   * - R13-3
     - ``pnc_compact``'s placement has an area of 59.7 x 16.0 um with no
       logic at the north centre, in front of the coefficient, AXI4-Lite
       and clock pins. At placement the 10 um columns from x = 90 to
       140 um hold 308 to 418 cells in the north band, against 737 to
       1,580 in those from x = 0 to 80 um and from 140 to 210 um.
     - Its cause is the placement region of the AXI4-Lite output
       registers, which the placer keeps for its members alone. It is an
       accident of placement. Release 1.3 is not rebuilt. The grade keeps
       the base's region. A later derivative makes the region only as deep
       as its members need, by a parameter that leaves the released levels
       as they are.
     - ``runs/compact-hole.rst`` with ``flow/check/density_map.py``: about
       2.0 mm of port wire (0.5%) and at most 0.18% of drop on VDD and
       0.17% on VSS, against margins of 0.36% and 0.52%

Review of release 1.4
---------------------

One review read the requirements, the plan of the 1.2 GHz grade, the
base's locked limits, the released RTL and constraints, and the timing
tables of release 1.1's layout at SS and FF. Its four findings changed the
plan before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SG-1
     - The plan counted 1,239 endpoints under 108 ps of slack. 526 of them
       start at ``scan_en`` or ``rst_n``, which are timed at half the
       period and lose only 54 ps, so all of these pass. The failing set is
       713 register-to-register endpoints (476 lane, 176 PTRS estimator,
       61 tap update). Three port paths come near zero and were not named:
       ``m_out_tready`` to the drain's clock-gate enables (+9.0 ps at
       833 ps), ``scan_en`` to the lane gate's test enable (+1.4 ps) and
       ``s_coef_tvalid`` to the packer gate's enable register (+31.5 ps).
     - high
     - The specification's "1.2 GHz speed grade" section gives the failing
       endpoints by unit and names the three port paths as budgets watched
       at every trial.
     - each ``pnc_fast`` trial record: the failing endpoints by unit and
       the three port paths' slacks (``flow/check/grade_paths.tcl``);
       sign-off ``slack`` on ``pnc_fast``
     - closed: each record of fast-01 to fast-04 lists the failing
       endpoints by unit and the three port paths; on the final layout
       they read +102.6, +49.0 and +142.6 ps (flow's extraction) and
       sign-off ``slack`` passes at +44.1 ps (release-1.4)
   * - SG-2
     - The PTRS estimator has no cycle to spare, so the plan's backstop of
       one CORDIC iteration a cycle takes 24 cycles against 20. Within the
       two spare cycles at least four cycles keep two iterations, and the
       835 ps path stays at -70 ps. Useful skew cannot mend it, because
       ``x``, ``y``, ``ux`` and ``uy`` reload from themselves every cycle
       and ``x`` (-63.6 ps) and ``y`` (-70.3 ps) both fail. The tap loop
       ``taps[0]`` to itself (-11.6 ps) is the same case.
     - high
     - The CORDIC stays at two iterations a cycle. SLVT on the loops comes
       first, and the RTL backstop is a bit-exact restructure within the
       same 6 cycles that takes the one-hot ``step`` select off the loop.
       The tap update may spend one of the two spare cycles on its round
       and saturate, so the turnaround stays at 19 cycles or less.
     - the bench's turnaround check and bit-exact comparison on the
       grade's sources; sign-off ``equiv`` of the grade's netlist;
       sign-off ``slack`` on the CORDIC and tap loops
     - closed without an RTL patch: steps 1 to 3 met the loops (``x``
       and ``y`` to themselves +60.9 and +57.5 ps, ``taps[0]`` +76.6 ps);
       the bench's 12 runs pass at 833 ps with an 18-cycle turnaround,
       ``equiv`` proves every point, ``slack`` passes (release-1.4)
   * - SG-3
     - The base's floorplan check allows 51.5 to 52.5% of the 40,158.8 um2
       core, which leaves 7,070 um2 for the scan netlist's cells, 3% above
       release 1.2's 6,861 um2. A synthesis at an 11.5% shorter clock
       grows by more, so the check fails or the 52% is dropped without a
       word.
     - high
     - The die stays release 1.2's. The grade's floorplan check holds a
       starting utilization of at most 55% (about 8,070 um2 of scan-netlist
       cells, 18% above release 1.2) in place of the base's bound.
     - the floorplan check on ``pnc_fast`` (die, pins equal to release
       1.2's, starting utilization at most 55%), seen to fail on a netlist
       over the bound (``make LEVEL=pnc_fast check-floorplan-faults``)
     - closed: 52.04% at start (release-1.4); the check fails at
       56.00% on a copy with 15,572 buffers added (``make ci-fast``)
   * - SG-4
     - The bench sends a symbol every 9,478 cycles and keeps the lane busy
       about 85% of the time, against 75% at the 1.2 GHz line rate (8,020
       of 10,704 cycles). The idle ratio's denominator is too large, so
       the ratio reads about 4.3% where the line rate gives about 4.9% at
       release 1.2's figures, still far from 15%.
     - low
     - The documents give the idle ratio from the bench and an estimate at
       the line rate, and say that only power and drop are on the safe
       side at the bench's load.
     - the idle power report of ``pnc_fast`` with the bench's ratio and the
       estimate at the 1.2 GHz line rate (``make LEVEL=pnc_fast
       idle-power``)
     - closed: 4.84% on the bench, 5.43% estimated at the line rate
       (release-1.4)

Findings on release 1.4
-----------------------

The review of release 1.4, as released, gave two findings. Both are
answered in release 1.5's work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - finding
     - fix
     - state
   * - R14-1
     - In run fast-03's record, barring the DC clock gates moved the PTRS
       estimator's CORDIC loop at placement from -41.3 ps to +3.5 ps,
       though those gates sit on no register path. The record leaves the
       cause to the repair's course, so a closure that moved by 45 ps for
       an unknown reason may move back at the next netlist.
     - The two placements, fast-02 at commit 8b3ad22 and fast-03's
       settings, are rebuilt at THREADS=8, at most two placement runs, and
       release 1.4 is not rebuilt. The loop's worst path is compared in
       each (cells, sizes, Vt, placement and wire), and so are the
       repair's rounds. An addendum to fast-03's record gives the cause,
       or what was compared and what the repair's sensitivity means for
       the grade's margin.
     - closed: both placements rebuilt (fast-02 at 8b3ad22 with
       ``PNC_BAR_CELLS`` empty, fast-03 at 0f6b0e4; the latter equals
       release 1.4's placed DEF). The bar acts on the setup repair alone:
       ``repair_design`` gives one netlist with or without it, while
       ``repair_timing`` takes another course (118 of the 128 loop
       registers made SDFHx4 against 4; 43 cones rebuilt against 149). The
       loop registers' sizes account for 23 to 31 ps. Addendum in run
       fast-03's record
   * - R14-2
     - The record of release 1.3 gives release 1.2 297 clock buffers and
       the record of release 1.4 gives it 303, by two rules.
     - One stated rule counts clock buffers in every release record from
       release 1.5 on, and release 1.5's record gives release 1.2's figure
       by it. In release 1.2's power table the 297 are the buffers that
       the tree builder named ``clkbuf_*`` (134 BUFx4, 125 BUFx12f,
       38 BUFx8). The 303 add the six buffers that the clock-tree stage
       inserts itself, the SRAM tree's root
       (``sram_clock_root``, BUFx12f), its delay buffer
       (``sram_clock_delay*``, BUFx4) and the four ``ctrl_clk_delay*``
       buffers (BUFx4).
     - closed: ``make clock-buffers`` (``flow/check/clock_buffers.py``)
       counts by one rule, which fails on a DEF without clock nets, with
       a cut component line or with no buffer; release 1.2 has 303 by it,
       and the records of releases 1.3 and 1.4 carry a note

Review of release 1.5
---------------------

One review read the requirements, the plan of the low-power build, its
limits, the released RTL, constraints and clock-tree scripts, the kit's
SRAM Liberty and the power report of release 1.1's layout. Its four
findings changed the plan before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - LP-1
     - A macro gate at the root of the SRAM branch takes the clock about
       120 ps before the registers' mean. On the shared ``scan_en`` tree,
       whose worst holding-register test enable has +84.8 ps, its test
       enable would miss setup in ``func`` by up to about 37 ps. The unit
       gates pass only because the clock-tree stage feeds them a line of
       their own from the port.
     - high
     - Each macro gate's test enable is fed from the unit gates' line,
       and its enable is the macro's own ``ce``, with no copy a cycle
       ahead.
     - the clock check's enable and test-enable slack at all twelve
       gates; sign-off ``slack`` on ``pnc_lp`` in ``func`` and ``shift``
     - closed: the twelve gates' enables have +359.8 ps or more of setup
       at SS and the test enables +50.7 ps (the lane's unit gate) and
       +84.4 ps or more (the macro gates) in ``make LEVEL=pnc_lp
       check-clock`` (lp-02's layout); sign-off ``slack`` passes in both
       modes at every corner (release-1.5)
   * - LP-2
     - The base's clock-tree stage disconnects every macro's ``clk`` pin
       and hangs it on the SRAM tree from the ungated ``core_clk``. On the
       patched netlist it would bypass the gates, leave the macros
       ungated (``power_mw`` near 61.5 mW) and fail equivalence on the
       macros' clock.
     - high
     - In this level the stage hangs the eight gates' clock pins on the
       SRAM tree in place of the macros' pins and balances the tree at
       the macro pins through the gates. Only the branch after each gate
       stops. With each gate beside its macro that saves about 0.08 mW,
       not the 0.14 mW first counted, and the specification says so.
     - sign-off ``equiv`` on ``pnc_lp`` (each macro clocked through its
       gate); the macros' Liberty power in sign-off ``power``
     - closed: sign-off ``equiv`` proves every register's clock and each
       macro's 1,368 inputs equal to the level's synthesis, in which each
       macro is clocked through its gate; the macros' Liberty power falls
       from 24.28 to 3.08 mW (lp-01). The gates and the SRAM tree draw
       0.03 mW more than the ungated branch, not 0.08 mW less (lp-01)
   * - LP-3
     - A mutant in logic that only saves power shows at no port: a macro
       gate's test enable inverted, an isolation hold stuck open, a
       valid-bit enable stuck at 1. The locked bench cannot catch it, and
       the level starts from release 1.2's 25 of 30 against a bar of 26.
     - medium
     - No cycle-ahead copy of ``ce``. The level's figure is expected at or
       below 25 of 30, and each survivor in the new logic is analysed in
       the level's pending row, as release 1.2's five are.
     - sign-off ``mutants`` on ``pnc_lp``, with each survivor's analysis
       in the run record
     - closed: 26 of 30 (pass). The one mutant drawn in the new logic, a
       macro gate's test enable stuck at 0, was set aside by sign-off's
       rule for scan-mode faults; the four survivors are faults that
       survive on release 1.2 too (release-1.5)
   * - LP-4
     - The plan took the output macros as the quietest. Counting a read
       and a write every 8 subcarriers and the drain's reads gives about
       11.5% of cycles, so the gated clock pins draw about 2.0 mW, not
       1.6 mW.
     - low
     - The specification's "Low-power build" section gives each macro's
       accesses, counted from release 1.2's workload activity, and the
       power at those counts. The eight macros take 39,276 accesses in
       60,022 cycles (8.18% on average, O0 the busiest at 16.49%), so the
       gated clock pins draw 1.87 mW on the run and 1.94 mW at the line
       rate. Pass 1 reads no old output word, so an output macro takes
       10.45% of cycles a symbol, not 11.5%.
     - the macros' Liberty power per instance in sign-off ``power`` of
       ``pnc_lp``, set against those counts
     - closed: each macro's Liberty power in sign-off ``power`` of
       ``pnc_lp`` is its gated clock pin at the counted accesses, its
       leakage of 0.129 mW and 0.012 to 0.067 mW at its other pins: O0
       0.667 mW against 0.471 + 0.129, O1 0.235 against 0.094 + 0.129, C0
       and C1 0.449 against 0.302 + 0.129, the symbol macros 0.320 against
       0.176 + 0.129 (lp-01)

Findings on release 1.5
-----------------------

The review of release 1.5, as released, gave two findings. Both are
answered in release 1.6's work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - finding
     - fix
     - state
   * - R15-1
     - Sign-off's clock skew on ``pnc_lp`` is 42.8 ps at SS, against
       29.6 ps on release 1.2, and the level's records note it without a
       cause. It is 4.5% of the period, and it comes with the thinnest
       setup margin of any level at 941 ps (+22.6 ps).
     - The pair of clock pins that gives the 42.8 ps and the branch of the
       tree that makes it are named. An addendum to run lp-04's record
       says which timing paths the skew costs, and how much. Release 1.5
       is not rebuilt, and its final DEF keeps md5 c889eecf. ``pnc_5tap``'s
       trees are built with the cause removed.
     - closed. Run lp-04's addendum: the pair is
       ``u_ptrs.sum_i[3]`` (245.75 ps) and
       ``u_lane.accumulator_q[0][40]`` (288.57 ps) at SS; the trees were
       balanced on placement estimates, extraction moved the PTRS and
       drain trunk 16 ps earlier, and no later stage measured the skew; it
       costs the worst setup path 6.0 ps. ``pnc_5tap``'s routed ECO stage
       evens out the trees on extracted wires: sign-off ``clock_skew_ns``
       0.0238 against 0.0395 without it (runs 5tap-05, 5tap-06); the clock
       check bounds the registers' skew at 29.6 ps and fails at 10 ps
   * - R15-2
     - The macro gates' outputs are the slowest clock edges of
       ``pnc_lp``: 72.1 ps at SS and 48.2 ps at TT, at
       ``u_sb0.u_gate.u_icg/GCLK``, the gate's output into its macro's
       clock pin. The clock check fails only on a pin over 60 ps at TT,
       so the level passes with a pin 12.1 ps over 60 ps at SS.
     - In ``pnc_5tap`` the macro gates are sized or placed so that every
       pin of the clock networks is within 60 ps at SS as well as at TT.
       The level's clock check fails on a pin over 60 ps at SS.
     - closed. ``make LEVEL=pnc_5tap check-clock``: worst pin 52.8 ps at
       SS, 37.1 ps at TT (run 5tap-06); each macro gate drives its pin
       through a BUFx12f, since ICGx5, the largest gate outside the DC
       family, gives 66.7 ps at 25 fF at SS; ``make LEVEL=pnc_5tap
       check-clock-faults`` fails at SS with u_sb0's buffer made a BUFx2
       (162.9 ps), the cell that drives the macro pin where the level has
       the buffers

Review of release 1.6
---------------------

One review read the requirements, the plan of the five-tap derivative, its
limits, the released RTL with both patches, the model, the testbench, the
specification and the one placement made at five taps (run place-01). Its
four findings changed the plan before the first recorded layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T5-1
     - The LMS update's turnaround is 17 + ``LEAD`` cycles (``valid4`` is
       taken from ``sample_valid[LEAD]`` in the lane, then a fixed chain
       of valid registers leads to the tap load): 18 at three taps and
       exactly 19 at five. The seed stays at 18. The plan allowed one more
       filter stage only at 19 cycles or less, which can never hold, and
       named no remedy for the gradient, whose ``w_k`` now feeds five
       complex multipliers. The one placement at five taps read only
       +4.8 ps from the tap registers into the lane, with ideal clocks.
     - high
     - The specification's "Five-tap derivative" section states 19 and
       18, counted through the RTL, and the remedies in order, none of
       which adds a cycle: the filter's carry-save split (stage 3 ends in
       partial sums, stage 4 holds the final add) with the tap registers'
       fanout placed and buffered as one cone, then placement and sizing
       of ``w_k``'s fanout, then the same split in the gradient. The last
       cycle is spent only if nothing else closes the lane.
     - the bench on the level's five-tap vectors (``TURNAROUND``, 19
       expected after an update and 18 after a seed, and the sequencer's
       assertion at 20); sign-off ``slack`` at SS on ``pnc_5tap``
     - closed: the bench reads 19 after every update and 18 after the
       seed (``make function-5tap``, 16 of 16); the lane closed with
       fanout leaves of BUFx8 and one ``w_k`` register a tap, without a
       carry-save split or a cycle (runs 5tap-01 to 5tap-03); sign-off
       setup +26.8 ps at SS (run 5tap-06)
   * - T5-2
     - The floorplan derives the die from each netlist unless the level
       names its core rows, and the pins are placed by the netlist's
       connections. A patch after the first layout that grows the
       netlist by 300 um2 gives a new die and new pin positions, and
       every check still passes under the 50,300 um2 ceiling at about
       52%.
     - high
     - After the first synthesis the level's settings name its 657 core
       rows. Its pins are placed once in release 1.2's order and frozen
       with the die in ``flow/pnc_5tap_pins.def``. The floorplan check
       compares every build with that file and holds the starting
       utilization at 51% to 53%. The frozen die joins the locked limits
       at the release's review.
     - ``make LEVEL=pnc_5tap check-floorplan``, seen to fail once on a
       die or a pin moved from the frozen one
     - closed: the floorplan check passes on the frozen die (657 rows)
       and pins and on release 1.2's order, at 52.15%; ``make
       LEVEL=pnc_5tap check-floorplan-frozen`` fails on a pin moved one
       track and on a die one row taller; the lock gains the frozen die
       at the release's review, which is not this project's to make
   * - T5-3
     - Sign-off's size check allows 1.5 times ``cells``, so 128,000 lets
       192,000 cells pass.
     - low
     - None to the value, which is twice the estimate, as the base's
       100,000 is twice 50,000. The limits' comment does not call it a
       ceiling.
     - the project's cell count at the first synthesis at five taps,
       set beside the estimate of about 63,300
     - closed: the first synthesis at five taps gives 63,506 cells, 0.3%
       over the estimate (``make LEVEL=pnc_5tap synth``); the limits'
       comment calls ``cells`` twice the estimate
   * - T5-4
     - The plan put the core at 45,000 to 46,500 um2. Run place-01's die
       gives a core of 44,505 um2, which equals (9,128.5 + 14,012.9) /
       0.52, and scaling from release 1.5 gives about 44,500 um2 of core
       and about 46,300 um2 of die.
     - low
     - The plan and the specification state about 44,500 um2 of core and
       46,300 um2 of die.
     - the floorplan's figures at the first synthesis at five taps (die,
       core, rows and starting utilization)
     - closed: the first floorplan gives a core of 44,360.6 um2 and a die
       of 254.394 x 181.710 um (46,225.9 um2) at 52.05% from 9,077.5 um2
       of scan-netlist cells (``make LEVEL=pnc_5tap floorplan``)

Findings on release 1.6
-----------------------

Three findings on releases 1.1 to 1.6, as released, changed the RTL on
every level, the constraints and CI. Each level was laid out again, or
changed by ECO again, and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - finding
     - fix
     - state
   * - F16-1
     - The store's ``V``, ``T``, ``U`` and ``N`` and the held ``c_0``
       outlive an idle gap of any length, and the 4-bit slot number comes
       back every 16 slots. A burst whose first slot lies 9 to 15 slots
       behind the stored set loses up to seven slots (case A); a slot
       that comes back 16 slots later runs on the old set when its first
       symbol is lost or when the old set served nothing (case B); a
       PTRS-free symbol is seeded with the ``c_0`` of 2 ms before
       (case C). R3-1's fix covered only a slot-first or non-increasing
       symbol number.
     - An idle gap of 163,840 cycles with no symbol beat, no set load,
       no waiting symbol and the lane idle releases the store (an unused
       set counts as stale) and seeds the next symbol as a slot's first
       (specification, "Symbol queue and coefficient store").
       ``eco/pnc_gap.patch`` carries the mend, the model and the cases
       to every level's copy.
     - closed: the queue run ends with cases A, B, B with an unused set
       and C; every level's bench passes them in sign-off, and each fails
       alone on release 1.1's ``pnc_seq`` in its own step (``make
       gap-prefail``, in CI), while case C passes on the mended copy. The
       bench's gaps last 165,840 cycles, not 11 or 16 slot times: the
       unmended block has no sense of time, and the mended one acts at
       163,840 cycles whatever the gap's length. Case A sends two
       symbols in each of slots 0 to 5, back to back, not fourteen at
       the symbol rate, and cases B and C run at ``PASS_LIMIT`` 2. Every
       level laid out again, or changed by ECO again, and signed off
       (run gap-01)
   * - F16-2
     - The SDCs derated the fakeram cells' delays by 10% but not their
       setup and hold checks, so every path into the eight macros was
       judged against the typical 50 ps checks, while the documents and
       the hand-off SDCs claimed a 10% margin.
     - ``set_timing_derate -early 1.10`` and ``-late 1.10 -cell_check``
       on the fakeram cells in ``pnc_func.sdc``, ``pnc_shift.sdc`` and
       ``pnc_fast_func.sdc``; OpenSTA scales a hold check by the early
       factor. The hand-off SDCs are written from these.
     - closed: the macros' setup and hold checks read 55.00 ps at SS and
       FF in the flow's timing and in sign-off's (its FF hold report and
       effective SDC), and the hand-off SDCs carry the two lines. Every
       level meets setup and hold against them (run gap-01): at the macro
       pins the worst hold at FF is +11.7 ps and the worst setup at SS
       +221.4 ps
   * - F16-3
     - CI benched releases 1.1, 1.2 and 1.6 but not release 1.5, whose
       operand isolation keys on tap positions at three taps.
     - ``make ci`` runs ``function-lp``: sign-off's lock, design and bench
       on release 1.5's sources.
     - closed: ``make ci`` runs ``function-lp``; CI passed from a clean
       clone at a0e3259 and at 2dfd6bd
