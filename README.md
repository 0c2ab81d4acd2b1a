# Hemipode-PNC

Hemipode-PNC is the decision-directed phase-noise canceller of a mmWave
handset modem. It sits between the FFT and the demapper of one 200 MHz FR2
component carrier (1,584 subcarriers at 120 kHz) and removes the common phase
error and the inter-carrier interference that the oscillator adds to each OFDM
symbol. A first pass seeds the phase from the PTRS subcarriers. Later passes
take the 256-QAM decisions as pilots and adapt a three-tap ICI filter by block
LMS, up to five passes a symbol. The block is one flat level, `pnc`, on ASAP7
with a seven-layer metal stack (M1 to M7). It runs `core_clk` at 1.0625 GHz
and `ctrl_clk` at half that, and holds eight SRAM macros, 47,756 cells from
synthesis and, from release 1.1, 1,000 spare cells in 25 groups.

<img src="runs/img/release-1.1-placement.png" width="560" alt="placement of pnc: eight SRAM macros along the south edge with hatched pin channels between each pair, the logic above them with 25 spare-cell groups framed in magenta, and the ports on the west, north and east edges">

The picture shows the final placement of release 1.1 without the power grid
and routing: macros in green, logic cells in grey, flip-flops in blue, spare
cells in magenta with each group framed, the pin channels between macro
pairs hatched, and each port as a mark outside its edge. It is drawn by
`make placement-picture`. The routed layout's picture is in the run record
release-1.1.

**Status: release 1.1, not signed off.** The whole sign-off from a clean
checkout of commit 504a2f0 gives SIGNOFF OPEN: 27 checks pass, `lock` was
not applicable in that clone and passes in the recorded run, and one row
stays open, `pnc:mutants:all`, at 25 of 30 caught against a bar of 26. Its
reason starts with `tool:`: the sign-off's mutant proofs stop at fixed CPU
limits that the `patience` key does not raise (signoff 1.6d too), and the
project's own proofs and analysis show that no survivor changes a port (see
"Release 1.1"). Every other target below is met. The figures come from the
layout of commit 504a2f0 and the runs recorded in `runs/release-1.1.rst`,
unless a row names another source.

## Targets and results

| target | limit | result | judged by |
|---|---|---|---|
| `core_clk` and `ctrl_clk` setup at SS 0.63 V 100 C, 5% OCV, 28 / 56 ps uncertainty | 0 ps slack | +37.7 ps (worst of both clocks, func); +7.4 ns in shift | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps slack | +7.9 ps at FF, +25.2 ps at SS | sign-off `slack` |
| port budgets (`s_sym_` 376 ps, `s_coef_` 470 ps, `m_out_` 423 ps, AXI and `irq` 1,035 ps, shift 2.0 ns) | as locked | met | sign-off `sdc`, `slack` |
| clock skew, port registers, clock slew | 5% or 30 ps; 60 ps slew | 29.6 ps skew, 16.0 ps port skew, 36.7 ps slew | sign-off `clocks` |
| slew at every pin of the clock networks (buffers, gates, registers, macros) | 60 ps at TT | 40.9 ps (60.8 ps at SS) | `make check-clock` |
| throughput | 9,478 cycles a symbol | 8,177 | sign-off goal `bench_symbol_cycles` |
| static drop at the workload's activity | 3% per rail | 2.36% VDD, 2.40% VSS (estimate: macro power from Liberty and the locked 2.0 / 3.0 mW) | sign-off `ir` |
| nothing above M7 | M7 | no wire above M7; no GDS shape on V7, M8, V8, M9, V9 | sign-off `routing`; `make check-gds` |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock classes; LVS clean with the spares (macros as black boxes) | sign-off `drc`, `lvs` |
| cells | about 50,000 (ceiling 100,000) | 47,756 from synthesis; 57,012 placed with tree, buffers, repair and spares | `flow/check/cell_count.py`; sign-off `size` |
| macro area | 14,012 um2 | 14,012.9 um2 | sign-off goal `macro_area_um2` |
| SLVT share | at most 35% of cells | 0.8% (466 of 57,012) | `make check-final-placement` |
| M6 and M7 grid tracks | at most 25% each | 14.5% and 20.4% | `make check-floorplan` |
| idle over full-load standard-cell power | at most 15% | 4.30% (0.863 mW over 20.071 mW, TT, final netlist and SPEF, spares' leakage in both) | `make idle-power` |
| utilization at start, aspect | 52%, 1.4:1 | 51.98% without spares (as the outline was sized), 52.31% with them; 1.400 | `make check-floorplan`, `make check-spares` |
| die area (frozen outline) | 41,934 to 41,935 um2 | 41,934.5 um2 (242.298 x 173.070 um) | sign-off goal `die_area_um2` |
| spare cells | the planned 25 groups | 1,000 cells (150 flip-flops, 750 gates, 100 ties), 131.2 um2, fixed where placed, tied, open, off the chains | `make check-spares` |
| tap turnaround | 20 cycles | 18 cycles in every bench run | bench, `TURNAROUND` register |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off `coverage` |
| mutants | 26 of 30; 14 of 20 in control | 25 of 30 (open, `tool:` row); 20 of 20 | sign-off `mutants`; `make mutant-proofs` |

### What the sign-off sampled or estimated

- DRC: the deck ran on 90 of the die's 450 windows, as the command samples
  them. The other 360 windows were not checked by the deck in this run.
- SRAM timing: the fakeram macros have typical views only. Every corner
  times them with the typical tables and a 10% derate, so paths through the
  SRAMs are estimates at SS and FF.
- SRAM power and drop: the macro power is the specification's 2.0 mW per
  256x128 macro and 3.0 mW per 256x256 macro, so `power` and `ir` are
  estimates.
- DRC and LVS take the fakeram macros as black boxes with their LEF pins;
  the kit has no layout for them. LVS traces metal and vias to the cells'
  pins and extracts no device (ASAP7 has no LVS deck).
- `rtl`: 1,147 of 16,567 compare points rest on 20,000 random cycles
  rather than a proof.
- Power: activity comes from the workload run without cell delays, so
  glitch power is left out.

## Release 1.1

Release 1.1 is the layout of commit 504a2f0, built by `make signoff` and
`make handoff` from a clean checkout (`VERSION` holds 1.1). Its RTL and
function are release 1.0's. What changed:

- 1,000 spare cells in 25 groups, so that a fix after the base layers needs
  only metal and via masks. The plan and its reasons are in the
  specification ("Floorplan and power", "Spare cells"); the integration
  notes say how an ECO uses them. The `spares` stage places them before the
  first placement; `make check-spares` lists every spare, each group's
  nearest clock leaves and the utilization with and without spares, and is
  seen to fail on a missing spare, a driven spare output, a moved spare and
  a status unit out of reach of every group.
- Clock trees without long wires: sink clusters at most 40 um across and no
  tree wire over 50 um; the SRAM tree's root above the middle of the macro
  row, fed by search so that the macros arrive with the registers.
- The AXI4-Lite output registers stand in a region over their pins.
- Two faults in the hand-off checks were found and fixed: the trial's model
  check counted a model output pin's capacitance twice, and the SDC check's
  FF tolerance is now the measured distance of the SS and FF reference pins.

Against 1.0, setup gained 12.4 ps; hold at FF lost 0.6 ps (+7.9 ps, a
scan-shift path between chain neighbours on leaves 26 ps apart); clock skew
rose from 23.1 to 29.6 ps and port skew from 14.1 to 16.0 ps, since the
trees gained a level; the slowest clock pin at TT fell from 48.5 to 40.9 ps.
`runs/release-1.1.rst` gives every figure of 1.0 and 1.1 side by side.

Open: `pnc:mutants:all` (25 of 30 against 26), as in 1.0, with the same five
survivors. `make mutant-proofs` proves by SAT that survivors 6 and 25 leave
the clamps unchanged for every register value; survivors 9, 10 and 15 change
no port or register under any allowed input (`runs/mutants-notes.rst`). The
design and the draw were not changed. `--release` on the same layout gives
SIGNOFF FAIL (28 passed; failed: mutants), since at the release bars no
pending row holds, so 1.1 is not signed off.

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

**RTL freeze** is declared at commit 32a0998. The outline fixed there is a die
of 242.298 x 173.070 um (41,934.5 um2) around a core of 237.978 x 168.750 um.
After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. No RTL change has been made since.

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
- Hand-off views (`make handoff`): GDS, LEF abstract, SS/TT/FF timing
  models, netlist, SPEF, stand-alone func and shift SDC and pin order. A
  trial top level reads them: the LEF equals the DEF's pins, the port nets
  route clean on M1 to M7, and the models' setup, hold and clock-to-output
  lie within 1.30 ps of the block's timing at SS and 1.12 ps at FF. The
  checks are seen to fail on a LEF without one pin and a model without one
  arc (`runs/release-1.1.rst`).
- The project's checks: stack test, floorplan and scan checks, four-state
  reset check, scan flush of every chain, clock tree report, GDS layer scan,
  spare check, Vt share, grid tracks, idle power, and the equivalence proof
  of the placed netlist against the RTL.

Open:

- `mutants`: 25 of 30 against 26, in a `tool:` row of `signoff/pending`
  (see "Release 1.1").
- The fakeram macros have no layout or characterized views in the kit. DRC
  and LVS take them as black boxes, and their timing and power are estimates.
- The trial top level has no power grid and was not streamed to GDS or run
  through DRC; `pnc_tt.lib` and the shift mode are not timed in it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, the stack test, `signoff run --only
lock,design,bench,coverage,mutants`, the proofs of mutants 6 and 25, the
four-state reset check, the flow
through global placement with its floorplan and scan checks, the scan flush,
`signoff run --early` on the placed DEF, and the equivalence proof of the
placed netlist against the RTL. The flow through placement includes the
spare stage. From a clean clone with an empty `HOME` it passed at 73b5e21
(release 1.1's records) in 9 min 36 s (`THREADS=4`, beside a sign-off run)
and at 1162aeb in 7 min 23 s (8 threads); for 1.0 it passed at ec9c0ba in
9 min 19 s.

`make signoff` builds the block from a clean checkout to GDS, runs the
project's checks on the final layout (`make check-final`) and the whole
sign-off (37 minutes on 8 threads for release 1.1). `make handoff` writes the hand-off
views into `build/pnc/handoff/` and runs the trial top level on them. Results go under `build/`, which may be a link to a
folder elsewhere.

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
| `tb/`, `tests/` | testbench and vectors, scan and reset benches, stack test, mutant proofs |
| `flow/` | constraints, stack derivation, layout stages, hand-off and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | the table of runs (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `VERSION` | the release, 1.1 |
