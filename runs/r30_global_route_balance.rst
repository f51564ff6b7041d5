r30: the tree balanced again on a global route
===============================================

A trial of the tree stage on run r26's placement (``3_place.odb``, copied into a scratch folder), with a working-tree form of ``flow/clock_tree.tcl`` after commit f4fdecf that is not committed to the flow; its change is listed at the end. After its three balance passes on placement estimates, the script routed the placed tree globally (``pin_access``, ``global_route``), estimated parasitics from the global routes, and ran two more passes of the same balance, each followed by an incremental global route. ``make route`` then ran the global and detailed routing stages as the flow does, at 15 threads, beside run r28's sign-off and a CI rehearsal, and the project's layout check read the router's database at both corners (no repair round had run). The same check read r26's router database for comparison.

Run r27 had found that extracted leaf arrivals followed the global-route estimate more closely than the placement estimate, which is why the trial was made.

::

   clock_tree: pass 3, latest leaf 2.622 ns, earliest 0.298 ns before it, AXI 0.123 ns early
   clock_tree: 3331 delay cells, latest leaf 2.622 ns, earliest 0.298 ns before it
   clock_tree: pass 4 on global routes, latest leaf 2.606 ns, earliest 0.335 ns before it, AXI 0.102 ns early
   clock_tree: pass 5 on global routes, latest leaf 2.655 ns, earliest 0.314 ns before it, AXI 0.102 ns early
   clock_tree: 5933 delay cells, latest leaf 2.655 ns, earliest 0.258 ns before it, on global routes

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r30
   * - delay cells in the tree
     - 3,331
     - 5,933
   * - leaves' spread on global routes, with derates
     - 0.335 ns
     - 0.258 ns
   * - latest leaf on global routes, with derates
     - 2.606 ns
     - 2.655 ns
   * - setup after the tree stage's repair, placement estimates
     - -0.631 ns
     - -0.533 ns
   * - setup after the global route stage's repair
     - +0.003 ns
     - -0.125 ns (14 endpoints)
   * - global-route overflow, Metal2 and Metal3 usage
     - 0, 36.4% and 39.3%
     - 0, 36.7% and 39.5%

Detailed routing with its antenna rounds took 1 h 9 min (62,581 violations after the first pass, 0 at the end). The layout check on the two router databases, extracted as sign-off reads them, without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r30
   * - ``clk`` skew, slow corner (budget 0.35 ns)
     - 0.416 ns
     - 0.354 ns
   * - ``clk`` skew, fast corner
     - 0.143 ns
     - 0.157 ns
   * - ``clk`` insertion, slow corner (budget 2.5 ns)
     - 2.245 ns
     - 2.359 ns
   * - W3 offset, slow (+0.25 ns within 0.10 ns)
     - +0.149 ns (fails)
     - +0.186 ns
   * - stage offset, slow (+0.15 ns within 0.10 ns)
     - +0.052 ns
     - +0.091 ns
   * - SRAM clock pins, offset and spread, slow
     - -0.271 ns, 0.237 ns
     - -0.285 ns, 0.381 ns (spread fails)
   * - utilization
     - 66.0%
     - 66.5%

::

   FAIL layout slow: clk skew 0.416 ns over 0.350 ns, clk u_window.u_w3_gate.u_cell offset +0.149 ns, stated +0.250 ns (extracted parasitics)
   FAIL layout slow: clk skew 0.354 ns over 0.350 ns, clk sram spread 0.381 ns over 0.350 ns (extracted parasitics)

The two passes on global routes took the routed skew from 0.416 to 0.354 ns, 4 ps over the budget, and brought the W3 offset back within its tolerance, for 2,602 more delay cells and 0.11 ns more insertion. Two things stand against carrying the change as it is. The balance looks only at the registers, and the SRAM clock pins, which hang on the buffer levels, spread over 0.381 ns once delay went in above some of them. And the global-route stage's repair ended 0.125 ns short of setup, where r26's had met it, so the repair rounds after routing would start further off. The repair rounds, hand-off and sign-off were not run on this database.

The change is therefore not in the flow. It is the best tree result so far, and the candidate for the next run once the SRAM clock pins are balanced with it::

   # Balance on a global route
   source $::env(HOOKS_DIR)/grt_setup.tcl
   set access_args {}
   append_env_var access_args dbProcessNode -db_process_node 1
   append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
   append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
   pin_access {*}$access_args
   global_route -allow_congestion
   foreach pass {4 5} {
     estimate_parasitics -global_routing
     foreach top [list clkbuf_root clkbuf_axi_root] {
       lateness $top
     }
     if {$pass == 4} {
       set target $late(clkbuf_root)
     }
     set axi_short [expr {$target - $late(clkbuf_axi_root)}]
     global_route -start_incremental
     if {$axi_short > $tolerance} {
       delay_ahead clkbuf_axi_root $axi_short
     }
     balance clkbuf_root [expr {$target - $late(clkbuf_root)}]
     balance clkbuf_axi_root 0.0
     detailed_placement
     global_route -end_incremental
   }

These lines stood after the three placement passes and their summary line, ahead of ``global_connect``, with the same summary printed after each pass and at the end.
