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

The router keeps its pin access alive and recomputes it for each row in which a cell moves; the crash is in that recomputation, after the placement step and before any routing. r10 and r11 ran the same kind of round in the router's session without a crash, so what sets it off here was not found. The repair now runs after the router's session, one session a round (``flow/eco.tcl``, the ``eco`` stage of ``flow/flow.mk``).

The final files of this run
---------------------------

The database that the round had saved before its repair (``5_2_route_unrepaired.odb``: routed, antenna rounds done, 0 router violations) was copied to ``5_2_route.odb`` by hand, and the flow's fill, finish and GDS steps were run on it (``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish``, ``do-gds``). ``make signoff FLOW_WORK=build/flow_r12 SIGNOFF_ARGS=--record`` then wrote the hand-off views, ran the project's own checks and the whole sign-off command on those files. So r12's final files have no repair after routing.

.. figure:: r12_route.png

   The routed database of r12 (stage report picture, power nets hidden).
