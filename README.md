# Hemipode-PNC

Hemipode-PNC is the decision-directed phase-noise canceller of a mmWave
handset modem. It sits between the FFT and the demapper of one 200 MHz FR2
component carrier (1,584 subcarriers at 120 kHz) and removes the common phase
error and the inter-carrier interference that the oscillator adds to each OFDM
symbol. A first pass seeds the phase from the PTRS subcarriers. Later passes
take the 256-QAM decisions as pilots and adapt a three-tap ICI filter (five
taps in release 1.6) by block LMS, up to five passes a symbol. The block is one flat level on ASAP7 with a
seven-layer metal stack (M1 to M7). It runs `core_clk` at 1.0625 GHz and
`ctrl_clk` at half that, 1.2 GHz and 600 MHz in the speed grade, and holds
eight SRAM macros, 47,541 cells from synthesis and, from release 1.1, 1,000
spare cells in 25 groups.

The project holds six sign-off levels:

- `pnc`, release 1.1: the base, with 1,000 spare cells, on a die of
  242.298 x 173.070 um sized for 52% starting utilization.
- `pnc_eco1`, release 1.2: the sticky bit `ERRORS[4]` `NO_CONVERGE`, added
  to release 1.1's base layers by metal and via masks alone.
- `pnc_compact`, release 1.3: release 1.2's function on a compact
  derivative of 216.594 x 154.710 um, 80% of the base's area, at 65.3%
  starting utilization. The modem carries four instances, so the area saved
  counts four times. Every mask is new.
- `pnc_fast`, release 1.4: release 1.2's function closed at 1.2 GHz
  (`core_clk` 833 ps, `ctrl_clk` 1,666 ps) on release 1.2's outline, pins
  and feed, so that either grade fits the same slot. Every mask is new.
- `pnc_lp`, release 1.5: release 1.2's function, clocks, outline, pins and
  feed with less power: a clock gate for each SRAM macro, enabled by the
  macro's own `ce`, operand isolation in the lane and clock trees built for
  power. 36.97 mW at TT on the workload against 61.69 mW, and 1.79 mW in
  idle against 24.8 mW. It drops into release 1.2's slot. Every mask is
  new.
- `pnc_5tap`, release 1.6: release 1.5 at five ICI taps (offsets -2 to
  +2), for oscillators whose noise leaks into the second neighbours, on a
  frozen outline of its own, 254.394 x 181.710 um at 52.15% starting
  utilization, with release 1.2's pins in release 1.2's order. It needs a
  slot of its own. Every mask is new.

<img src="runs/img/gap-01-5tap-placement.png" width="560" alt="release 1.6's placement with the idle-gap mend: eight SRAM macros along the south edge in facing pairs with four pin channels, the logic region above them with 25 spare-cell groups, symbol ports west, output ports east, coefficient, AXI4-Lite and clock ports north">

The picture is release 1.6's final placement with the idle-gap mend (run
gap-01's layout), drawn by `make LEVEL=pnc_5tap placement-picture`: the eight SRAM macros along the
south edge in facing pairs, each pair's pins facing a 10 um channel; the
logic region above them; the 25 spare groups; the symbol ports west, the
output ports east and the coefficient, AXI4-Lite and clock ports north. The
empty band at the north centre is the AXI4-Lite output registers' placement
region, which the placer keeps for its 40 members (`runs/compact-hole.rst`).

**Status: release 1.6 with the idle-gap mend and the SRAM checks'
margin.** Every level now carries the mend of the coefficient store and the
held c_0 over an idle gap, and times the SRAMs' setup and hold checks with
their 10% margin. Each was laid out once more (release 1.2 changed by its
ECO once more on the new base) at commit 98a946d with `THREADS=4`, and its
whole sign-off ran once on that layout (run gap-01): SIGNOFF PASS on
`pnc_5tap` and `pnc_lp`, 28 checks passing on each; SIGNOFF OPEN on `pnc`
(27 passing), `pnc_eco1` (28), `pnc_compact` (27) and `pnc_fast` (27),
each open only on its `mutants:all` row, whose reason starts with `tool:`
(the mutant proofs stop at fixed CPU limits that the `patience` key does
not raise, at 25 of 30 against a bar of 26, with the same five survivors
that the project's proofs and analysis show to change no port). The
`record` check had nothing to compare in these runs, which wrote the
figures to `runs/signoff.csv` (`--record`); a second whole sign-off of
`pnc_5tap` and of `pnc_lp` on the same layouts then gave SIGNOFF PASS with
29 checks passing on each, their `record` checks 17 of 17 and 18 of 18
figures within 2% of the recorded ones. A second whole sign-off of the
other four levels on the same layouts, at c992ce5, gave the same verdicts,
`pnc` 28 checks passing, `pnc_eco1` 29, `pnc_compact` 28 and `pnc_fast`
28, each `record` check 17 of 17. The outlines and pins are the
released ones. The project's checks pass on all six. One project check
misses, as in release 1.6: the five-tap level's hand-off models ask more
hold on `s_coef_tvalid` than the block needs, 6.13 ps at SS and 3.03 ps at
FF, over the model check's 3.0 ps bound, so `make handoff` fails on that
level after running its other parts, which pass. The figures below come
from run gap-01 (`runs/gap-01.rst`), unless a row names another source;
the release sections further down describe each release as it was
released. The port timing that the interface document and the
specification state (resets, first access, response gaps, capture points,
register latency, frame gaps, queue outcomes, pass, symbol and slot
cycles, the slot change at the symbol rate) was measured on the RTL of
releases 1.2 and 1.6 by the cycle probes at commit 527b048 (run
probe-01, `runs/probe-01.rst`).

## Targets and results

Run gap-01's layouts, one column a release, from the sign-off reports and
the project's checks of that run.

| target | limit | release 1.6 | release 1.5 | release 1.4 | release 1.3 | release 1.2 | release 1.1 | judged by |
|---|---|---|---|---|---|---|---|---|
| `core_clk` and `ctrl_clk` periods | 1.1 to 1.3, 1.5, 1.6: 941 and 1,882 ps; 1.4: 833 and 1,666 ps | 941 ps, 1,882 ps | 941 ps, 1,882 ps | 833 ps, 1,666 ps | 941 ps, 1,882 ps | 941 ps, 1,882 ps | 941 ps, 1,882 ps | sign-off `sdc`, bench `clock` |
| setup at SS 0.63 V 100 C, 5% OCV, 28 / 56 ps uncertainty; the SRAMs' checks at 55 ps | 0 ps slack | +23.7 ps (func); +7.41 ns in shift | +25.1 ps (func); +7.39 ns in shift | +27.3 ps (func); +7.48 ns in shift | +10.6 ps (func); +7.43 ns in shift | +25.0 ps (func); +7.38 ns in shift | +25.0 ps (func); +7.38 ns in shift | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty; the SRAMs' checks at 55 ps | 0 ps slack | +7.5 ps at FF, +26.4 ps at SS | +8.6 ps at FF, +23.6 ps at SS | +8.6 ps at FF, +26.8 ps at SS | +9.5 ps at FF, +27.7 ps at SS | +5.0 ps at FF, +24.5 ps at SS | +7.9 ps at FF, +24.5 ps at SS | sign-off `slack` |
| port budgets (`s_sym_` 376 ps, `s_coef_` 470 ps, `m_out_` 423 ps, AXI and `irq` 1,035 ps, shift 2.0 ns) | as locked | met | met | met | met | met | met | sign-off `sdc`, `slack` |
| clock skew, port registers, clock slew | port registers within 5% of the period (47.05 ps; 41.65 ps at 833 ps); 60 ps slew | 17.3 ps skew, 9.2 ps port skew, 28.9 ps slew | 30.8 ps skew, 16.0 ps port skew, 42.2 ps slew | 30.6 ps skew, 20.2 ps port skew, 32.8 ps slew | 32.6 ps skew, 17.8 ps port skew, 35.2 ps slew | 46.2 ps skew, 36.3 ps port skew, 52.1 ps slew | 46.2 ps skew, 36.3 ps port skew, 36.2 ps slew | sign-off `clocks` |
| slew at every pin of the clock networks | 60 ps at TT; `pnc_5tap`: at SS too | 33.0 ps (45.1 ps at SS) | 48.5 ps (72.4 ps at SS) | 38.9 ps (52.5 ps at SS) | 42.6 ps (57.1 ps at SS) | 54.7 ps (64.4 ps at SS) | 49.5 ps (63.6 ps at SS) | `make check-clock` (with `LEVEL=`), `make check-eco1-clock` |
| throughput | 9,478 cycles a symbol | 8,181 | 8,177 | 8,177 | 8,177 | 8,177 | 8,177 | sign-off goal `bench_symbol_cycles` |
| static drop at the workload's activity | 3% per rail | 1.66% VDD, 1.62% VSS | 1.46% VDD, 1.53% VSS | 2.67% VDD, 2.71% VSS | 2.60% VDD, 2.36% VSS | 2.35% VDD, 2.39% VSS | 2.35% VDD, 2.39% VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock classes (99 of 494 windows); LVS clean (macros as black boxes) | 0 markers beyond stock classes (90 of 450 windows); LVS clean (macros as black boxes) | 0 markers beyond stock classes (90 of 450 windows); LVS clean (macros as black boxes) | 0 markers beyond stock classes (71 of 352 windows); LVS clean (macros as black boxes) | 0 markers beyond stock classes (90 of 450 windows); LVS clean (macros as black boxes) | 0 markers beyond stock classes (90 of 450 windows); LVS clean (macros as black boxes) | sign-off `drc`, `lvs` |
| nothing above M7 | M7 | no wire above M7; no GDS shape on V7, M8, V8, M9, V9 | the same | the same | the same | the same | the same | sign-off `routing`; `make check-gds`, `make check-eco1-gds` |
| cells | about 50,000 (ceiling 100,000); `pnc_5tap`: 128,000 planned | 63,599 from synthesis; 75,364 placed | 47,745 from synthesis; 58,581 placed | 46,687 from synthesis; 56,649 placed | 47,740 from synthesis; 57,028 placed | 47,553 from synthesis; 57,762 placed | 47,541 from synthesis; 57,762 placed | sign-off `size` |
| metal-only change (1.2) | no cell added, removed or moved | (every mask new) | (every mask new) | (every mask new) | (every mask new) | 0 added, 0 removed, 0 moved; base layers, ports, pins, outline and clock tree unchanged | (base) | sign-off `frozen` and goals |
| masks | 1.2: metal and via layers only | every mask new | every mask new | every mask new | every mask new | M2 to M7 and V1 to V6 differ; M1 and every layer below unchanged | (base) | `make check-gds-xor` |
| macro area | 14,012 um2 | 14,012.9 um2 | 14,012.9 um2 | 14,012.9 um2 | 14,012.9 um2 | the same | the same | sign-off goal `macro_area_um2` |
| SLVT share | at most 35% of cells | 0.6% (475 of 75,364) | 0.6% (339 of 58,581) | 17.4% (9,872 of 56,649) | 0.9% (505 of 57,028) | 0.8% (474 of 57,762) | 0.8% (474 of 57,762) | `make check-final-placement`, `make check-eco1-placement` |
| M6 and M7 grid tracks | at most 25% each | 14.2% and 22.0% | 14.5% and 20.4% | 14.5% and 20.4% | 18.7% and 19.9% | 14.5% and 20.4% | 14.5% and 20.4% | `make check-floorplan` |
| power at TT on the workload | `pnc_lp`: `power_mw` at most 46.2 mW, standard cells at most 18.4 mW | 42.66 mW | 36.97 mW; standard cells 15.89 mW | 69.09 mW | 61.13 mW | 61.69 mW | 61.69 mW | sign-off `power`, goals |
| idle power of standard cells and macros | `pnc_lp` and `pnc_5tap`: at most 2.5 mW | 1.825 mW | 1.794 mW | (no target) | (no target) | (no target) | (no target) | `make idle-power` (with `LEVEL=`) |
| idle over full-load standard-cell power | at most 15% | 3.49% | 4.56% | 4.98% | 4.56% | 4.47% | 4.43% | `make idle-power`, `make idle-power-eco1` |
| utilization at start | `pnc`: 52%; `pnc_compact`: 65% or more; `pnc_fast`: at most 55%; `pnc_lp` and `pnc_5tap`: 51% to 53% | 52.16% without spares, 52.46% with them | 52.03% without spares, 52.36% with them | 51.95% without spares, 52.27% with them | 65.39% without spares, 65.80% with them | 51.93% without spares, 52.26% with them | 51.93% without spares, 52.26% with them | `make check-floorplan`, `make check-spares` |
| die area | `pnc`, `pnc_fast` and `pnc_lp`: 41,934 to 41,935 um2; `pnc_compact`: at most 33,547 um2; `pnc_5tap`: 46,225 to 46,226 um2 | 46,225.9 um2 (254.394 x 181.710 um) | 41,934.5 um2 (242.298 x 173.070 um) | 41,934.5 um2 (242.298 x 173.070 um) | 33,509.3 um2 (216.594 x 154.710 um) | 41,934.5 um2 (242.298 x 173.070 um) | 41,934.5 um2 (242.298 x 173.070 um) | sign-off goal `die_area_um2`; `make check-floorplan` |
| spare cells | the planned 25 groups | 1,000 unused in 25 groups over the new logic region | 1,000 unused in the base's 25 groups | 1,000 unused in the base's 25 groups | 1,000 unused in 25 groups over the new logic region | 28 used (3 flip-flops, 25 gates), 972 unused as planned | 1,000 unused | `make check-spares`, `make check-eco1-spares` |
| tap turnaround | 20 cycles | 19 cycles after an update, 18 after the seed, in every bench run | 18 cycles in every bench run | 18 cycles in every bench run, at 833 ps | 18 cycles in every bench run | 18 | 18 | bench, `TURNAROUND` register |
| coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | sign-off `coverage` |
| mutants | 26 of 30; 14 of 20 in control | 27 of 30 (pass; 1 set aside); 20 of 20 | 26 of 30 (pass; 1 set aside); 20 of 20 | 25 of 30 (open, `tool:` row); 20 of 20 | 25 of 30 (open, `tool:` row); 20 of 20 | 25 of 30 (open, `tool:` row); 20 of 20 | 25 of 30 (open, `tool:` row); 20 of 20 | sign-off `mutants` |
| equivalence with the synthesized RTL | every point proved | all proved | all proved | all proved | all proved | all proved | all proved | sign-off `equiv` |

### What the sign-off sampled or estimated

- DRC: the deck ran on 90 of the die's 450 windows on `pnc`, `pnc_eco1`,
  `pnc_fast` and `pnc_lp`, on 71 of 352 on `pnc_compact` and on 99 of 494
  on `pnc_5tap`, as the command samples them (run gap-01). The other
  windows were not checked by the deck in these runs.
- SRAM timing: the fakeram macros have typical views only. Every corner
  times them with the typical tables and a 10% derate on their delays and
  on their setup and hold checks (55 ps against the tables' 50 ps), so
  paths through the SRAMs are estimates at SS and FF.
- SRAM power and drop: the macro power is the specification's 2.0 mW per
  256x128 macro and 3.0 mW per 256x256 macro (2.26 and 3.39 mW in the
  1.2 GHz grade), so `power` and `ir` are estimates.
- DRC and LVS take the fakeram macros as black boxes with their LEF pins;
  the kit has no layout for them. LVS traces metal and vias to the cells'
  pins and extracts no device (ASAP7 has no LVS deck).
- `rtl`: 1,147 compare points (1,144 on `pnc_compact`, 1,146 on
  `pnc_fast`, 1,595 on `pnc_5tap`) rest on 20,000 random cycles rather
  than a proof, on every level (run gap-01).
- Sign-off's own `utilisation_pct` figure on `pnc_compact` (160.8%) counts
  the cells over the rows alone; the derivative's macro row fills the south
  edge, so its rows cover only the logic region. The project's floorplan
  check counts over the core, as the specification does.
- Power: activity comes from the workload run without cell delays, so
  glitch power is left out.

## The idle-gap mend and the SRAM checks' margin

Three findings on releases 1.1 to 1.6 (the design review's "Findings on
release 1.6") changed every level after release 1.6; release 1.7 is not
started. Each level was built again with them (run gap-01):

- The idle-gap mend: the coefficient store and the held c_0 no longer
  outlive an idle gap. The slot number repeats every 16 slots, and a burst
  that came back after a gap lost up to seven slots or ran a slot on the
  set or the seed of 2 ms before. The block now counts cycles with no
  symbol beat, no set load, no waiting symbol and the lane idle, and at
  163,840 of them (longer than a slot at 1.0625 and at 1.2 GHz) releases
  the store and seeds the next symbol as a slot's first (specification,
  "Symbol queue and coefficient store"; interface document, "Symbols and
  sets"). No register or port changes. `rtl/` and `tb/` are locked, so the
  mend, the model's change and the bench's cases are one patch
  (`eco/pnc_gap.patch`) that every level's copy takes: the base through
  `eco/gap.mk` (with `eco/pnc_base_cases.patch`, which points its bench at
  the copy's vectors), release 1.2 and every derivative after release
  1.2's patch (`eco/eco.mk`); each fails on fuzz. The queue run gains the
  cases A, B, B with an unused set, and C; `make gap-prefail` shows each
  failing alone on release 1.1's `pnc_seq`. The bench's gaps last
  165,840 cycles, not the 11 or 16 slot times of the cases as found: the
  block without the mend has no sense of time, and the mended block acts
  at 163,840 cycles whatever the gap's length.
- The SRAM checks' margin: the SDCs now derate the fakeram cells' setup
  and hold checks by 10% as well as their delays, in every mode of every
  level and in the hand-off SDCs. The checks read 55 ps at SS and FF;
  every level meets timing against them. At the macro pins the worst hold
  at FF is +11.7 ps (`pnc`, `pnc_eco1`) to +20.0 ps (`pnc_compact`), and
  the worst setup at SS +221 ps (`pnc_fast`).
- CI benches release 1.5's sources (`make function-lp`).

What the rebuild took beyond the three changes, each in its level's
settings with its reason: the base and the compact derivative keep their
released pins from frozen files (their pins follow the netlist's
connections, and the mend moved most of them); release 1.2's reference
check compares a gated register's data only where its gates pass an edge
(the two syntheses of the lane differ only there); the compact
derivative's routed ECO aims 5 ps past zero (it had stopped at -0.5 ps);
the five-tap derivative's trees are built to 20 ps of skew (built to
40 ps they gave 39.6 ps against the level's 29.6 ps bound). Release 1.2
is again a metal-only ECO, now on the mended base: its spares, leaves and
chains are in the integration notes.

## Release 1.6

Release 1.6 is the layout of commit a8b4956, built by `make signoff` and
the five parts of `make handoff` from a clean checkout (`VERSION` holds
1.6) and recorded in `runs/release-1.6.rst`; the trials that built it are
runs 5tap-01 to 5tap-06. It is the five-tap derivative, level `pnc_5tap`. It is a new block for a slot of
its own:

- Sources: `rtl/` with release 1.2's patch, the idle-gap patch
  (`eco/pnc_gap.patch`, since run gap-01), `eco/pnc_lp.patch` and
  `eco/pnc_5tap.patch` applied to a copy in that order (`eco/five_tap.mk`;
  each fails on fuzz). The new patch sets `N_TAPS_DEFAULT` to 5 and gives
  each tap its own copy of the gradient's `w_k` register, whose fanout to
  the ten multipliers of a component had missed setup by 35 ps (5tap-01,
  5tap-03). The bench is the locked one with the idle-gap patch, on vectors
  that the copy's model makes at five taps when the copy is built
  (`eco/five_tap_vectors.py`), the queue run with the idle-gap cases; it
  passes 16 of 16 and reads a turnaround of 19 cycles. Equivalence is
  against the level's own synthesis (63,565 cells).
- Outline: frozen from the first synthesis by the base's rule, 657 core
  rows, die 254.394 x 181.710 um (46,225.9 um2, ceiling 50,300 um2);
  release 1.2's pins moved once onto it and frozen in
  `flow/pnc_5tap_pins.def`. The floorplan check compares every build with
  both and with release 1.2's pin order, and fails on a pin moved one track
  or a die one row taller (`make LEVEL=pnc_5tap check-floorplan-frozen`).
- Clock trees: release 1.5's SRAM gates and trees for power, with each
  macro gate driving its pin through a BUFx12f, an aim of 50 ps and clock
  gates sized for their own nets, so every clock pin is within 52.8 ps at
  SS (review R15-2); the routed ECO stage evens out the trees on extracted
  wires, and sign-off's clock skew is 23.8 ps against release 1.5's
  42.8 ps (review R15-1, run lp-04's addendum).
- Power: 42.53 mW at TT on the workload, standard cells 21.45 mW; idle
  1.77 mW against the 2.5 mW target.
- Hand-off: the level's own views (`build/pnc_5tap/handoff/`). The trial
  top level routes clean and meets timing with them at SS and FF, and the
  fault runs fail as required; the model check misses on one of 1,144
  figures at SS (above).

## Release 1.5

Release 1.5 is the layout of commit 5ebc7d0, built by `make signoff` and
the four parts of `make handoff` from a clean checkout (`VERSION` holds
1.5) and recorded in `runs/release-1.5.rst`; the trials that built it are
runs lp-01 to lp-04. It is the low-power build, level `pnc_lp`, and it
replaces release 1.2 in the same slot:

- Sources: `rtl/` with release 1.2's patch, the idle-gap patch
  (`eco/pnc_gap.patch`, since run gap-01) and `eco/pnc_lp.patch` applied to
  a copy in that order (`eco/lp.mk`; each fails on fuzz). The last patch
  changes RTL only, so the bench, vectors and model are those of release
  1.2's copy: the idle-gap patch adds its cases to the queue run and
  remakes that run's vectors, and every other run keeps release 1.2's.
  Equivalence is against the level's own synthesis (47,523 cells).
- SRAM clock gates: each wrapper clocks its macro through a
  `pnc_clock_gate` whose enable is the macro's own `ce`, so a macro sees
  edges only in the cycles in which it is accessed (8.2% on the workload).
  The clock-tree stage hangs the gates on the SRAM tree, balances it at
  the macro pins through them, and feeds their test enables from the unit
  gates' `scan_en` line (`PNC_SRAM_GATES`). The macros' Liberty power falls
  from 24.28 to 3.08 mW (lp-01).
- Standard cells: clock trees of x4 to x8 buffers with a 60 ps aim at SS
  (lp-02, -0.18 mW); the lane's multipliers hold their operands in cycles
  whose products nothing takes (lp-03, -2.97 mW in the logic and
  registers); no DC clock gates, whose upsizing had cost 1.40 mW of clock
  tree (lp-04). The standard cells draw 16.01 mW against 19.38 mW.
- Outline and pins: release 1.2's die, core, macro row, channels, grid and
  feed; the LEF and pin order equal release 1.2's. Starting utilization
  51.96%, within the level's 51% to 53%.
- Idle: 1.70 mW of standard cells and macros against 24.8 mW, and 2.5 mW
  allowed; `make LEVEL=pnc_lp idle-power-faults` shows the target failing
  at 4.58 mW with one macro gate's enable tied high.

The macro saving rests on the kit's SRAM models, whose clock pins draw the
same energy with `ce` low as high; a compiled SRAM that gates its own clock
saves less, so the macro figures are estimates.

## Release 1.4

Release 1.4 is the layout of commit de66def, built by `make signoff` and
`make handoff` from a clean checkout (`VERSION` holds 1.4) and recorded in
`runs/release-1.4.rst`. It is the 1.2 GHz speed grade, level `pnc_fast`:

- Clocks: `core_clk` 833 ps and `ctrl_clk` 1,666 ps at SS with 5% OCV;
  every port budget keeps its picoseconds, and the ports timed at half a
  period get 416.5 ps (`flow/constraints/pnc_fast_func.sdc`). The macro
  power of the drop analysis is 2.26 and 3.39 mW.
- Sources: `rtl/` with release 1.2's patch and then the idle-gap patch
  (`eco/pnc_gap.patch`, since run gap-01) applied to a copy, synthesized
  afresh for 833 ps at high effort with the SLVT twins at a leak price of
  0.1 (47,072 cells, 14.9% SLVT); equivalence is against that synthesis.
  `rtl/`, `tb/` and both patches are unchanged, and the grade has no RTL
  patch of its own. The idle-gap patch adds its cases to the queue run and
  remakes that run's vectors; every other run keeps release 1.2's.
- Outline and pins: release 1.2's die, core, macro row, channels, grid and
  feed, by its 625 core rows; the pins are placed at the base floorplan's
  places, and the LEF and pin order equal release 1.2's. Starting
  utilization 52.04%, against the grade's bound of 55%.
- Closure (runs fast-01 to fast-04): synthesis for the clock; repairs free
  to use SLVT and weighing 1% of the period at 20% of area; no DC clock
  gates, whose 81 ps test-enable setup failed `scan_en` into the lane gate
  after the tree; sink clusters of 30 um, so that no late branch breaks the
  port-skew bound of 41.65 ps. Every endpoint met at placement; the
  routed ECO stage had no violation to mend (+37.3 ps setup before its
  repair and +37.2 ps after, on the flow's extraction).

Against release 1.2 the grade's setup at SS is +44.1 ps at 833 ps against
+37.7 ps at 941 ps, hold at FF +6.3 ps against +7.9 ps, SLVT 20.6% of cells
against 0.8%, cell area 7,841.3 um2 against 7,869.7 um2, the drop 2.67% and
2.71% against 2.36% and 2.40%, and power at TT 69.74 mW against 61.66 mW.

## Release 1.3

Release 1.3 is the layout of commit 554003d, built by `make signoff` and
`make handoff` from a clean checkout (`VERSION` holds 1.3) and recorded in
`runs/release-1.3.rst`. It is the compact derivative, level `pnc_compact`:

- Sources: `rtl/` with release 1.2's patch and then the idle-gap patch
  (`eco/pnc_gap.patch`, since run gap-01) applied to a copy, synthesized
  with the base's script (47,745 cells), so `NO_CONVERGE` is ordinary logic
  and equivalence is against that synthesis. `rtl/`, `tb/` and both patches
  are unchanged. The idle-gap patch adds its cases to the queue run and
  remakes that run's vectors; every other run keeps release 1.2's.
- Flow: `make LEVEL=pnc_compact TARGET` runs the base's stages and checks
  in `build/pnc_compact/`. `flow/pnc_compact.mk` gives the derivative's
  settings; each defaults to the base's value, and the base rebuilds to its
  md5.
- Outline (specification, "Compact derivative"): 557 rows, die 216.594 x
  154.710 um (33,509.3 um2, 1.4:1), starting utilization 65.34%. The base's
  52% cannot hold under the 33,547 um2 ceiling (review row CD-1); `pnc` and
  `pnc_eco1` keep it.
- Macros: the base's south row with back gaps of 1.728 um and 10 um pin
  channels (534, 534, 534 and 1,046 pins); O1 ends 0.18 um inside the core
  (CD-3). Pins keep the base's sides.
- Grid and feed: M6 straps widened to 0.416 um (18.7% of the tracks), M7 as
  the base (19.9%). The bump array keeps its origin at the die's corner: 6
  bumps a rail, VDD fed at 46 points and VSS at 53. The drop was solved on
  the first routed trial before the outline was fixed: 2.64% and 2.48%, a
  margin over 0.3%, so no offset (CD-2).
- Spares: 1,000 in 25 groups, a lattice of 8 by 3 over the logic region and
  one group between the register file and the status unit.
- Closure: the first routed trial met timing with no overflow and no
  detailed-route violation. Its hand-off model missed the block by 3.24 ps
  on `s_sym_tuser` inputs whose buffers lay 62 um inside; the routed ECO
  stage now brings such buffers to their pins (runs compact-01 to
  compact-03).

Against release 1.2 the die is 20.1% smaller, the logic region holds 58%
of its area in cells against 36%, the wire is 5.4% longer (421,641 um),
setup at SS is 11.9 ps tighter and the drop 0.28% higher on VDD.

## Release 1.2

Release 1.2 is the layout of commit 54ead51, built by `make signoff` and
`make handoff` from a clean checkout (`VERSION` holds 1.2). It adds
`ERRORS[4]` `NO_CONVERGE` and `IRQ_ENABLE[4]` (interface, section
"NO_CONVERGE"), by metal and via masks alone:

- The RTL, model and bench changes are one patch, `eco/pnc_eco1.patch`,
  which `make eco-src` applies with `git apply` to a copy in
  `build/pnc_eco1/src/`, followed by the idle-gap patch
  (`eco/pnc_gap.patch`, since run gap-01); `rtl/` and `tb/` stay release
  1.1's, as the lock holds them. The patched bench checks the bit against the model in every
  run that completes symbols and adds the cases of the interface (review
  rows ECO-1 to ECO-4). The throughput and workload runs give 1.1's figures.
- The ECO stage (`make eco1`) works on release 1.1's routed database.
  `flow/eco1_plan.py` maps the change onto 25 gates and 3 flip-flops of the
  spare types, finds its inputs among 1.1's nets by their function, and
  takes the nearest free spares: 28 in groups g10, g11, g17 and g18.
  `flow/eco1.tcl` picks each flip-flop's clock leaf by its sinks' hold
  slack, splices the flip-flops into the shortest scan chains of their
  clocks, clears dont_touch on the used spares and their tie nets alone,
  reroutes the 72 touched nets and writes the views. It reruns only when
  its inputs' content changes.
- The level `pnc_eco1` (`signoff/pnc_eco1.toml`) includes the locked limits,
  which include every limit of `pnc`. Its `[frozen]` table keeps 1.1's base
  layers, ports, pins, pin order, outline and clock tree, the three new
  flip-flops excepted; its goals hold cells added, removed and moved at 0.
- `make check-eco1` runs the project's checks on the ECO layout: placement
  and chains, clock trees at TT, SS and FF, GDS layers, spares (seen to fail
  on a moved unused spare), fan-in cones against 1.1 (seen to fail on one
  swapped gate), scan flush of all 16 chains, idle power on the patched
  bench, and the layer XOR against 1.1 (seen to fail on one moved cell).

ECO figures: 28 spares used, 72 nets rerouted, whose wire grew from 671 um
to 1,595 um; the block's wire grew by 924 um (0.2%). The chains on
`core_clk` stay at 329 to 330 flip-flops and the `ctrl_clk` chain grows
from 79 to 81. Slack is 1.1's at both corners, and hold at SS rose from
+25.2 to +26.5 ps.

Open on `pnc_eco1`, in `signoff/pending`:

- `mutants`: 25 of 30 against 26, the same five survivors as 1.1, none in
  the new logic. A draw with another seed put three mutants in the new
  logic, and the patched bench caught all three.

Closed after release 1.2's run: `equiv`. The resynthesis of the patched
RTL built the lane anew (31,617 lane cells against 1.1's 31,485, the lane's
RTL unchanged), and sign-off's equivalence check left the tap-2 gradient
registers' next states undecided between the two syntheses. `make
eco1-reference` now builds the level's reference netlist incrementally:
every cell of the units that the patch leaves unchanged comes from 1.1's
synthesis, found by instance, and only the register file, the sequencer,
the status unit and the top come from the synthesis of the patched RTL. On
that netlist `equiv` proves all 5,030 registers, 118 outputs and 1,368
macro inputs, and `rtl` passes against the patched RTL (release 1.3's run).
`flow/check/eco1_cones.py` stays a project check: it shows that the ECO
changed the fan-in cones of exactly the five registers that the change
names.

## Release 1.1

Release 1.1 is the layout of commit 504a2f0: release 1.0's RTL with 1,000
spare cells in 25 groups, recorded in `runs/release-1.1.rst`. The base of
release 1.2 is that layout: `make signoff-base` at release 1.2's commit
rebuilds it byte for byte (final DEF md5 666ce812639173646e41265b121992fe
at `THREADS=8`) and signs it off as level `pnc`. Level `pnc` now builds
from a copy of `rtl/` and `tb/` with the idle-gap patch
(`eco/pnc_gap.patch`, since run gap-01) and `eco/pnc_base_cases.patch`
(`eco/gap.mk`). To rebuild release 1.1's own tree, clone,
`git checkout 504a2f0`, link `build/` to an empty folder and run
`make signoff` and `make handoff`. It is not signed off: the row
`pnc:mutants:all` stays open.

## Release 1.0

Release 1.0 is the layout of commit ec9c0ba, without spare cells, recorded in
`runs/signoff-01.rst` and `runs/release-1.0.rst`. It stays buildable: from a
clean clone, `git checkout ec9c0ba`, link `build/` to an empty folder and run
`make signoff` and `make handoff`. It is not signed off, for the same open
row.

## Size and outline

The core was sized from the synthesis at `N_TAPS` = 3. The same synthesis
script counted 48,208 cells at three taps, 56,029 at four and 64,054 at five
(run place-01), so three taps lie nearest to 50,000. The count at three taps
is 47,756 after the CORDIC change of place-01.

| unit | cells | flip-flops | area um2 |
|---|---|---|---|
| `u_lane` | 31,485 | 2,847 | 4,400.4 |
| `u_ptrs` | 8,078 | 323 | 923.6 |
| `u_packer` | 2,710 | 937 | 439.5 |
| `u_tapupd` | 2,459 | 254 | 332.3 |
| `u_drain` | 928 | 354 | 174.1 |
| `u_seq` | 385 | 147 | 69.2 |
| `u_regs` | 373 | 79 | 53.5 |
| `u_status` | 344 | 86 | 49.3 |
| top, wrappers, clock gates | 994 | 0 | 53.6 |
| total | 47,756 | 5,027 | 6,495.5 |

The patched RTL of release 1.2 synthesizes to 47,745 cells and 5,030
flip-flops with the same script (`make eco1-synth`); the layout keeps 1.1's
cells and adds no cell.

Release 1.3's outline is its own: 557 rows, a core of 212.274 x 150.390 um
and a die of 216.594 x 154.710 um (33,509.3 um2), where the patched scan
netlist's 6,847.6 um2 of cells and the macros' 14,012.9 um2 start at 65.34%.

Release 1.4 keeps release 1.2's outline (625 core rows). Its synthesis for
833 ps gives 47,072 cells, 7,033 of them SLVT (14.9%), and a scan netlist
of 6,886.8 um2, 0.4% above release 1.2's 6,862.0 um2: 52.04% at start,
against the grade's bound of 55%.

**RTL freeze** is declared at commit 32a0998. The outline fixed there is a die
of 242.298 x 173.070 um (41,934.5 um2) around a core of 237.978 x 168.750 um.
After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. No change has been made to `rtl/`
since; release 1.2's RTL change is the patch in `eco/`, which release 1.3
applies as it is, and the idle-gap mend, which every level takes, is a
patch in `eco/` too (design review F16-1).

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes (`doc/`).
  The review table covers DR-1 to DR-11, the four cases of the second review
  and ten faults found in the specification, each with its test or run.
- Bit-exact model with 43 unit tests; the canceller lowers the EVM from
  -16.3 dB to -21.8 dB on the workload run's six symbols.
- Full-size RTL and a twelve-run self-checking bench, bit-exact against the
  model in Verilator and in the four-state simulator, also on the
  synthesized and final netlists from random starts.
- Flow from a clean checkout to GDS with scan (16 chains), spare cells,
  clock trees, routing, ECO and fill, and the whole sign-off, by
  `make signoff`.
- Spare cells (release 1.1): 25 groups as planned, fixed, tied and off the
  chains, judged by `make check-spares` in `make check-final`.
- Release 1.2: `NO_CONVERGE` specified first (interface and specification,
  review rows ECO-1 to ECO-4), the patch with its model and bench cases, the
  ECO stage on 1.1's routed database with 28 spares, `make check-eco1`, and
  the sign-off of level `pnc_eco1` with `frozen` and its goals passing.
- Release 1.2's equivalence: the incremental reference netlist, on which
  `equiv` proves every point (review row R12-2).
- Release 1.3: the compact derivative specified first (specification,
  "Compact derivative"; review rows CD-1 to CD-3 and R12-1 to R12-4), the
  level `pnc_compact` on the base's scripts with parameters, three recorded
  trials (compact-01 to compact-03), the project's checks on its layout
  (`make LEVEL=pnc_compact check-final`, and `check-floorplan-faults`, seen
  to fail on a macro past the core and on a die over its bound), and its
  whole sign-off.
- Release 1.4: the speed grade specified first (specification, "1.2 GHz
  speed grade"; review rows SG-1 to SG-4 and R13-1 to R13-3), the level
  `pnc_fast` on the base's scripts with parameters, four recorded trials
  (fast-01 to fast-04) that closed it without an RTL change, the project's
  checks on its layout (`make LEVEL=pnc_fast check-final`, pins equal to
  the base's, and `check-floorplan-faults`, seen to fail on a netlist over
  the 55% bound), its hand-off views with the LEF and pin order equal to
  release 1.2's, and its whole sign-off.
- Release 1.5: the low-power build specified first (specification,
  "Low-power build"; review rows LP-1 to LP-4, and R14-1 and R14-2 from the
  review of 1.4), the level `pnc_lp` on the base's scripts with
  parameters, four recorded trials (lp-01 to lp-04), the project's checks
  on its layout (`make LEVEL=pnc_lp check-final`, with the idle target's
  fault run and the clock check's enable and test-enable slack at all
  twelve clock gates), and its whole sign-off, which passes.
- Release 1.6: the five-tap derivative specified first (specification,
  "Five-tap derivative"; review rows T5-1 to T5-4, and R15-1 and R15-2
  from the review of 1.5), the level `pnc_5tap` on the base's scripts
  with parameters, its bench at five taps, six recorded trials (5tap-01
  to 5tap-06) that closed the lane without a cycle, the project's checks
  on its layout (`make LEVEL=pnc_5tap check-final`, with the frozen
  outline's and the clock check's fault runs), and its whole sign-off,
  which passes.
- The idle-gap mend on every level: the specification's and interface
  document's rules, the model with five tests, the bench's cases A, B, B
  with an unused set, and C, each seen to fail alone without the mend
  (`make gap-prefail`), and every level laid out or changed by ECO again
  and signed off (run gap-01). Review row F16-1.
- The SRAMs' setup and hold checks carry the 10% margin that the documents
  state, in every mode, level and hand-off SDC, and every level meets
  timing against them (run gap-01). Review row F16-2.
- CI benches release 1.5's sources (`make function-lp`). Review row F16-3.
- The port timing of the interface document and the specification,
  measured on the RTL of releases 1.2 and 1.6 by the cycle probes
  (`make probe`, `make probe-slot`; run probe-01).
- Clock buffers counted by one rule in every release record
  (`make clock-buffers`).
- Hand-off views of releases 1.2, 1.3, 1.4, 1.5 and 1.6 (`make handoff`;
  1.6's with the one open model figure below): GDS, LEF abstract,
  SS/TT/FF timing models, netlist, SPEF, stand-alone func and shift SDC and
  pin order. The LEF and the pin order of 1.2, 1.4 and 1.5 equal 1.1's,
  and 1.1's and 1.3's are the released ones. A trial top level reads
  them: the LEF equals the DEF's pins, the port nets route clean on M1 to
  M7, and the models' setup, hold and clock-to-output lie within 1.11 ps
  of the block's timing at SS and 1.09 ps at FF for 1.2, within 0.56 ps
  and 0.59 ps for 1.3, within 2.47 ps and 2.45 ps for 1.4, and within
  1.62 ps and 1.63 ps for 1.5 (at most 3.0 ps; run gap-01). The checks
  are seen to fail on a LEF without one pin and a model without one arc.
- The project's checks: stack test, floorplan and scan checks, four-state
  reset check, scan flush of every chain, clock tree report, GDS layer scan,
  spare check, Vt share, grid tracks, idle power, and the equivalence proof
  of the placed netlist against the RTL.

Open:

- `mutants`: 25 of 30 against 26 on `pnc`, `pnc_eco1`, `pnc_compact` and
  `pnc_fast`, in `tool:` rows of `signoff/pending`. `pnc_lp` passes with 26
  of 30 and `pnc_5tap` with 27 of 30, since their draws hold one mutant
  that sign-off sets aside by rule; their survivors are faults that
  survive on the other levels too. `pnc`'s mutants run again with
  signoff 1.6d at 04d74cb (`signoff run signoff/pnc.toml --only mutants`,
  2026-12-27) gave the same 25 of 30 and the same five survivors.
- The hand-off model check on `pnc_5tap`: on run gap-01's layout the SS
  model gives `s_coef_tvalid`'s hold as 155.13 ps where the block needs
  149.00 ps (6.13 ps over the block, against the 3.0 ps bound), and the FF
  model 97.72 ps against 94.69 ps (3.03 ps); the model is the stricter in
  both. On release 1.6's layout the SS gap followed one AO331x1 on the
  path and not the cells around it; laypnr's timer and model writer differ
  there, and the cause inside the model writer is not proven (run
  5tap-06). `make handoff` fails on that level and runs its other parts.
- Sign-off's clock skew on `pnc` and `pnc_eco1` is 46.2 ps and their port
  skew 36.3 ps against the 47.05 ps bound, where release 1.2 had 29.6 ps
  and 16.1 ps; the base has no skew bound of its own, and its trees were
  not tuned again (run gap-01).
- The fakeram macros have no layout or characterized views in the kit. DRC
  and LVS take them as black boxes, and their timing and power are estimates.
- The trial top level has no power grid and was not streamed to GDS or run
  through DRC; `pnc_tt.lib` and the shift mode are not timed in it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests (release 1.1's model and the two mended
copies' models), the stack test, `signoff run --only
lock,design,bench,coverage,mutants` on `pnc`, the idle-gap cases alone on
the block without the mend (`make gap-prefail`, each of which must fail
there, and case C, which must pass with the mend), `signoff run --only
lock,design,bench` on `pnc_eco1` (the patched sources), the proofs of
mutants 6 and 25, the four-state reset check, the flow through global
placement with its floorplan and scan checks, the scan flush, `signoff run
--early` on the placed DEF, and the equivalence proof of the placed netlist
against the RTL. The flow through placement includes the spare stage. It
then does the same for the compact derivative (`make ci-compact`): the
four-state reset check on its patched sources, its synthesis and flow
through global placement, its floorplan check with the two planted faults,
the scan flush, `signoff run --early` on its placed DEF and the equivalence
proof of its placed netlist; and the same for the speed grade
(`make ci-fast`), whose floorplan faults add a netlist over its 55% bound,
for the low-power build: `signoff run --only lock,design,bench` on its
sources at three taps (`make function-lp`) and `make ci-lp`, with a
netlist over its 53% bound; and for the five-tap derivative: `signoff run --only
lock,design,bench` on its sources with the five-tap vectors
(`make function-5tap`) and `make ci-5tap`, whose floorplan faults add a
pin moved from the frozen reference and a die one row taller.
The cycle probes (`make probe`, `make probe-slot`) are measurements with no
expected values and are not in `make ci`; together they take under a
minute.
From a clean clone with an empty `HOME` it
passed at 8608bfd (each level's sources name the idle-gap patch) in
25 min 47 s (8 threads, alone), at 5e854a9 (the second sign-offs' records) in 28 min 58 s
(8 threads, alone), at c992ce5 (the port timing documents and the cycle
probes) in 17 min 44 s (8 threads, beside a sign-off run), at 2dfd6bd (run gap-01's records) in 16 min 46 s (8 threads,
alone), at a0e3259 (the idle-gap mend, every level's sources) in
30 min 18 s (`THREADS=4`, beside a sign-off run), at a8b4956 (release
1.6's commit) in 29 min 51 s (`THREADS=4`,
beside the release run's sign-off), at 5ebc7d0 (release 1.5's commit) in 16 min 43 s (beside the
release run's sign-off), at de66def (release 1.4's commit) in 13 min 42 s (8 threads, beside
the release run's sign-off), at a673700 (release 1.3's records) in
8 min 28 s (8 threads), and
at a47609a in 13 min 28 s (`THREADS=4`, beside a sign-off run, before the
derivative's reset check joined); for 1.2 it passed at 54ead51 in
10 min 1 s, for 1.1 at 1162aeb in 7 min 23 s (8 threads), and for 1.0 at
ec9c0ba in 9 min 19 s.

Run gap-01's layouts were built with `THREADS=4`, and `make signoff
THREADS=4` rebuilds them; a rebuild at another thread count was not
compared with them. `make signoff` builds release 1.1's base from a clean checkout to GDS,
runs the project's checks on it (`make check-final`) and its whole
sign-off as level `pnc` (`make signoff-base`); then it builds the ECO
(`make eco1`, `make eco1-reference`), runs `make check-eco1` and the whole
sign-off of level `pnc_eco1` (`make signoff-eco1`); then it builds the
compact derivative in `build/pnc_compact/`, runs its checks and the whole
sign-off of level `pnc_compact` (`make signoff-compact`); then the speed
grade in `build/pnc_fast/` (`make signoff-fast`); then the low-power
build in `build/pnc_lp/` (`make signoff-lp`); then the five-tap
derivative in `build/pnc_5tap/` (`make signoff-5tap`). `make handoff` writes
release 1.2's hand-off views into `build/pnc_eco1/handoff/`, release 1.3's
into `build/pnc_compact/handoff/`, release 1.4's into
`build/pnc_fast/handoff/`, release 1.5's into `build/pnc_lp/handoff/` and
release 1.6's into `build/pnc_5tap/handoff/`, runs the trial top level on
each and holds 1.2's, 1.4's and 1.5's LEF and
pin order to 1.1's. Results go under
`build/`, which may be a link to a folder elsewhere.

The project needs these tools on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, four-state simulation and equivalence tools that
`tools/README.rst` names with their versions, OpenROAD, Verilator, KLayout
with its Python module, OpenSTA, Yosys, and Python 3 with pytest and NumPy. The ASAP7
platform is read where it is installed, and `make stack` derives the
seven-layer stack from it.

## Repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one unit a file |
| `model/` | bit-exact Python model, signal generator and vector writer |
| `tb/`, `tests/` | testbench and vectors (release 1.1's; each level's build makes its own from its copy's model), scan and reset benches, stack test, mutant proofs, the idle-gap cases without the mend (`tests/gap/prefail.sh`), the cycle probes (`tests/probe`, `tests/probe_slot`) |
| `flow/` | constraints, stack derivation, layout stages, the ECO stage, the settings of the compact level, the speed grade and the low-power build and the five-tap derivative (`pnc_compact.mk`,
`pnc_fast.mk`, `pnc_lp.mk`, `pnc_5tap.mk`), the frozen pins of the base,
the compact derivative and the five-tap derivative (`pnc_pins.def` and
`pnc_compact_pins.def`, written by `freeze_released_pins.sh` from the
released floorplans at 0058a63, and `pnc_5tap_pins.def`), hand-off and the
project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | the table of runs (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `eco/` | the idle-gap mend of every level (`pnc_gap.patch`: RTL, model, model tests and bench, and `pnc_base_cases.patch`, which points the base's bench at its copy's vectors), release 1.2's patch of the RTL, model and bench, release 1.5's and release 1.6's RTL patches, the five-tap vector script, their design description and make fragments |
| `VERSION` | the release, 1.6 |
