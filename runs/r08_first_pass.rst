r08: frozen RTL, first pass to detailed routing
===============================================

Commit 7bce4c2 (RTL of b846ca0, 40 um between the link SRAM and bank 1, row pieces under 60 um removed), ``make finish FLOW_WORK=build/flow_r08`` at 8 threads.

Floorplan and placement
-----------------------

The outline is the frozen one, core 2,488.32 x 1,553.58 um::

   floorplan: core 2488.32 x 1553.58 um (3.866 mm2, 1.60:1), die 2508.48 x 1576.26 um
   macros: band A 575.7 um, west opening 306.7 um, east channel 150.0 um, bank2 to bank3 192.5 um
   macros: 64 row pieces under 60.0 um removed

The first try stopped in the power grid, because the wider channel left 20 um of rows between the halos that no TopMetal1 strap reached::

   [WARNING PDN-0178] Remaining channel (1534.0800, 566.7800) - (1553.7600, 809.1400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Row pieces narrower than 60 um are removed since then. Placed slack was -0.494 ns (TNS -5.57 ns) on the window's W2 paths, and the floorplan check passed (east channel 150.1 um, west opening 306.7 um, eight chains of 1,596 to 1,597 and 82 flops).

Clock tree and global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Source
   * - placed
     - -0.494 / -5.57
     - -0.289 (before repair)
     - ``flow/report_place.tcl``
   * - after the tree and its repair
     - +0.021 / 0.00
     - +0.022
     - ``flow/report_stage.tcl``, placement parasitics
   * - after global-route repair
     - -0.309 / -4.4 (endpoint TNS)
     - +0.030 (the repair's margin)
     - the repair's own log, global-route parasitics

The tree lifted 60 SRAM clock pins past their balancing buffers, put 17 buffers ahead of the AXI root (mean arrival 2.886 ns against 2.831 ns for ``clk``) and delayed the W3 and first-zero branches by 0.281 and 0.169 ns. It has 4,214 cells, and repair added 1,228 hold cells after the tree and 386 in global routing. Utilization after the tree is 64%.

Global routing ended with no overflow, at 23.2% of the resources::

   Metal2  ... 0 /  0 /  0      Metal4  ... 0 /  0 /  0      Total  2771571  642583  23.18%  0 / 0 / 0
   [INFO ANT-0002] Found 0 net violations.

``flow/report_stage.tcl`` read the global-route database at -1.531 ns, against the repair's -0.309 ns in the same run. Its global-route figures come from a fresh session that has only the stored guides, so we don't quote them. Detailed routing started with 72,889 violations after its first iteration.

.. image:: r08_cts.png
