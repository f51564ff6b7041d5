r10: power grid, clock tree and repair after routing
====================================================

Commit c3b2b60, ``make finish FLOW_WORK=build/flow_r10`` at 8 threads. Every stage digest of this run equals the one that commit gives. The RTL is the frozen one, and the changes against r08 each answer a miss of r08's sign-off run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - r08 miss
     - Cause found
     - Change
   * - 1,309 M5.b markers (Metal5 0.18 um apart)
     - the Metal5 stripes sat 1.19 um above a rail, 0.18 um from the Metal5 pad of the rail's via stack below them
     - stripes half a row (1.89 um) above the rail, 0.88 um from the pads on both sides (``flow/pdn.tcl``)
   * - 17 ns of slew on ``test_mode``
     - the flow SDC held it by case analysis, and a constant net is never buffered
     - a false path in the flow SDC. That left the test pins of the 199 clock gates unconstrained, which the placement check in CI rejected, so the commit after this run bounds ``test_mode`` like the resets (one core cycle, no hold check). Run r11 starts from that commit.
   * - 555 fF on one buffer, setup -1.703 ns
     - assembler logic placed in the pocket below the link SRAM, which no macro pin faces, reached band A only round the link SRAM
     - soft placement blockage over the pocket (``flow/macros.tcl``)
   * - 805 ps clock-pin slew, a 420 fF trunk net, fanout 16 on six roots
     - tree buffers legalized on one side of a macro strip drove loads on the other side; small gated branches got one root buffer for all sinks
     - a buffer for the loads across a strip, and groups of eight on every tree net (``flow/post_cts.tcl``)
   * - setup -1.703 ns after routing against -0.309 ns in global-route repair
     - the platform estimates 2 ohms a via cut against the LEF's 20, and nominal capacitance where sign-off reads 12% more at the slow corner
     - estimates from the tree on with the LEF's via resistance and sign-off's corner spread (``flow/parasitics.tcl``)
   * - nothing repaired after detailed routing
     -
     - repair against extracted parasitics in the router's session (``flow/eco.tcl``)

On r08's routed database, the extraction and corner spread of ``flow/eco.tcl`` gave exactly the sign-off run's setup figures (WNS -1.703 ns, TNS -93.97 ns) and hold WNS (-0.476 ns), so the repair now aims at what sign-off reads. A first version of the repair ran in a new session on that database. The detailed router read the routed database back and routed every net again, and was stopped 90% through its first pass with 739,018 violations. The router also cannot read back its own access into the SRAM pins and the block's pins (DRT-1010, a non-orthogonal wire at the pin). So the repair runs in the router's own session, which routes again only what changed, as it does after antenna repair.

Clock tree and global routing
-----------------------------

The placer left the pocket empty (picture). After the tree::

   post_cts: 57 delay buffers taken out ahead of SRAM clock pins
   post_cts: 68 buffers for clock loads across an SRAM strip
   post_cts: 20 buffers for clock nets over a fanout of 8
   post_cts: mean arrival clk 3.182 ns, axi_clk 0.815 ns
   post_cts: 20 buffers ahead of the AXI root, mean arrival 3.254 ns

Repair after the tree ended at -0.015 ns setup and +0.030 ns hold (its own figures, placement parasitics with the corner spread), with 88 buffers, 120 resized cells and 1,126 hold buffers. Global routing had no overflow, at 22.9% of the resources. With the LEF's via resistance and the corner spread, global-route repair started from -2.547 ns (r08: -1.413 ns with the platform's estimates) and ended at -0.693 ns on 92 endpoints, with 294 buffers and 494 resized cells, then 55 hold buffers.

Detailed routing
----------------

The first pass took 5,864 s and 22 iterations (71,090 violations after the first, 0 after the last). Antenna repair added 237 and then 13 diodes, each followed by another pass.

Repair after routing
--------------------

``flow/eco.tcl`` then extracted the routed layout::

   eco: before slow setup WNS -1.151 ns TNS -95.26 ns, fast hold WNS -0.222 ns TNS -10.74 ns
   eco: before slew violations 152, capacitance 87

The worst path ran from ``u_egress.fragment_read[0]`` to ``u_assembler.ev_message`` through an ``xor2_1`` on 165 fF (1.75 ns) and a hold buffer of 0.9 ns that global-route repair had put on it. The repair inserted 65 buffers for slew, capacitance and fanout, resized 29 cells, resized 91 more for setup (its own estimate ended at -0.072 ns) and added 109 hold buffers. Routing the changes again took 12,091 violations down to none in about 40 minutes, mostly in one tile that a single thread worked on for 20 minutes. Antenna repair added 43, 9 and 1 diodes, each with another pass. The whole route stage took 3 h 37 min::

   eco: after slow setup WNS -1.309 ns TNS -34.68 ns, fast hold WNS 0.002 ns TNS 0.00 ns
   eco: after slew violations 49, capacitance 53

Hold is met and the total setup miss fell to a third, but the worst path got worse. It now runs from ``u_egress.reader_words_left[1]`` to ``u_egress.rd_cell[6]`` through ``fanout34040``, a ``buf_1`` that the repair itself inserted to split a fanout. The repair estimated the new net from its global route, and as routed it carries 345 fF (1.55 ns). The launching register is also clocked 0.75 ns after the capturing one. One round is not enough, since every net that a round makes is judged only by estimate. The next step is to repeat the round on the new extraction until nothing is left to repair, each round routing only what it changed.

Sign-off checks
---------------

``signoff run --only slack,clocks,electrical`` and ``--only drc`` read this run's final files. Their figures equal the repair's own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r10
   * - setup, slow corner
     - -1.703 ns, 214 endpoints
     - -1.309 ns, 120 endpoints, TNS -34.67 ns
   * - hold, every corner and mode
     - -0.476 ns, 112 endpoints
     - +0.002 ns, met
   * - slew over the limit, slow corner
     - 1,117 pins (17.09 ns on ``test_mode``)
     - 49 pins (4.12 ns)
   * - capacitance over the limit, slow corner
     - 119 pins (671 fF)
     - 53 pins (414.5 fF)
   * - fanout over 8
     - 6 clock-tree roots at 16, data nets up to 21
     - none
   * - clock-pin slew, typical corner
     - 805 ps on 108 pins
     - 270 ps on 19 pins (egress queue and bank 1 transport registers)
   * - port-register skew
     - 0.742 ns against 0.5
     - within bounds
   * - clock insertion and skew, slow corner (``make own-checks``)
     - clk 3.366 ns, skew 1.260 ns
     - clk 3.563 ns, skew 1.323 ns; axi_clk 3.343 ns
   * - kit DRC, main deck
     - 1,309 M5.b
     - 8 M2.b
   * - kit DRC, maximum rule set
     - none
     - 58,092 minimum-area markers on Metal2 to Metal4

``signoff run --only drc`` found no M5.b marker, so the stripe offset cleared r08's 1,309. The front-end, well and extra decks 1, 2 and 4 were clean, and extra decks 0 and 3 had not reported when this record was written. Two new findings:

- The main deck has 8 markers of M2.b (Metal2 shapes 0.175 um apart at their corners, against 0.21 um), for example at (64.7, 957.7) um and (1282.9, 32.0) um. They have not been traced yet.
- The maximum rule set has 58,092 minimum-area markers (M2.d 45,158, M3.d 9,137, M4.d 3,797), where r08 had none. The router's minimum-area patches are gone from the wires written after the repair round. On the first 4,000 routed nets, the database saved before the round holds 4,763 patch rectangles, r08's final database 4,851, and r10's final database none. A later probe on the saved database found the step: ``extract_parasitics`` itself removes the patch rectangles from the wires it extracts (4,763 before it on the same 4,000 nets, none after), and the router's write-back restores only the nets it changed. The final report of r08 extracted only after the final database was written, which is why r08 kept its patches. The repair round must therefore extract a copy of the database in a separate process and read the SPEF back into the router's session, which leaves the live wires untouched. That change and a new run are the next work.

``make own-checks`` (run from a worktree of c3b2b60, whose stage digests equal the run's) passed the scan shift through all eight chains, the four-state run, and the withdrawn-macro, TopMetal2 and clock-slew checks, and failed the clock-tree budgets as listed above. ``make handoff`` wrote all twelve views and its pin check passed. The other sign-off checks were not run on r10 in this session, and the whole sign-off run with ``--record`` is still to be made.

.. figure:: r10_cts.png

   Run r10 after the tree: the pocket below the link SRAM (hatched) is empty.

.. figure:: r10_final.png

   Run r10, final layout.
