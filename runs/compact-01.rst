compact-01: the derivative's first placement, and the register-file group
==========================================================================

The first trial of level ``pnc_compact`` at commit b3fd9f4's settings: 557
rows, die 216.594 x 154.710 um (33,509.3 um2), starting utilization 65.34%,
back gaps 1.728 um, M6 straps 0.416 um. The spare pattern's group at the
register file stood at a provisional (108, 120) um, since the derivative
had no placement to take it from.

Placement (``make LEVEL=pnc_compact place``, 8 threads)::

    stitch: 5030 scan flops, 4949 on core_clk in 15 chains, 81 on ctrl_clk in 1 chains
    timing: worst setup slack on core_clk -12.8 ps
    timing: worst setup slack on ctrl_clk 29.5 ps
    tns max -127.5

The base's placement at the same stage read -22.5 ps on ``core_clk``.

Units by centroid of their placed cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centre (um)
   * - ``u_lane``
     - 31,096
     - (89.9, 119.6)
   * - ``u_ptrs``
     - 7,668
     - (195.4, 131.2)
   * - ``u_packer``
     - 2,717
     - (41.5, 99.8)
   * - ``u_drain``
     - 928
     - (183.2, 93.8)
   * - ``u_regs``
     - 366
     - (107.6, 134.0)
   * - ``u_status``
     - 351
     - (149.7, 144.0)

Cause and fix
-------------

The register file and the status unit lie 42 um apart, so the provisional
point served neither. A scan of the logic region for the point with the
most cells of both units within 15 um gave (140, 138) um: 175
register-file and 307 status cells (the base's g18 had 149 and 304). The
compact pattern of ``flow/spare_plan.py`` takes that point. The trial went
on to routing with it (compact-02).
