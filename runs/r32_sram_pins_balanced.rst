r32: SRAM clock pins balanced with the tree, on global routes, to the final layout
==================================================================================

A trial of commit 415bd5d (branch ``tree-sram``, not in the flow of main) in a copy of run r31's build folder, at 15 threads, after r31 had ended, with a CI rehearsal of 20 minutes beside its detailed routing. The commit changes only ``flow/clock_tree.tcl``, so make reused r31's synthesis, floorplan and placement and ran the tree stage and everything after it up to the GDS. The project's layout check then read the final database. The hand-off, the other own checks and the sign-off command were not run.

The change takes run r30's two balance passes on a global route of the placed tree and adds the SRAM clock pins to the balance. Each SRAM clock pin becomes a leaf of its own with the specification's offset (-0.25 ns). It can be delayed up to its branch's target but never sets the target of its branch, since delay can be added ahead of a pin and not taken away. A delay cell for a pin is placed at the pin and legalized to the nearest row. In r30 the balance ignored those pins, and they spread over 0.381 ns.

::

   clock_tree: 3334 delay cells, latest leaf 2.622 ns, earliest 0.298 ns before it
   clock_tree: pass 4 on global routes, latest leaf 2.606 ns, earliest 0.335 ns before it, AXI 0.102 ns early
   clock_tree: pass 5 on global routes, latest leaf 2.654 ns, earliest 0.317 ns before it, AXI 0.102 ns early
   clock_tree: 5941 delay cells, latest leaf 2.654 ns, earliest 0.258 ns before it, on global routes

Stage times and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r32
   * - clock tree
     - 2 min 25 s
     - 5 min 9 s
   * - global route
     - 4 min 31 s
     - 6 min 9 s
   * - detailed route, then antenna rounds
     - 31 min 27 s, 15 min 43 s (12 and 3 violations)
     - 41 min 7 s, 11 min 9 s (125 and 6 violations)
   * - repair rounds
     - 4, 33 min 44 s
     - 3, 35 min 30 s
   * - finish
     - 3 min 51 s
     - 5 min 17 s

::

   eco: 0 slow setup WNS -0.060 ns TNS -0.16 ns, hold WNS -0.005 ns slow, -0.064 ns fast
   eco: 0 clk skew 0.399 ns over 10781 balanced registers, slow corner with derates
   eco: 1 slow setup WNS 0.083 ns TNS 0.00 ns, hold WNS 0.044 ns slow, -0.008 ns fast
   eco: 1 clk skew 0.348 ns over 10781 balanced registers, slow corner with derates
   eco: 3 slow setup WNS 0.083 ns TNS 0.00 ns, hold WNS 0.073 ns slow, 0.002 ns fast
   eco: 3 slew violations 0, capacitance 0, clock pins over 0.210 ns 0
   eco: nothing missed after round 3

The global-route stage's repair ended 0.125 ns short of setup on 14 endpoints, all at clock-gate enable pins, as in r30. The extraction of the router's database read -0.060 ns (r31: -0.050 ns), so the global-route estimate was 0.065 ns pessimistic here, where in r31 they were 0.053 ns optimistic. The first repair round cleared setup with six changes on the worst paths (five ``sg13g2_buf_4`` and one resize) and ended 0.023 ns better than r31's rounds. Fast-corner hold as the rounds read it ends at +0.002 ns, 3 ps below r31's.

Layout check
------------

::

   layout: clk at slow, 10781 balanced register pins, insertion min 1.696 mean 2.079 max 2.372 ns, skew 0.334 ns
   layout: clk u_window.u_w3_gate.u_cell, 362 pins, offset +0.187 ns against +0.250 ns, spread 0.209 ns
   layout: clk u_window.u_stage_gate.u_cell, 38 pins, offset +0.083 ns against +0.150 ns, spread 0.137 ns
   layout: clk sram, 12 pins, offset -0.231 ns against -0.250 ns, spread 0.327 ns
   PASS layout slow: utilization 66.5 %, clk insertion 2.372 ns skew 0.334 ns, axi_clk insertion 2.304 ns skew 0.106 ns (extracted parasitics)
   PASS layout fast: utilization 66.5 %, clk insertion 1.036 ns skew 0.138 ns, axi_clk insertion 0.976 ns skew 0.052 ns (extracted parasitics)

.. list-table::
   :header-rows: 1

   * - Figure, final layout
     - r31
     - r32
   * - ``clk`` skew, slow (budget 0.35 ns)
     - 0.403 ns
     - 0.334 ns
   * - ``clk`` skew, fast
     - 0.154 ns
     - 0.138 ns
   * - ``clk`` insertion, slow (budget 2.5 ns)
     - 2.294 ns
     - 2.372 ns
   * - SRAM clock pins, offset and spread, slow
     - -0.268 ns, 0.186 ns
     - -0.231 ns, 0.327 ns
   * - W3 and stage offsets, slow
     - +0.167, +0.073 ns
     - +0.187, +0.083 ns
   * - delay cells in the tree
     - 3,331
     - 5,941
   * - utilization
     - 66.0%
     - 66.5%

This is the first final layout whose ``clk`` tree meets every budget of the layout check at both corners. The margins are small: skew is 16 ps under its budget, the SRAM clock pins spread over 0.327 ns (0.023 ns under), and insertion leaves 0.128 ns. The 2,610 extra delay cells raise the cell area by 1.4%. The sign-off command was then started on r32's files alone (``signoff run`` at 15 jobs, without the hand-off or the own checks). It had passed its first 22 checks when this record was written, among them ``slack``, ``electrical``, ``clocks``, ``gatesim`` and ``mutants``, and its reports read setup +0.163 ns at the slow corner and hold +0.0024 ns at the fast corner (+0.069 ns slow). Routing, power, IR, LVS and DRC had not ended, so r32 has no verdict. The next whole run carries the change.

.. image:: r32_route.png
