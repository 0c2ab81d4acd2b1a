Hemipode-PNC integration notes
==============================

These notes are for the modem integrator who places ``pnc`` four times, one
instance per component carrier, on a top level with the same seven-layer
stack. The block's ports, registers and timing rules are in the interface
document (Hemipode-PNC interface). Its algorithm and physical plan are in the
specification (Hemipode-PNC specification).

Every release's views are now built from layouts that carry the idle-gap
mend (the interface document, "Symbols and sets") and time the SRAMs'
checks with their 10% margin. Each release keeps its released outline,
pins and feed, so a top level that placed a release takes its new views
without a floorplan change. The figures below are run gap-01's unless they
name another run.

Hand-off views
--------------

``make handoff`` builds every view of release 1.2 from a clean checkout
into ``build/pnc_eco1/handoff/``, every view of release 1.3 into
``build/pnc_compact/handoff/`` (``make handoff-compact`` alone) and every
view of release 1.4 into ``build/pnc_fast/handoff/`` (``make handoff-fast``
alone), then reads each set into a trial top level (see "Trial top level"
below). It fails
when a view is missing or a step reports a violation. ``make handoff HANDOFF_BUILD=build/pnc
HANDOFF_STAGE=6_final`` builds release 1.1's views into
``build/pnc/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
   * - routed layout
     - ``pnc.gds``, with no shape above M7
     - none
   * - abstract
     - ``pnc.lef``: size, signal pins, M7 power pins, obstructions on M1 to
       M7 over the whole die
     - none
   * - timing models
     - ``pnc_ss.lib``, ``pnc_tt.lib``, ``pnc_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C; each written in a
       layout session that loads only its own corner's libraries
   * - netlist
     - ``pnc.v``, the routed netlist, tap and fill cells included
     - none
   * - parasitics
     - ``pnc_ss.spef``, ``pnc_ff.spef``
     - one extraction: the kit has one set of RC rules for every corner
   * - constraints
     - ``pnc_func.sdc``, ``pnc_shift.sdc``, which read with the views alone
     - port budgets count from the clock arrival given under "Constraints"
   * - pin order
     - ``pnc_pins.csv`` (port, direction, edge, layer, x, y)
     - none

Each timing model is written from the functional SDC without its
``set_driving_cell`` line. The model would otherwise count the clock port's
driving cell into every arc, and the top level would read hold about 25 ps
better than flat timing gives.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

- The eight SRAMs are the kit's fakeram macros. They have a typical view
  only, so every corner times them with the typical tables and a 10% derate
  (twice the cells' 5%): their clock-to-output delays shrink or grow by
  10%, and their setup and hold checks both grow by 10% (55 ps against the
  tables' 50 ps). Paths through the SRAMs are estimates at SS and FF.
- The fakeram macros have no layout. The GDS holds them as empty cells, and
  DRC and LVS take them as black boxes.
- The macro power in the drop analysis is the specification's figure: 2.0 mW
  for each 256x128 macro and 3.0 mW for each 256x256 macro.

Abstract
--------

``pnc.lef`` is 242.298 x 173.070 um, the DEF's die. Its signal pins are the
DEF's pins, with the same names, layers and rectangles. Its power pins
``VDD`` and ``VSS`` are the M7 straps. It has no layer above M7. It blocks
M1 to M7 over the whole die, so no top-level net crosses the block: the top
reaches the pins at the block's edges only. ``pnc_pins.csv`` gives the edge
of each pin; the interface document gives each port's edge by group.

Seven-layer stack
-----------------

``make stack`` derives the seven-layer technology from the installed ASAP7
kit: it removes M8, M9, V7 and V8 with every via and via rule that uses
them, and writes the technology LEF, the track file, the RC settings, the
extraction rules and the KLayout technology into ``build/kit/``. Use the same
scripts (``flow/kit/``) at the top level, so that both levels read one stack.
``make test-stack`` fails on a LEF with any layer above M7.

Clocks and reset
----------------

- ``ctrl_clk`` is ``core_clk`` divided by two. Its rising edges fall on every
  other rising edge of ``core_clk``. ``core_clk`` runs at 1.0625 GHz (941 ps)
  and ``ctrl_clk`` at 531.25 MHz (1,882 ps).
- The skew between the ``core_clk`` and ``ctrl_clk`` ports is at most 20 ps
  at every corner. The block's constraints add exactly 20 ps to the
  uncertainty of every path between the two clocks (76 ps and 48 ps setup,
  28 ps hold), so a larger skew is not covered. Check it in the top's flat
  timing at SS, TT and FF.
- The block's clock trees insert, from the port to the registers' mean
  arrival, 234 ps (``core_clk``) and 235 ps (``ctrl_clk``) at SS, 173 ps and
  175 ps at TT, and 138 ps and 140 ps at FF (``make check-clock`` on the
  release 1.1 layout). The timing models carry these insertions in their
  arcs.
- ``rst_n`` is synchronous to ``core_clk``, active low, and is held low for
  at least 8 ``core_clk`` cycles. The ``ctrl_clk`` side enters and leaves
  the reset at its own edges, and each port takes its first transfer after
  the reset as the interface document's "Reset" section gives.
- The AXI4-Lite master is reset with the block, because a reset abandons a
  transaction in progress.

Constraints
-----------

The hand-off constraints ``pnc_func.sdc`` and ``pnc_shift.sdc`` need no file
of the project's flow or of the sign-off install. They hold the clocks, the
uncertainty with the 20 ps clock-port allowance, the 5% cell and net derates,
the 10% SRAM derates on delays and on setup and hold checks, the port
drivers and loads and the port budgets.

The port budgets count from the mean clock arrival at the block's port
registers. The flow computes that reference from the built clock tree. The
hand-off SDC holds it as the tool resolved it at SS, from the final netlist
and its parasitics: each port delay names, as its ``-reference_pin``, the
port register whose clock arrives nearest the mean at SS.

.. list-table::
   :header-rows: 1

   * - mode
     - reference for ``core_clk``
     - reference for ``ctrl_clk``
   * - func
     - ``u_lane.out_wdata[177]$_DFFE_PP_/CLK``, 248.7 ps at SS
     - ``u_regs.s_axi_rdata[4]$_SDFFE_PP0P_/CLK``, 265.2 ps at SS
   * - shift
     - ``u_seq.out_lane[1]$_SDFFE_PP0P_/CLK``, 254.7 ps at SS
     - ``u_regs.s_axi_rdata[4]$_SDFFE_PP0P_/CLK``, 265.2 ps at SS

These are release 1.2's, from the layout of run gap-01; the two new
``ctrl_clk`` registers moved the mean, so the pins differ from release
1.1's. At SS every port's slack with the hand-off SDC equals its slack with
the flow's SDC. At FF the flow picks the register nearest the mean at FF, so
the two differ at a port by up to the distance between the two registers'
arrivals at FF, which ``make handoff`` measures: 5.04 ps in func and 1.71 ps
in shift (run gap-01).

The timing models are written with the block's derates in their setup and
hold times but not in their delays. The top's own 5% derate therefore
applies to the block's clock-to-output, as it did inside the block.

The models' hold times at the inputs, counted after the clock at the
block's pin, are large because the block's tree inserts about 249 ps
(``core_clk``) and 265 ps (``ctrl_clk``) at SS in release 1.2 (run gap-01).
The top clocks its port
registers about that much later than the block's clock pins. The trial top
level's tree builder made that balance from the models alone.

.. list-table::
   :header-rows: 1

   * - models
     - input hold at SS
     - input hold at FF
   * - release 1.6 (``pnc_5tap``)
     - 112.0 to 232.5 ps
     - 78.7 to 140.9 ps
   * - release 1.5 (``pnc_lp``)
     - 126.1 to 227.8 ps
     - 78.5 to 135.3 ps
   * - release 1.4 (``pnc_fast``)
     - 79.4 to 197.2 ps
     - 59.1 to 123.2 ps
   * - release 1.3 (``pnc_compact``)
     - 13.6 to 137.2 ps
     - 19.8 to 87.0 ps
   * - release 1.2 (``pnc_eco1``)
     - 75.0 to 197.0 ps
     - 57.4 to 122.5 ps
   * - release 1.1 (``pnc``)
     - 76.0 to 197.1 ps
     - 58.0 to 122.6 ps

Each row is read from that release's ``pnc_ss.lib`` and ``pnc_ff.lib`` of
run gap-01 (the layouts with the idle-gap mend) at the slews that its trial
top level gives the block's pins, and agrees with the trial's own timing
within 0.001 ps. The shortest and the longest hold are on AXI4-Lite inputs
(``s_axi_awaddr[7]``, and ``s_axi_arvalid`` or ``s_axi_bready``; in 1.3
``s_axi_awaddr[3]`` and ``s_axi_bready``; in 1.5 ``s_axi_awaddr[10]`` or
``scan_en`` and ``s_axi_rready``; in 1.6 ``s_axi_araddr[6]`` and
``s_axi_wdata[19]``), but in 1.4, whose shortest at SS is on
``s_sym_tuser[9]``.

``make handoff`` writes each range to ``trial/hold_range_ss.txt`` and
``hold_range_ff.txt`` beside the views. To read them from a set of views,
run::

    python3 flow/check/hold_range.py build/pnc_eco1/handoff/pnc_ss.lib \
        --conditions build/pnc_eco1/handoff/trial/conditions_ss.tcl

The two SPEF files are the flow's own extraction. Sign-off extracts its own
parasitics, and gave +25.0 ps of setup at SS on the release 1.1 and 1.2
layouts of run gap-01 where the flow's extraction gives +17.4 ps; top-level
timing with the hand-off SPEF is the more pessimistic of the two.

Trial top level
---------------

``make handoff`` ends with a trial top level that reads the views as an
integrator does (run gap-01, on release 1.2's views):

- ``pnc.lef`` against the final DEF: the same size, the same 308 pin names
  and 534 pin rectangles on the same layers, no layer above M7, and ``VDD``
  and ``VSS`` on M7.
- One ``pnc`` as a macro in a 276.912 x 207.9 um die, a kit register on each
  of its 304 signal ports, clocked from top-level ``core_clk`` and
  ``ctrl_clk`` pins. The port nets route on M2 to M7 with no router
  violation and no open.
- OpenSTA times the trial with ``pnc_ss.lib`` at SS and ``pnc_ff.lib`` at FF
  and the hand-off SDC's clocks. Every setup, hold and clock-to-output figure
  of the models lies within 1.11 ps (SS) and 1.09 ps (FF) of the block's
  own timing at the same slews and loads. The load outside an output is the
  trial net's capacitance less the model pin's own, which stands for the
  block's wire to its port.
- ``make handoff-faults`` removes one pin from a copy of the LEF and one arc
  from a copy of the SS model, and passes only if the checks fail on them.

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a fix or a small
feature after the base layers needs only metal and via masks. The plan and
its reasons are in the specification, section "Floorplan and power", part
"Spare cells".

- Count: 25 groups of 34 spares and 4 tie cells, 1,000 cells in all (150
  flip-flops, 750 gates, 100 tie cells), 131.2 um2.
- A group: 6 ``SDFHx1``, 6 ``AND2x2``, 4 ``AO22x1``, 4 each of
  ``NAND2x1``, ``NOR2x1`` and ``INVx1``, 2 each of ``AOI21x1``,
  ``OAI21x1``, ``XOR2x1`` and ``BUFx2``, and 4 ``TIELOx1``, in a box 4 rows
  tall and 7.07 um wide. All are LVT.
- Pattern: 7 columns by 3 rows over the logic region above the macros, 3
  groups in the strip east of O1, and one group at the register file.
  Every point of the logic region lies within 21.9 um of a group and within
  44.7 um of two.
- Names: every spare instance and net starts with ``spare_``.
  ``spare_gNN_ROLEk`` is a spare (``spare_g07_ff3``), ``spare_gNN_tieR`` a
  row's tie cell and ``spare_gNN_tieR_lo`` its net. The names are the same
  in ``pnc.v``, the SPEF files and the flow's final DEF.
- Tie state: every input, the flip-flops' D, SI, SE and CLK included, is on
  its row's tie net, held low. Every output is unconnected. The spare
  flip-flops are scan flip-flops on no scan chain.
- Placement: every spare is fixed where the plan put it, and the flow kept
  it unchanged through repair, clock tree synthesis, the ECO stage and fill.

An ECO that uses a spare flip-flop:

1. disconnects CLK, D (and SI and SE where needed) from the tie net;
2. connects CLK to a leaf net of the register's own clock: the free
   ``core_clk`` tree for control that must see every edge, the gated tree
   of the lane, PTRS estimator, packer or drain for a register of that unit,
   and the ``ctrl_clk`` tree for the register file. A register bank's own
   clock gate from synthesis is never used, since it stops whenever that
   bank's enable is low;
3. puts the register on a scan chain by metal alone where test coverage is
   wanted: SI from a chain's flip-flop, SE on the ``scan_en`` tree, QN to
   the next flip-flop's SI;
4. times the new paths at SS and FF and checks hold, since the spare's
   clock arrives with the leaf's latency.

``make check-spares`` lists every spare with its cell, place and group in
``build/pnc/check/spares.txt``, and each group's nearest leaf of each kind
with its distance in ``build/pnc/check/spares_clock_leaves.txt``. In the
release 1.1 layout the nearest leaf lies at most 80.6 um from a group's
centre on the lane's tree (6.1 um at the median), 111.0 um on the free
``core_clk`` tree (41.1 um) and 157.9 um on the ``ctrl_clk`` tree
(29.2 um). Group g18, at (155, 157) um, has 149 register-file and 304
status-unit cells within 15 um and lies 14.7 um from a ``ctrl_clk`` leaf.
A long clock route can take a spare ``BUFx2`` on its way.

ECO 1.2
-------

Release 1.2 adds ``NO_CONVERGE`` to release 1.1 by metal and via masks
alone. The base layers are 1.1's: no cell was added, removed, resized or
moved, fill included.

What software sees
~~~~~~~~~~~~~~~~~~

- ``ERRORS[4]`` ``NO_CONVERGE``, W1C: set when a symbol completes whose last
  pass was pass 3 or later and changed at least one decision against the
  pass before it. It is set at the edge that sets ``DONE``.
- ``IRQ_ENABLE[4]``, RW: ``irq`` includes ``NO_CONVERGE`` when it is set.
- At a ``PASS_LIMIT`` of 0, 1 or 2 the bit stays 0; a symbol that stops
  early by ``EARLY_STOP`` never sets it. The interface document's section
  "NO_CONVERGE" gives every case.
- No other register, port or timing changes. ``ID`` reads 0x504E4301 in
  both releases.

Release 1.1 parts can't have the bit: their metal holds neither the two
flip-flops' connections nor the read path, so both bits read 0 and ignore
writes, as the 1.1 interface reserves them. Software tells the releases
apart by writing 1 to ``IRQ_ENABLE[4]`` and reading it back: a 1.2 part
returns 1, a 1.1 part 0.

Masks that change
~~~~~~~~~~~~~~~~~

``make check-gds-xor`` compares the 1.1 and 1.2 GDS layer by layer
(``build/pnc_eco1/check/gds_xor.txt``). The layers that differ are M2, M3,
M4, M5, M6, M7 and the vias V1, V2, V3, V4, V5 and V6: twelve masks. M1, V0
and every layer below them are unchanged, as are the pins and labels on
every layer. The check fails on a copy of the 1.2 GDS with one cell moved by
one site.

Spares used
~~~~~~~~~~~

The ECO used 28 spares in six groups. ``build/pnc_eco1/7_eco1_spares.csv``
lists each with its cell, place and role, and ``make check-eco1-spares``
holds them to their place and cell and every other spare to the plan.

.. list-table::
   :header-rows: 1

   * - group
     - spares
     - roles
   * - g09 (87, 130) um
     - 2: 2 ``AO22x1``
     - the load muxes of the clear-mask bit and of ``IRQ_ENABLE[4]``
   * - g10 (121, 130) um
     - 4: 1 ``SDFHx1``, 2 ``AND2x2``, 1 ``INVx1``
     - the clear-mask bit, its write data and reset; the sticky bit's mask
   * - g11 (155, 130) um
     - 1: 1 ``NAND2x1``
     - the event's last gate but one
   * - g12 (189, 130) um
     - 1: 1 ``NAND2x1``
     - the change count's bits 1 and 0
   * - g17 (121, 157) um
     - 6: 1 ``SDFHx1``, 1 ``AND2x2``, 2 ``AO22x1``, 1 ``INVx1``, 1
       ``NOR2x1``
     - ``IRQ_ENABLE[4]`` and its reset; the read-data and ``irq`` next
       values; the ``irq`` pair
   * - g18 (155, 157) um
     - 14: 1 ``SDFHx1``, 4 ``NAND2x1``, 3 ``NOR2x1``, 1 ``OAI21x1``, 1
       ``AOI21x1``, 2 ``AO22x1``, 2 ``INVx1``
     - ``NO_CONVERGE`` and its keep and next terms; the change count's
       zero test, ``last_passes`` of 3 or more, the event; the read select

The three flip-flops are clocked from the leaves of their own clocks:
``NO_CONVERGE`` (``spare_g18_ff0``) from ``clknet_leaf_18_core_clk``, the
clear-mask bit (``spare_g10_ff3``) and ``IRQ_ENABLE[4]``
(``spare_g17_ff4``) from ``clknet_leaf_0_ctrl_clk``. Each joined a scan
chain of its clock by metal: ``NO_CONVERGE`` chain 13 (now 332 flip-flops,
the longest ``core_clk`` length as before), the two ``ctrl_clk`` bits chain
15 (now 81). Test patterns must follow the new chain lengths.

The ECO rerouted 72 nets: 28 new ones, the tie nets that the used spares
left, the nets that the new gates tap and the two leaves. The rerouted nets
hold 2,020 um of wire (619 um before); the block's wire grew by 1,401 um.

Hand-off views of 1.2
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the 1.2 views from the ECO's database into
``build/pnc_eco1/handoff/``. The abstract (``pnc.lef``) and the pin order
(``pnc_pins.csv``) equal 1.1's, so a top level that placed 1.1 takes 1.2
without a floorplan change. The netlist, parasitics, timing models and GDS
are new.

Release 1.3
-----------

Release 1.3 is the compact derivative, level ``pnc_compact``: release 1.2's
function on an outline of 80% of the base's area. Every mask is new. It is
a block of its own for the top level: its abstract, pins, timing models and
feed differ from release 1.2's, and release 1.2 stays available as it was.

What software sees
~~~~~~~~~~~~~~~~~~

Release 1.2's function, with ``NO_CONVERGE`` (``ERRORS[4]``) and
``IRQ_ENABLE[4]`` as in "ECO 1.2" above. The RTL is release 1.2's, so
``ID`` reads 0x504E4301 as in 1.1 and 1.2, and software cannot tell a 1.3
part from a 1.2 part by its registers. Software that drives 1.2 drives 1.3
unchanged.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 216.594 x 154.710 um (33,509.3 um2, 1.4:1), against 242.298 x
173.070 um in releases 1.1 and 1.2. The pins keep their sides:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - west
     - ``s_sym_*``, ``scan_in*``, ``scan_en`` (66 pins)
     - y = 88.16 to 152.55 um, above the macro row
   * - north
     - ``s_coef_*``, ``s_axi_*``, ``irq`` (146 pins); ``core_clk``,
       ``ctrl_clk`` and ``rst_n`` within 6 um of x = 108.3 um
     - the whole edge
   * - east
     - ``m_out_*``, ``scan_out*`` (91 pins)
     - y = 88.16 to 152.55 um, above the macro row

Signal pins are on M4 (west and east) and M5 (north); supply pins are the
M7 straps. ``build/pnc_compact/handoff/pnc_pins.csv`` gives every pin's
place, and ``pnc.lef`` its shape.

Place on the bump array
~~~~~~~~~~~~~~~~~~~~~~~

Place each instance with its lower-left corner on a bump centre of the
top's 60 um array, as for 1.2; the block takes no offset. Its M7 strap
columns then lie under the bump columns at x = 0, 60, 120 and 180 um from
that corner. The die spans three bump rows (y = 0, 60, 120 um): 12 bumps,
6 a rail, VDD where i + j is even. VDD has 46 feed points and VSS 53,
against 76 each in 1.2; a bump carries about two thirds more current than
in 1.2, and the top's bump current budget must allow for it. The block's
static drop from these points is 2.60% on VDD and 2.36% on VSS (run
gap-01). ``flow/check/bumps.py`` and the grid script
take an offset should a top level need the block off the lattice
(``BUMP_OFFSET_X`` and ``BUMP_OFFSET_Y`` in ``flow/pnc_compact.mk``); the
drop must then be signed off again.

Hand-off views of 1.3
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds 1.3's views into ``build/pnc_compact/handoff/``
beside 1.2's, with the same files and checks: the trial top level reads
them and the fault runs fail as required. The models match the block
within 0.56 ps at SS and 0.59 ps at FF (run gap-01). Release 1.3's spares are its own
1,000 cells in 25 groups (``build/pnc_compact/check/spares.txt``); an ECO
of 1.3 uses those, not 1.2's.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz speed grade, level ``pnc_fast``: release 1.2's
function on release 1.2's outline, pins and feed, closed for a faster
clock. Every mask is new. Either grade fits the same slot of the top level.

Clocks
~~~~~~

``core_clk`` runs at 1.2 GHz (833 ps) and ``ctrl_clk`` at 600 MHz
(1,666 ps), ``core_clk`` divided by two and synchronous, as in release 1.2.
The uncertainty, the 5% OCV, the corners and scan shift at 100 MHz are
release 1.2's. Every port budget keeps its value in picoseconds; ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out`` keep half the period, 416.5 ps.
The grade's constraints are ``pnc_func.sdc`` and ``pnc_shift.sdc`` in
``build/pnc_fast/handoff/``. Release 1.4 parts must not be clocked above
1.2 GHz; release 1.2 parts must not be clocked above 1.0625 GHz.

The same slot
~~~~~~~~~~~~~

The die is release 1.2's, 242.298 x 173.070 um. The grade's ``pnc.lef`` and
``pnc_pins.csv`` equal release 1.2's byte for byte (``make handoff`` checks
both against the base's), so every pin has release 1.2's name, edge, layer
and place. The grid and the M7 straps are release 1.2's: place the instance
with its lower-left corner on a bump centre, as for 1.2; VDD and VSS are
fed at 76 points each. The grade draws more current: 69.09 mW at TT on
the workload against 61.69 mW, and its static drop from these points is
2.67% on VDD and 2.71% on VSS against 2.35% and 2.39% (run gap-01),
within the same 3% per rail. The top's bump current budget must allow for
the 12% more.

What differs for the top level is timing. The grade's models are its own
(``pnc_ss.lib``, ``pnc_tt.lib``, ``pnc_ff.lib``), and its input hold
range at the block's pins is 79.4 to 197.2 ps at SS and 59.1 to 123.2 ps
at FF (table above), against 75.0 to 197.0 ps and 57.4 to 122.5 ps for
release 1.2. A top level that holds release 1.2's inputs in time holds the
grade's only if its own early arrivals clear these larger figures; read
them from the grade's models, not from release 1.2's.

What software sees
~~~~~~~~~~~~~~~~~~

Release 1.2's function, with ``NO_CONVERGE`` (``ERRORS[4]``) and
``IRQ_ENABLE[4]``. The RTL is release 1.2's, so ``ID`` reads 0x504E4301 and
software cannot tell a 1.4 part from a 1.2 part by its registers. Every
count the registers give is in cycles, so a 1.4 part runs the same
software; times in seconds (a symbol's processing, the turnaround) are
shorter by 1,062.5 / 1,200.

Release 1.5
-----------

Release 1.5 is the low-power build, level ``pnc_lp``: release 1.2's
function, clocks, outline, pins and feed with less power at full load and
far less in idle. It drops into release 1.2's slot. Every mask is new.

The same slot
~~~~~~~~~~~~~

``core_clk`` runs at 1.0625 GHz (941 ps) and ``ctrl_clk`` at half that, as
in release 1.2, with the same uncertainty, OCV, corners, scan shift and
port budgets; the constraints are release 1.2's (``pnc_func.sdc`` and
``pnc_shift.sdc`` in ``build/pnc_lp/handoff/``). The die is release 1.2's,
242.298 x 173.070 um. The build's ``pnc.lef`` and ``pnc_pins.csv`` equal
release 1.2's byte for byte (``make handoff`` checks both against the
base's), so every pin has release 1.2's name, edge, layer and place. The
grid and the M7 straps are release 1.2's: place the instance with its
lower-left corner on a bump centre, as for 1.2; VDD and VSS are fed at 76
points each. The static drop from these points is 1.46% on VDD and 1.53%
on VSS against 2.35% and 2.39% for release 1.2 (run gap-01), within the
same 3% per rail; the analysis still charges each macro the assumed 2.0 or
3.0 mW.

What the top reads is the build's own timing models (``pnc_ss.lib``,
``pnc_tt.lib``, ``pnc_ff.lib``). The input hold range at the block's pins
is 126.1 to 227.8 ps at SS and 78.5 to 135.3 ps at FF, against 75.0 to
197.0 ps and 57.4 to 122.5 ps for release 1.2 (run gap-01): the longest,
on ``s_axi_rready``, is 30.8 ps longer at SS than release 1.2's longest. A top level that holds release
1.2's inputs in time holds the build's only if its own early arrivals
clear these figures; read them from the build's models.

Power
~~~~~

Sign-off's power at TT on the workload, with the specification's assumed
2.0 and 3.0 mW a macro for the drop (run gap-01):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (mW)
     - release 1.5 (mW)
   * - macros, assumed for the drop
     - 18.00
     - 18.00
   * - macros, Liberty
     - 24.28
     - 3.08
   * - standard cells
     - 19.41
     - 15.89
   * - ``power_mw``
     - 61.69
     - 36.97
   * - idle, standard cells and macros (the project's measurement)
     - 0.899 + 23.9 = 24.8
     - 0.763 + 1.031 = 1.79

Each macro's clock runs through a clock gate enabled by the macro's own
``ce``, so a macro sees clock edges only in the cycles in which it is
accessed; in idle the macros draw their leakage alone. The lane's
multipliers hold their operands in cycles whose products nothing takes.
The drop analysis still charges each macro the assumed 2.0 or 3.0 mW, so
the drop figures are those of full macro activity.

The macro saving rests on the kit's SRAM models, whose clock pins draw
1.345 pJ at every edge whether ``ce`` is high or not. A compiled SRAM that
gates its own clock with ``ce`` already saves most of that power inside the
macro, so the external gate saves less on it: the macro figures are
estimates, as every power and drop figure of the macros is.

What software sees
~~~~~~~~~~~~~~~~~~

Release 1.2's function, exact at every port in every cycle: the bench of
release 1.2's copy, with the idle-gap patch, passes on the build unchanged,
and ``ID`` reads 0x504E4301 as in release 1.2. Software cannot tell a 1.5
part from a 1.2 part by its registers.

Streams
-------

The FFT marks the first symbol of a slot in ``s_sym_tuser[1]`` and gives every
symbol its slot and symbol numbers. The channel estimator tags each
coefficient set with its slot number and offers it no later than the end of
that slot's first symbol. A set that is offered later delays the whole slot.
An estimator that needs pilots from inside the slot before it can offer the
set stalls the symbol stream, because the block holds at most two received
symbols.

The demapper receives the slot and symbol numbers of each output symbol on
``m_out_tuser``, so it can see which symbols were dropped.

Power
-----

The block's power pins are its M7 straps. The top level's bump array has a
60 um pitch, VDD and VSS in a checkerboard, with a bump centre at the block's
lower-left corner: a bump centre lies at every point (60i, 60j) um from that
corner, VDD where i + j is even and VSS where it is odd. Each bump's pad is a
16 um square.

Under each bump column the block has ten VDD and VSS strap pairs, 0.544 um
wide, running the die's full height. A pad covers ten straps of its rail, so
each pad feeds its rail at ten points, and each rail has 76 feed points over
the die. Place each instance with its lower-left corner on a bump centre of the
top's array, so that the bump columns lie over the strap groups.

The block's static drop is at most 3% per rail at the workload's activity,
measured from these feed points (2.35% VDD and 2.39% VSS in run
gap-01's sign-off of release 1.2). That figure counts from the bumps, so it holds only where the
top's own drop from the supply to the bumps is budgeted on top of it: the
two drops add, and the sum is what the cells see.

Release 1.6
-----------

Release 1.6 is the five-tap derivative, level ``pnc_5tap``: release 1.2's
function at five ICI taps (offsets -2 to +2) with release 1.5's low-power
measures, at the base's clocks, on an outline of its own. It is a new block
and needs a slot of its own: its die, pins and feed differ from release
1.2's. Every mask is new.

Outline, pins and feed
~~~~~~~~~~~~~~~~~~~~~~

The die is 254.394 x 181.710 um (46,225.9 um2), 12.096 um wider and
8.640 um taller than release 1.2's, with the core 2.16 um inside it on
every side. ``pnc.lef`` in ``build/pnc_5tap/handoff/`` carries this
outline. The 306 signal pins are release 1.2's, on release 1.2's edges and
layers and in release 1.2's order round the die (``pnc_pins.csv``):

- north pins (coefficients, AXI4-Lite, ``irq``, clocks and reset) on M5,
  each 6.048 um east of its place on release 1.2's die and on the new top
  edge, so that the clocks and reset stay at the centre of the north edge;
- west pins (symbols, ``scan_in``, ``scan_en``) on M4 at release 1.2's
  heights;
- east pins (output, ``scan_out``) on M4 at release 1.2's heights, on the
  new east edge.

The grid keeps the base's pitches, with 43 M7 straps a rail. Place the
instance with its lower-left corner on a bump centre, as for release 1.2:
the 60 um bump array then covers the die with 20 bumps, 10 a rail, in
5 columns and 4 rows, and feeds each rail at 86 points on M7. The static
drop from these points is 1.66% on VDD and 1.62% on VSS (run gap-01),
within 3% per rail, with each macro charged its assumed 2.0 or 3.0 mW.

Timing at the pins
~~~~~~~~~~~~~~~~~~

``core_clk`` runs at 1.0625 GHz (941 ps) and ``ctrl_clk`` at half that, as
in release 1.2, with the same uncertainty, OCV, corners, scan shift and
port budgets; the constraints are release 1.2's (``pnc_func.sdc`` and
``pnc_shift.sdc`` in ``build/pnc_5tap/handoff/``). The input hold range at
the block's pins, read from the build's own models at the trial top
level's slews, is 112.0 to 232.5 ps at SS and 78.7 to 140.9 ps at FF,
against 126.1 to 227.8 ps and 78.5 to 135.3 ps for release 1.5 (run
gap-01).

Figures of both models lie outside the project's 3.0 ps bound on the
block's own timing, all on ``s_coef_tvalid``'s hold at ``core_clk``: the
SS model gives 155.13 ps where the block needs 149.00 ps (rise) and
144.53 ps against 140.50 ps (fall), and the FF model 97.72 ps against
94.69 ps (run gap-01). The models ask more hold than the block needs, so a
top level that meets the models meets the block. Every other figure lies
within 0.59 ps at SS and 0.53 ps at FF.

Power
~~~~~

Sign-off's power at TT on the workload, with the specification's assumed
2.0 and 3.0 mW a macro for the drop:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.5 (mW)
     - release 1.6 (mW)
   * - macros, assumed for the drop
     - 18.00
     - 18.00
   * - macros, Liberty
     - 3.08
     - 3.08
   * - standard cells
     - 15.89
     - 21.59
   * - ``power_mw``
     - 36.97
     - 42.66
   * - idle, standard cells and macros (the project's measurement)
     - 0.763 + 1.031 = 1.79
     - 0.793 + 1.031 = 1.83

These are run gap-01's figures. The two more taps drew 4.59 mW more in
the lane on release 1.6's layout (run 5tap-06). The macros' accesses are
those of release 1.5, and the macro figures rest on the kit's SRAM models,
as in release 1.5.

What software sees
~~~~~~~~~~~~~~~~~~

- ``TAPS`` reads 5; ``ID`` reads 0x504E4301 as in release 1.2.
- The taps are c_(-2) to c_(+2). ``LAST_TAP0`` reads the centre tap, c_0,
  which the next symbol's seed holds as in release 1.2.
- ``TURNAROUND`` reads 19 cycles after an LMS update and 18 after the seed
  of pass 1, within the 20 that the sequencer allows. The interface
  document's section "Five taps" gives every outcome that differs from
  release 1.2.
- The bench's back-to-back slot takes 8,181 cycles a symbol, against
  9,478 allowed; each pass after the first takes one cycle more than at
  three taps.
