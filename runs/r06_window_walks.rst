r06: both window walks ahead of the bypass select
=================================================

Commit 58529dc, ``make finish FLOW_WORK=build/flow_r06`` at 8 threads. The RTL had the egress gate fix and the alias fix of r05's follow-up, and the window worked out the increment and both walks (``pass_word``) for the bypassed and for the registered view, selecting the results after them. The routing hook set no reserve over the placement blockages.

The window change made timing worse at every stage that was reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - r05 (one walk behind the select)
     - r06 (both walks ahead of it)
   * - placed, slow WNS / TNS (ns)
     - -0.704 / -10.82
     - -1.092 / -103.47
   * - after the tree and repair, slow WNS (ns, repair's own figure)
     - -0.422
     - -0.852
   * - cells after synthesis (yosys count, ABC buffers included)
     - not kept
     - 52,623

The worst path now started at the bypassed view's registers and ran the 32-bit increment of the bypassed cumulative TSN before the walk::

   report_place:   -1.092 ns  u_window.bypass_view[43]$_DFF_PN0_/Q -> u_window.w3_state[1]$_DFF_PN0_/D

The doubled walks also load the word select twice as much. The change was taken back in b846ca0, and the 32-bit jump flag of the alias fix stayed.

In global routing, ``set_global_routing_region_adjustment`` with an adjustment of 0 over the 19 placement blockages made the router's capacities wrap round::

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65524
   Metal2     Vertical       622518      53882918          -8555.64%

The run was stopped in its overflow iterations. The routing hook now keeps the platform's reserve of 5% on every layer and sets no region adjustment.

Not run: detailed routing, GDS, sign-off.
