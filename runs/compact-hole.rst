compact-hole: the empty area at the north centre of release 1.3
===============================================================

Release 1.3's placement picture shows an area with no logic at the north
centre of ``pnc_compact``, in front of the coefficient, AXI4-Lite and clock
pins. This record finds its cause in the released databases, which were
read and not rebuilt (final DEF md5 8a114ef9c9391e39c0482537edac7c74).

Counts
------

``flow/check/density_map.py`` counts the logic cells (fill, taps and
macros left out) by the origin of each cell in 10 um columns across the
north band, the 24.5 um under the core's north edge. It also counts the
cells inside each placement region of the DEF, and measures how far each
north pin's net runs to the nearest cell::

    python3 flow/check/density_map.py \
        --def build/pnc_compact/2_1_spares.def --def build/pnc_compact/3_stitch.def \
        --def build/pnc_compact/4_place.def --def build/pnc_compact/5_cts.def \
        --def build/pnc_compact/6_final.def \
        --def build/pnc/4_place.def --def build/pnc/6_final.def

.. list-table:: Cells in the north band by column (the column's west edge in um)
   :header-rows: 1

   * - DEF
     - 0 to 70
     - 80
     - 90
     - 100
     - 110
     - 120
     - 130
     - 140 to 210
   * - ``pnc_compact`` 3_stitch
     - 594 to 1,064
     - 539
     - 308
     - 311
     - 365
     - 374
     - 286
     - 451 to 1,333
   * - ``pnc_compact`` 4_place
     - 737 to 1,059
     - 612
     - 331
     - 322
     - 361
     - 418
     - 308
     - 435 to 1,580
   * - ``pnc_compact`` 5_cts
     - 771 to 1,070
     - 627
     - 348
     - 344
     - 392
     - 490
     - 323
     - 448 to 1,579
   * - ``pnc_compact`` 6_final
     - 776 to 1,076
     - 632
     - 367
     - 348
     - 396
     - 500
     - 332
     - 454 to 1,604

Before placement (2_1_spares) the band holds only the spares. The empty
area is there from the first global placement (3_stitch) on, and the final
DEF keeps it. It spans x = 84.0 to 143.7 um and y = 136.6 um to the core's
north edge at 152.6 um.

Cause
-----

The box is the placement region ``axi_output_registers`` that the stitch
stage (``flow/stitch.tcl``) makes before its global placement. The region
holds the 40 registers that drive the ``s_axi_`` outputs and ``irq`` within
12 um of their pins, and its box is 12 um either side of those pins' span
and 16 um deep: (84.012, 136.550) to (143.724, 152.550) um, 59.7 x 16.0 um
(955 um2). The script's comment says that other cells may share it. The
placer does not let them:

* Global placement places the region as a domain of its own. It reports
  14.6 um2 of movable cells in the region, at 1.6% of its free area, and
  6,833.0 um2 in the rest of the core at 54.6% of 12,517.8 um2. With the
  region shared the rest would have stood at 50.9%.
* Global placement leaves 87 other cells with their origin in the box
  (3_stitch). The placement stage places again in the same way, and its
  legalizer leaves no other cell in the box (4_place). Its largest move is
  17.1 um, about the region's depth.
* Cells that later steps put in the box are moved out too. The clock-tree
  stage puts the four unit clock-gate enable flops eight rows under the
  core's north edge (y = 150.39 um), below the ``core_clk`` pin. All four
  end at y = 136.08 um, the highest row under the region. The buffers that
  the same stage adds at the north ports all stand outside the box.

Inside the box the final DEF holds only the region's members and three
spare groups (g19, g20 and g24, 120 cells). The members grew from 40
registers to 71 cells because the buffers that repair adds on their nets
join the region. They take 16.9 um2, 1.8% of the box.

No other setting makes the area. The DEF has no placement blockage outside
the seven pin channels, the flow sets no cell padding, the pin placement
keeps no cells away, and the M6 and M7 straps and bumps do not bar
placement. The base has the same region, over its own pins, and the same
empty area: (110.892, 154.910) to (157.356, 170.910) um, 46.5 x 16.0 um.
Its final DEF holds 333 to 483 cells in each column from x = 110 to 150 um
against 874 to 1,029 from x = 50 to 100 um.

The empty area is therefore an accident of placement. The region was
meant to keep the output registers near their pins, which it does, and
not to keep every other cell out.

.. image:: img/compact-hole.png
   :width: 500

The picture shows the cell area per um2 above the macro row, release 1.1
above and release 1.3 below, with the region framed in red and the
connected north pins in purple. It was drawn by the command below, with
``KIT`` the kit's platform folder as in ``tools/tools.mk``::

    python3 flow/check/density_map.py --def build/pnc/6_final.def \
        --def build/pnc_compact/6_final.def --scale 4 \
        --lef $KIT/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --lef $KIT/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        --lef $KIT/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        --picture runs/img/compact-hole.png

Cost
----

Wire. Every one of the derivative's 131 connected north pins stands in
front of the region. Their nets run a median of 18.8 um to the first cell
(2,376 um in all). In the base, the 20 connected north pins beside its
region reach their first cell in a median of 3.0 um. At that reach the 131
nets would need about 390 um, so the empty area costs about 2.0 mm of port
wire, 0.5% of the block's 421,641 um. The nets of the region's members
run 1,704 um in all (a median of 4.8 um). With their logic beside them
they could be shorter, by no more than that.

Drop at the north edge. Sign-off's static analysis in the release run's
build folder (``build/signoff-compact/ir/``) gives these worst drops in the
north band::

    python3 flow/check/density_map.py --def build/pnc_compact/6_final.def \
        --voltage build/signoff-compact/ir/VDD.voltage.csv \
        --voltage build/signoff-compact/ir/VSS.voltage.csv

.. list-table::
   :header-rows: 1

   * - rail
     - worst of the block
     - columns x = 90 to 130 um
     - inside the region
   * - VDD
     - 2.64% at (43.7, 150.4) um
     - 0.99 to 1.91%
     - 2.08%
   * - VSS
     - 2.48% at (15.9, 150.7) um
     - 1.74 to 1.98%
     - 1.76%

The empty area lies just north of the VDD bump at (120, 120) um, where
the drop is least. Its cells went into the rest of the logic, which is
7.3% denser for it (54.6% against 50.9%). The drop is linear in the
currents. If the logic's current outside the area rose by that share
everywhere, the worst drop rose by at most 7.3/107.3 of its value: 0.18%
on VDD and 0.17% on VSS. The margins are 0.36% and 0.52%.

Timing. Release 1.3 meets setup with +25.8 ps and hold with +7.8 ps at FF,
with these wires in place.

What should change
------------------

Release 1.3 stays as it is.

The 1.2 GHz grade uses the base's floorplan and pins, so the stitch stage
makes the base's region and the same empty area: 743 um2, 3.4% of the
logic rows' free area, and about 1.6 mm of port wire (111 nets at a median
of 18.4 um). None of the three port paths that the review of release 1.4
names (SG-1) starts in front of it. ``s_coef_tvalid`` stands at
x = 102.25 um, 8.6 um west of the region, and ``m_out_tready`` and
``scan_en`` are on the east and west edges. The grade's floorplan need not
change for it. If one of the ``s_coef_`` or ``s_axi_`` inputs in front of
the region comes near zero slack at 833 ps, the region's depth is the
setting to change.

A later derivative with a denser logic region should make the region only
as deep as its members need. Eight rows (2.16 um) across the same span
give 129 um2 for the members' 16.9 um2. The depth must then be a parameter
whose default is 16 um, so that the released levels keep their md5s.

Not checked: no placement was run with a shallower region, so the 2.0 mm
and the 0.18% are estimates from the released layout.
