r26: commit 2ecd095 from an empty folder to the routed database
================================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 2ecd095 from a fresh clone and an empty build folder, at 15 threads (``NUM_CORES``). The run was stopped once the router's database was written (``5_2_routed.odb``), because commit 612ccdb, made while it routed, changes only the repair stage (``flow/eco.tcl`` and the repair section of ``flow/config.mk``). Every stage digest up to detailed routing is the same at both commits, so run r28 continued from this folder's copy at 612ccdb and redid the repair stage and everything after it. Beside the run ran, at 1 thread, four timing sessions on r25's databases (19:47 to 20:00 UTC), and, at 4 threads, the clock-round trial r27 (19:57 to 21:11 UTC), which overlapped every stage from synthesis on.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis
     - 1 min 32 s
     - r25: 58 s
   * - floorplan
     - 17 s
     -
   * - placement
     - 5 min 3 s
     -
   * - clock tree with its repair
     - 2 min 53 s
     - 6,008 gate copies, 591 leaf buffers, 3,331 delay cells
   * - global routing with its repair and antennas
     - 6 min 51 s
     - setup +0.003 ns and hold +0.031 ns on global-route estimates; 0 overflow
   * - detailed routing with its antenna rounds
     - 1 h 12 min 35 s
     - the first routing 50 min 5 s (r25: 29 min 32 s), 61,091 violations after the first pass (r25: 57,617), 0 at the end; then three antenna rounds for 149, 12 and 3 nets, each routed again to 0

From the empty folder to the routed database: 1 h 29 min 11 s (r25: 57 min). The first detailed routing took 70% longer than r25's, with 44% more clock gate copies (6,008 against 4,170) and the 4-thread trial beside it throughout; which of the two took more is not known.

Clock tree
----------

Commit 975fb56 counts the leaf wire twice when it forms the leaf groups, so the tree has more and smaller leaves than r25's::

   clock_tree: 591 leaf buffers, 6008 clock gate copies
   clock_tree: north tree of 5 levels below 2 top loads
   clock_tree: south tree of 4 levels below 2 top loads
   clock_tree: trunk channel at x 1543.9 um, 40.0 um wide
   clock_tree: pass 3, latest leaf 2.622 ns, earliest 0.298 ns before it, AXI 0.123 ns early
   clock_tree: 3331 delay cells, latest leaf 2.622 ns, earliest 0.298 ns before it

Against r25 (4,170 copies, four levels in both bands, latest leaf 2.431 ns, earliest 0.215 ns before it) the north band gained a level, which added 0.19 ns of insertion on the placement estimate. The repair after the tree ended at setup -0.631 ns (r25: -0.616 ns) and hold +0.030 ns on placement estimates.

On the router's database, as the first repair round read it (run r28)::

   eco: 0 slow setup WNS -0.050 ns TNS -0.08 ns, hold WNS -0.084 ns slow, -0.076 ns fast
   eco: 0 slew violations 23, capacitance 14, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.436 ns over 10781 balanced registers at the slow corner, with derates

No clock pin was over the limit once routed (r25: 113), so counting the leaf wire twice did what it was for.

Global routing
--------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          565329        205929           36.43%             0 /  0 /  0
   Metal3          840194        330266           39.31%             0 /  0 /  0
   Metal4          569980         48112            8.44%             0 /  0 /  0
   Metal5          793491         49740            6.27%             0 /  0 /  0
   Total          2768994        634047           22.90%             0 /  0 /  0

Metal2 and Metal3 carry nine tenths of the wire, as in r17; a routing reserve by region or signal routing on TopMetal1 over the SRAM rows was not tried.
