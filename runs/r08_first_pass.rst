r08: frozen RTL, first pass to GDS and sign-off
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

``flow/report_stage.tcl`` read the global-route database at -1.531 ns, against the repair's -0.309 ns in the same run. Its global-route figures come from a fresh session that has only the stored guides, so we don't quote them. Detailed routing
----------------

Detailed routing took 21 iterations to clear 72,889 violations, almost all Metal2 shorts and spacing at first. The second iteration barely moved (35,980 to 34,377), the third dropped to 3,333, and the last few dozen sat in a knot of the assembler's per-context record-clock nets near x 630 um, y 1,040 um. A trial global route with reserves of 0.6 and 0.4 on Metal2 and Metal3 (to push long runs up to Metal4 and Metal5) was still removing overflow after 24 iterations and was stopped when r08 began to converge. Antenna repair then added 167 and 4 diodes, each followed by another routing pass, and the flow wrote the GDS at 08:35, about 2 h 25 min after the floorplan.

Sign-off
--------

``signoff run signoff/biarritz_seq.toml -D flow=build/flow_r08`` read the final files of this run. The checks that had reported when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, sdc, constrained, exceptions
     - pass
   * - placement, macros, grid, antenna, equiv, rtl, parasitics, corners, power, routing, LVS, mutants
     - pass (their pending rows were then removed)
   * - IR drop
     - pass, 0.08% on VDD and 0.10% on VSS at the typical corner, fed over the TopMetal1 pin shapes
   * - structure
     - 2 constant outputs and 22 unread AXI inputs not yet listed; both listed with the interface's reasons, and the check passed on its own run
   * - crossings
     - 619 crossings not listed; with ``related_clocks`` for ``clk`` and ``axi_clk`` and entries for the two resets, the check passed on its own run
   * - slack
     - setup -1.703 ns at the slow corner (214 of 23,412 endpoints), hold -0.476 ns at the fast corner (112 endpoints)
   * - electrical
     - slew over on 1,117 pins (worst 17.09 ns, the ``test_mode`` net), capacitance on 119 (worst 671 fF), fanout 16 on 6 clock-tree roots
   * - clocks
     - port-register skew 0.742 ns (at most 0.5), clock-pin slew 805 ps at the typical corner (at most 150 ps)
   * - DRC
     - 1,309 markers of M5.b, all 0.18 um between two Metal5 shapes of the power grid at the TopMetal1 straps, all over the core; the front-end, well and five extra decks found nothing, one extra deck had not reported when this record was written
   * - gatesim
     - every run failed in its first cycles (see below); passed on its own run after the testbench fix

The timing misses are what the flow leaves after detailed routing, where nothing repairs any more. The worst setup path runs from ``u_assembler.writer_free_valid`` to ``u_links.list_count[9]``, and the worst hold paths start at the buffer banks' hold registers and the egress reader. ``test_mode`` is held by case analysis in the flow SDC, so repair never buffered it, and one port drives the test pin of every clock gate. An ECO round on the routed database (extracted parasitics, repair_design, setup and hold repair, incremental routing) is the next stage, and the flow SDC must leave ``test_mode`` to a false path instead of case analysis so that it is buffered.

The gate-level runs start the netlist's flops at ones and at random values. The testbench judged the ports before the first reset, so with all ones ``out_valid`` and ``s_axi_rvalid`` were seen high at cycle 0 and the monitor then dereferenced a model that did not exist yet. The testbench now ignores each domain's ports until that domain has been reset. With that, ``signoff run --only gatesim`` passed all 24 runs on the synthesized and the final netlist.

The project's own checks on the final files: scan shift through all eight chains and the four-state check passed, no 1024x64 SRAM in either netlist or the GDS, no TopMetal2 shape, no clock-path slew limit in the SDC. The layout check failed its budgets: ``clk`` insertion 3.366 ns and skew 1.260 ns at the slow corner (0.773 ns at the fast corner), ``axi_clk`` insertion 2.977 ns, against 2.5 ns and 0.35 ns. The skew includes the useful skew in the window and the early SRAM clocks, both intended, and the gated branches that the tree builder balances coarsely. ``make handoff`` wrote all twelve views and their pins matched the netlist's ports.

.. image:: r08_final.png
