r13: repair rounds after routing, on run r12's routed database
==============================================================

A first attempt from an empty build folder
------------------------------------------

Commit fdae86d, ``make signoff FLOW_WORK=build/flow_r13 SIGNOFF_ARGS=--record`` at 8 threads from an empty build folder. Against r12 the flow had three changes ahead of routing:

- ``flow/post_cts.tcl`` gave clock loads more than 400 um from their leaf driver a buffer of their own (38 buffers), for r12's 199 ps of clock-pin slew at the typical corner on a 900 um leaf net of the port-register tree;
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 for every ``repair_design`` from placement on;
- and the stage digests named their inputs relative to the build folder (no change to any database).

The tree stage's repair ended at -0.641 ns (82 endpoints; r12: -0.590 ns, 55) and hold +0.030 ns. Global routing then opened at -2.826 ns with 8,747 failing endpoints (r12: -1.633 ns, 2,858), and its repair ended at -1.563 ns with 7,414 endpoints and hold at -0.503 ns (r12: -0.771 ns, 59 endpoints, hold +0.030 ns). The worst path at global routing, read from ``5_1_grt.odb`` with the global-route estimates::

     2    0.576    0.498    1.501    1.501 ^ clk (in)
     2    0.118    0.141    0.570    2.071 ^ clkbuf_0_clk/X (sg13g2_buf_16)
   ...
                                   -1.855   slack (VIOLATED)

The root net from the ``clk`` pin to the first tree buffer took 1.501 ns, where r12's global routes gave it 0.432 ns (241 fF). Its guides::

   r12 clk guides 24 bbox x 1008..1245 y 0..813 sum 1411
   r13 clk guides 48 bbox x 252..1245 y 0..820 sum 3312

The pin stands on the south edge at x = 1,010 um and the first buffer at the core's centre (1,233, 809) um. Between them the SRAM rows leave a channel of 20 um (x = 1,101 to 1,121 um, between the assembler descriptor SRAM and the link SRAM) at y = 578 to 797 um. In r12 the root ran through it; here the global router took it round the west end of the rows, 750 um out of its way, and every path from the main tree into the port-register tree (which branches off the root before that detour) lost about 1.1 ns. The run was stopped during detailed routing. Which of the two placement-side changes filled the channel was not separated; both were taken out again (7ad8a78), so that the databases up to global routing are r12's, and the clock-pin slew stays open. The root net's crossing depends on how full that channel is, which no stage checks.

Repair rounds on r12's routed database
--------------------------------------

Commit 7ad8a78. With the placement-side changes taken out, every stage input up to global routing is as in run r12, and so is the route stage's work: r12's route stage ran the flow's detailed routing and antenna rounds and then the project's repair round in the same session, and wrote ``5_2_route_unrepaired.odb`` before that round; the route stage now runs the same router steps and no round. The folder ``build/flow_r13`` was therefore made from r12's folder: its databases up to global routing, and r12's ``5_2_route_unrepaired.odb`` as ``5_2_routed.odb``; the stage digests were written anew, and ``make signoff FLOW_WORK=build/flow_r13 SIGNOFF_ARGS=--record`` started at the ``eco`` stage. The logs of the stages up to routing in that folder are r12's (the route log ends in r12's crash).

A run from an empty folder at the same commit (``make eco FLOW_WORK=build/flow_r14``, started beside it) wrote synthesis, floorplan, placement and tree databases identical byte for byte to r12's, so the stages repeat exactly at 8 threads.

The rounds
----------

Each round is a session of its own (``flow/eco.tcl``): it extracts the database that the session before wrote, repairs against that extraction (slew and capacitance 20% inside their limits, then setup, then hold at both corners), takes up the wires of the nets that changed, routes them globally with congestion allowed and in detail around every other wire, and repairs antennas. Guides that the global router marked congested are made again unmarked before each detailed routing. The next session's extraction reads the round's result::

   eco: 0 slow setup WNS -0.741 ns TNS -23.73 ns, hold WNS -0.230 ns slow, -0.101 ns fast
   eco: 0 slew violations 35, capacitance 21
   eco: round 1, 990 nets touched, 628 of their wires taken up
   eco: round 1, 419 congested guides made again unmarked
   eco: round 1, 11 congested guides made again unmarked
   eco: 1 slow setup WNS -0.781 ns TNS -19.63 ns, hold WNS 0.033 ns slow, 0.000 ns fast
   eco: 1 slew violations 19, capacitance 7
   eco: round 2, 341 nets touched, 265 of their wires taken up
   eco: 2 slow setup WNS -0.738 ns TNS -19.58 ns, hold WNS 0.034 ns slow, 0.001 ns fast
   eco: 2 slew violations 12, capacitance 5
   eco: no round 3

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Detailed routing
     - Antennas
   * - 1
     - 94 buffers and 26 resized for slew and capacitance; setup: 27 buffers removed, 89 inserted, 58 sized up, 69 pin swaps (estimate -0.560 ns); 86 hold buffers
     - 5,563 violations after the first pass, none after the eighth
     - 14 nets, 33 diodes, 419 guides made again; then 1 net, 2 diodes, 11 guides; each routed clean
   * - 2
     - 8 buffers and 5 resized; setup: 32 removed, 60 inserted, 34 sized up, 79 pin swaps; 11 hold buffers
     - 1,912 violations after the first pass, none after the seventh
     - 4 nets, 6 diodes, no guide marked; routed clean

Hold is met at both corners after the first round. Setup stays at -0.74 ns: the repair estimates the window paths at -0.56 ns and they read about 0.2 ns worse once routed. The slew and capacitance misses fall with each round but do not reach zero in two. Those left after the second round, read from ``5_2_eco_2.odb`` and its extraction:

::

   _38312_/A2                              2.51    3.10   -0.59 (VIOLATED)
   _38306_/Y                               2.51    3.00   -0.50 (VIOLATED)
   _63125_/A1                              2.51    2.63   -0.13 (VIOLATED)
   u_queues.queue_link_wr_cell[6]$_DFF_P_/Q    0.30    0.32   -0.02 (VIOLATED)

``_38306_`` (a21oi_2 at y = 858 um) drives one gate and an antenna diode at y = 374 um, across the SRAM rows, so its wire must pass through a channel between them. ``_63125_`` drives the enable of bank 2's data clock gate. Why the repair left these was not traced.

A third round, tried on r13's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the sign-off run, a third round was run by hand on r13's ``5_2_eco_2.odb`` in a folder of its own (``ECO_ROUND=3``, ``ECO_ROUNDS=3`` on the make line, the committed ``flow/eco.tcl``), and a fourth session extracted its result::

   eco: round 3, 305 nets touched, 238 of their wires taken up
   eco: 3 slow setup WNS -0.616 ns TNS -16.05 ns, hold WNS 0.033 ns slow, 0.001 ns fast
   eco: 3 slew violations 8, capacitance 4

The round removed 34 buffers, inserted 67 and sized 37 up for setup, and routed clean (no antenna violation left). So the rounds were still gaining when ``ECO_ROUNDS = 2`` stopped them; r13's final files and figures are those of two rounds, and the third round's database went no further than this extraction.

The final files and the whole sign-off run
------------------------------------------

After the rounds the stage ran the flow's fill step (``do-5_3_fillcell do-5_route do-5_route.sdc``), and ``make signoff`` went on with finish, GDS, the hand-off views, the project's own checks and ``signoff run`` with ``--record`` at 8 jobs (its last check, DRC, ended 3,849 s in). The stage report of the routed database (``make eco``, extraction scaled by corner)::

   report_stage: 5_route slow setup WNS -0.738 ns TNS -19.58 ns, fast hold WNS 0.001 ns TNS 0.00 ns
   report_stage: setup   -0.738 ns  u_window.w2_match_copy[2]$_DFF_PN0_/Q -> u_window.w3_state[2]$_DFF_PN0_/D
   report_stage: setup   -0.604 ns  u_window.bypass_view[44]$_DFF_PN0_/Q -> u_window.stage_first[5]$_DFF_PN0_/D

The sign-off command::

   SIGNOFF OPEN biarritz_seq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r12 (no repair after routing)
     - r13 (two rounds)
   * - setup, slow corner
     - -0.741 ns, 58 endpoints, TNS -23.73 ns
     - -0.738 ns, 49 endpoints, TNS -19.57 ns (``u_window.w2_match_copy[2]`` to ``u_window.w3_state[2]``)
   * - hold
     - -0.230 ns slow, -0.131 ns typical, -0.101 ns fast (bank 2 SRAM address); -0.200 ns in shift
     - met: +0.034 ns slow, +0.052 ns typical, +0.001 ns fast; in shift +0.073, +0.060 and +0.012 ns
   * - slew over the limit, slow corner
     - 35 pins
     - 12 pins (worst 3.097 ns at ``_38312_/A2``, against 2.507 ns)
   * - capacitance over the limit, slow corner
     - 21 pins
     - 5 pins (worst 321.9 fF at ``u_queues.queue_link_wr_cell[6]/Q``, against 300 fF)
   * - clock-pin slew, typical corner
     - 199 ps on 7 pins
     - 198.94 ps on 7 pins (``u_egress.out_read[3]``), the same leaf net
   * - routing, DRC (density not checked), LVS, antennas, equivalence, gate-level simulation, power, IR drop
     - pass
     - pass (IR drop 0.068% on VDD and 0.098% on VSS at the typical corner, an estimate fed over the block's pins; power 72.9 mW)

``runs/signoff.csv`` holds r13's figures. The project's own checks passed the scan shift through all eight chains (1,853 shift cycles), the four-state run, and the withdrawn-macro, TopMetal2 and clock-slew checks; the layout check fails the project's clock-tree budgets as before::

   layout: cells 1301141 um2, macros 1181629 um2, core 3865804 um2, utilization 64.2 %
   layout: clk at slow, 11177 register and 12 SRAM clock pins, insertion min 1.493 mean 2.431 max 4.431 ns, skew 2.388 ns
   layout: clk at fast, 11177 register and 12 SRAM clock pins, insertion min 0.680 mean 1.131 max 2.089 ns, skew 1.176 ns

``make signoff`` as it stood ran the own checks' self-tests in the same make call as the checks, so the self-tests were skipped once a check failed; they were run on their own (``make own-checks-selftest FLOW_WORK=build/flow_r13``), and each check failed on its planted fault. The target now runs them in a call of their own.

The run from an empty folder
----------------------------

``make eco FLOW_WORK=build/flow_r14`` at the same commit, beside r13 at 8 threads: its synthesis, floorplan, placement and clock-tree databases are byte for byte r12's; its global-routing and detailed-routing logs equal r12's line for line but for times and paths (the global-routing database itself differs in its bytes from r12's, which was not traced); its repair stage's extraction read the figures of r13's (``eco: 0 slow setup WNS -0.741 ns ... 35, capacitance 21``) and its first round touched the same 990 nets. It was stopped in its first round to free the cores for the third-round trial and the landing checks; its databases up to detailed routing stay in its folder.

.. figure:: r13_route.png

   The routed database of r13 after the two rounds (stage report picture, power nets hidden).
