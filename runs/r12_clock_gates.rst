r12: clock gates beside their registers, and the repair round's crash
=====================================================================

Commit 09a0b2a (flow of 7f2085c), ``make finish FLOW_WORK=build/flow_r12`` at 8 threads from an empty build folder. Against r11 the flow moves each clock gate to the centre of its registers before the tree (``flow/clock_gates.tcl``), estimates wire capacitance with the figures fitted to r11's extraction (``flow/parasitics.tcl``), and runs the repair round's extraction in a process of its own on a copy of the database, so that the router's minimum-area patches stay in the wires. The RTL is the frozen one.

Clock tree and global routing
-----------------------------

::

   clock_gates: 199 gates moved to the centre of their registers, 40791 um in all
   post_cts: 61 delay buffers taken out ahead of SRAM clock pins
   post_cts: 65 buffers for clock loads across an SRAM strip
   post_cts: 16 buffers for clock nets over a fanout of 8
   post_cts: mean arrival clk 2.733 ns, axi_clk 0.815 ns

The tree stage's repair ended at -0.590 ns (TNS -248.5 ns) and hold +0.030 ns. Global routing had no overflow; its repair took 2,858 failing endpoints to 59 (WNS -0.771 ns, TNS -24.8 ns on those endpoints) and met hold with 441 buffers, and antenna repair there added 219 jumpers and 106 diodes.

The stage reports of the tree and global route first read -0.128 and -0.684 ns, because they estimated with the platform's wire capacitance and read the SDC before any parasitics, so their port delays took other reference registers than the repair had. Commit 80085af makes them read what the repair read: the fitted estimates, the stage's own SDC, and for the routed stage the extraction scaled by corner as sign-off scales it. Read so, on the same databases::

   report_stage: 4_cts slow setup WNS -0.576 ns TNS -15.31 ns, fast hold WNS 0.029 ns TNS 0.00 ns
   report_stage: 5_1_grt slow setup WNS -0.887 ns TNS -40.80 ns, fast hold WNS -0.060 ns TNS -1.46 ns
   report_stage: 5_route slow setup WNS -0.741 ns TNS -23.73 ns, fast hold WNS -0.101 ns TNS -3.82 ns

The worst paths at both stages run from ``u_window.w2_match_copy[2]`` and ``u_window.bypass_view[43]`` into the window's W3 registers (``w3_spawn_step``, ``w3_state``, ``bypass_view``, ``stage_first``).

Detailed routing and the repair round
-------------------------------------

The first pass left 71,656 violations, and 21 iterations cleared them. Antenna repair added 189 diodes and then 9, and the router cleared what each round disturbed (6,939 and 115 violations). The extraction of the routed database, in its own process, read::

   eco: 0 slow setup WNS -0.741 ns TNS -23.73 ns, fast hold WNS -0.101 ns TNS -3.82 ns
   eco: 0 slew violations 35, capacitance 21

r11 read -1.928 ns there, so the tree with its gates beside their registers took 1.19 ns off the worst path before any repair. The round's setup repair took the estimate to -0.341 ns (51 buffers removed, 109 inserted, 60 cells sized up), hold repair added 8 buffers, and the detailed placement of the new and resized cells moved 285 cells. The router, still alive in that session, then crashed::

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*> &)
   Elapsed time: 2:13:11[h:]min:sec.

The router keeps its pin access alive and recomputes it for each row in which a cell moves; the crash is in that recomputation, after the placement step and before any routing. r10 and r11 ran the same kind of round in the router's session without a crash, so what sets it off here was not found. The repair now runs after the router's session, one session a round (``flow/eco.tcl``, the ``eco`` stage of ``flow/flow.mk``); see the last section.

The final files of this run
---------------------------

The database that the round had saved before its repair (``5_2_route_unrepaired.odb``: routed, antenna rounds done, 0 router violations) was copied to ``5_2_route.odb`` by hand, and the flow's fill, finish and GDS steps were run on it (``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish``, ``do-gds``). ``make signoff FLOW_WORK=build/flow_r12 SIGNOFF_ARGS=--record`` then wrote the hand-off views, ran the project's own checks and the whole sign-off command on those files. So r12's final files have no repair after routing.

The whole sign-off run
----------------------

``make signoff`` ran the hand-off, the own checks and ``signoff run`` at 8 jobs (its last check, DRC, ended 4,232 s in)::

   SIGNOFF FAIL biarritz_seq (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - setup, slow corner
     - -1.166 ns, 147 endpoints, TNS -54.49 ns (one repair round)
     - -0.741 ns, 58 endpoints, TNS -23.73 ns (no repair after routing)
   * - hold
     - -0.001 ns on one endpoint
     - -0.230 ns at the slow corner (84 endpoints), -0.131 ns at the typical (70), -0.101 ns at the fast (123), all at bank 2's SRAM address; shift -0.200 ns
   * - slew over the limit, slow corner
     - 61 pins
     - 35 pins (worst 3.19 ns at ``u_egress.g_out[7].u_gate.u_cell/GATE``)
   * - capacitance over the limit, slow corner
     - 53 pins
     - 21 pins (worst 449.1 fF on ``fanout30939``)
   * - clock-pin slew, typical corner
     - 396 ps on 7 pins
     - 199 ps on 7 pins (``u_egress.out_read[3]``)
   * - routing (the router's rules on the final files)
     - 15,464 Metal2, 2,961 Metal3 and 1,175 Metal4 minimum-area misses, 8 Metal2 spacing
     - none; failed only on its pending row, which had nothing left to cover
   * - DRC (the kit's decks)
     - 3 M2.b, and 57,882 minimum-area markers
     - none (density not checked by the command); failed only on its pending row
   * - LVS, antennas, equivalence, gate-level simulation, power, IR drop
     - pass
     - pass (IR drop 0.07% on VDD, 0.10% on VSS at the typical corner, an estimate fed over the block's pins)

With no extraction inside the router's session, the router's minimum-area patches stay in the wires, and the M2.b markers of r10 and r11 are gone too. The routing and DRC rows were removed from ``signoff/pending`` after this run, and ``runs/signoff.csv`` holds r12's figures.

``make own-checks`` passed the scan shift through all eight chains (1,853 shift cycles), the four-state run and the withdrawn-macro, TopMetal2 and clock-slew checks. The clock tree misses the project's budgets as in r11::

   layout: clk at slow, 11177 register and 12 SRAM clock pins, insertion min 1.496 mean 2.429 max 4.415 ns, skew 2.369 ns
   layout: axi_clk at slow, 82 register and 0 SRAM clock pins, insertion min 2.775 mean 2.801 max 2.816 ns, skew 0.041 ns
   layout: clk at fast, 11177 register and 12 SRAM clock pins, insertion min 0.682 mean 1.130 max 2.081 ns, skew 1.168 ns

The latest clock pins are again the ten registers behind the egress descriptor gate. A probe on the final database traced ``u_egress.fragment_ends``::

   clkbuf_strip_5231084                  sg13g2_buf_16   (574.1, 355.3)
   clkbuf_1_1__f_u_egress.descriptor_clk sg13g2_buf_16   (789.6, 880.7)
   clkbuf_0_u_egress.descriptor_clk      sg13g2_buf_16   (746.4, 812.7)
   u_egress.u_descriptor_gate.u_cell     sg13g2_slgcp_1  (746.4, 374.2)
   clkbuf_strip_131033                   sg13g2_buf_16   (750.7, 378.0)
   clkbuf_leaf_2_clk                     sg13g2_buf_16   (760.8, 812.7)
   five delay buffers, then the trunk

The gate's registers lie on both sides of the SRAM strip, so their centre fell on the strip and the gate was legalized at its lower edge, where r11's placement had left it. The clock crosses the strip three times on the way to this register.

The repair as a stage of its own
--------------------------------

The ``eco`` stage was run by hand on r12's routed database (``5_2_route_unrepaired.odb``) in a separate folder, at 8 threads, with one round. Each try ended as follows:

.. list-table::
   :header-rows: 1

   * - Try
     - Ended
   * - 1: cells compared, global route as in the flow
     - the global router stopped on an overflow of 2 in one Metal2 cell (GRT-0116) for the round's 696 nets
   * - 2: congestion allowed
     - 4,408 violations after the first pass, 99 after the fourth, then DRT-0206: 18 nets with a pin that their kept wire missed (nets merged by buffer removal, or with swapped pins, no cell moved)
   * - 3: each net's pins compared before and after the repair (810 nets, 497 wires taken up)
     - 4,132 violations after the first pass, 0 after the sixth; antenna check found 6 nets, and the router refused the guides of the antenna repair's global routing (DRT-0352)
   * - 4: diodes put in on the global routes before detailed routing
     - DRT-0352 at once (10 antenna violations, 20 diodes)
   * - 5: as 3, with congestion allowed for the antenna step's global routing (``grt::set_allow_congestion``)
     - 4,132 violations after the first pass, 0 at the end; 6 antenna nets, 22 diodes, then DRT-0352 again

So the committed stage keeps try 3's round and its rounds are off (``ECO_ROUNDS = 0``) until the antenna step is solved. Run on the same routed database in a folder of its own, the stage as committed extracted it, reported ``eco: 0 slow setup WNS -0.741 ns``, and wrote a ``5_route.odb`` identical byte for byte to r12's.

.. figure:: r12_route.png

   The routed database of r12 (stage report picture, power nets hidden).
