Runs
====

Each row is a run of the flow that decided something. Slack is at the slow corner with 5% derates and 0.26 ns setup uncertainty, hold at the fast corner, before any hold repair up to r03 and after it from r04 on. Overflow is the global router's. Area is the standard-cell area with scan flops and placement repair, without the macros (1.182 mm2).

Releases, each named by its commit with the run that signed it off, are listed in :doc:`releases`.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - :doc:`r01_trial_synthesis`
     - working tree between 4c82be5 and 340b313
     - global placement
     - 61,707
     - -1.563
     - -814.6
     - -0.291
     - 0
     - not run
     - 1.569 (after scan)
   * - :doc:`r02_assoc16`
     - 0cbe112 with the window of 8e7b4cc
     - global placement
     - 41,747
     - -0.572
     - -15.91
     - -0.287
     - 0
     - not run
     - 1.080
   * - :doc:`r03_place_met`
     - 33945df
     - global placement
     - 42,076
     - -0.359
     - -2.48
     - -0.287
     - 0
     - not run
     - 1.084
   * - :doc:`r04_clock_tree`
     - eb94fb6 placed again, hooks of 3059e1d
     - clock tree, global route without repair
     - 42,076 before the tree
     - -0.074
     - -0.12
     - +0.026 after repair
     - 153
     - not run
     - not measured
   * - :doc:`r05_first_route`
     - e91c6f0
     - global route, failed (GRT-0232 after repair)
     - not kept (its synthesis report was overwritten)
     - -0.374
     - -7.46
     - +0.008
     - 48
     - not run
     - not measured
   * - :doc:`r06_window_walks`
     - 58529dc
     - global route, stopped (capacities wrapped round)
     - 52,623 with ABC buffers
     - -0.852 (repair's figure)
     - -54.3 (repair's endpoint TNS)
     - +0.030 (repair's figure)
     - not reached
     - not run
     - not measured
   * - :doc:`r07_freeze_route`
     - b846ca0, flow of 96a985c
     - global route, failed (overflow 6 in one gcell)
     - not counted
     - -0.012
     - -0.02
     - +0.028
     - 6
     - not run
     - not measured
   * - :doc:`r08_first_pass`
     - 7bce4c2
     - GDS, sign-off run
     - 42,075 after synthesis without ABC buffers
     - -1.703 extracted (+0.021 after the tree)
     - not kept (214 endpoints miss)
     - -0.476 extracted, 112 endpoints
     - 0
     - 0 router violations; 1,309 kit markers (M5.b in the power grid)
     - 1.273 after the tree (64% utilization with the macros)
   * - :doc:`r10_repair_after_route`
     - c3b2b60
     - GDS, sign-off checks of slack, clocks, electrical and DRC
     - 42,075 after synthesis without ABC buffers
     - -1.309 extracted, after one repair round (-1.151 before it)
     - -34.67 (120 endpoints miss)
     - +0.002 extracted
     - 0
     - 0 router violations; kit decks 8 M2.b, and 58,092 minimum-area markers from patches lost in the repair round
     - 1.315 final (65% utilization with the macros)
   * - :doc:`r11_test_mode_bound`
     - 6f61651
     - GDS, whole sign-off run with ``--record``
     - 42,075 after synthesis without ABC buffers
     - -1.166 extracted, after one repair round (-1.928 before it)
     - -54.49 (147 endpoints miss)
     - -0.001 extracted, one endpoint
     - 0
     - 0 router violations; kit decks 3 M2.b and 57,882 minimum-area markers from patches lost in the repair round
     - 1.312 final (64.5% utilization with the macros)
   * - :doc:`r12_clock_gates`
     - 09a0b2a
     - GDS without repair after routing (the round crashed), whole sign-off run with ``--record``
     - 42,075 after synthesis without ABC buffers
     - -0.741 extracted, no repair after routing
     - -23.73 (58 endpoints miss)
     - -0.230 extracted at the slow corner (SRAM address), -0.101 at the fast corner
     - 0
     - 0 router violations; kit decks clean (density not checked)
     - 1.295 final (64.1% utilization with the macros)
   * - :doc:`r13_repair_rounds`
     - 7ad8a78 (r12's databases to detailed routing; first attempt at fdae86d stopped in detailed routing)
     - GDS after two repair rounds, whole sign-off run with ``--record``
     - 42,075 after synthesis without ABC buffers
     - -0.738 extracted, after two repair rounds (-0.741 before them); first attempt -1.563 at global routing
     - -19.57 (49 endpoints miss)
     - +0.001 extracted at the fast corner, +0.034 at the slow corner; met in every sign-off corner and mode
     - 0
     - 0 router violations; kit decks clean (density not checked)
     - 1.301 final (64.2% utilization with the macros)
   * - :doc:`r14_empty_folder`
     - 7ad8a78 to detailed routing from an empty folder, 1aa8274 from the repair stage on (same inputs before it)
     - GDS after three repair rounds, whole sign-off run with ``--record``
     - 42,075 after synthesis without ABC buffers (46,585 instances after the floorplan's buffer removal)
     - -0.512 extracted, after three repair rounds (-0.741 before them)
     - -10.73 (35 endpoints miss)
     - +0.002 extracted at the fast corner, +0.034 at the slow corner; met in every sign-off corner and mode
     - 0
     - 0 router violations; kit decks clean (density not checked)
     - 1.301 final (64.2% utilization with the macros)
   * - :doc:`r15_synthesis_mapping`
     - 5b7a713
     - detailed routing, stopped in its third pass
     - 48,094 instances after the floorplan's buffer removal
     - -0.384 after global routing's repair (-0.227 after the tree)
     - -168.0 end TNS at global routing (2,329 endpoints)
     - +0.030 after global routing's repair (estimate)
     - 0
     - 31,912 router violations after the third pass
     - not measured (synthesis 2,101,977 um2 with the macros, +1.1%)
   * - :doc:`r16_window_view`
     - 5aaab29 (reverted by a3a1af7), 4 threads
     - global routing, stopped in its repair
     - 50,755 instances after the floorplan's buffer removal
     - -0.245 after the tree (window -0.17); -3.449 at global routing before repair
     - -64.4 end TNS after the tree (957 endpoints)
     - +0.030 after the tree's repair (estimate)
     - not reached
     - not run
     - not measured (synthesis 2,140,249 um2 with the macros, +1.8% on r15)
   * - :doc:`r17_root_crossing`
     - e11289e, placement of r15; sign-off at 91f6ff1
     - sign-off: SIGNOFF OPEN, 26 passed, open slack, electrical (2 slew, 2 capacitance) and clocks (2 clock pins)
     - 48,094 instances after the floorplan's buffer removal; 43,573 logic cells at sign-off
     - -0.030 at sign-off, 1 endpoint (-0.384 before the repair rounds, -0.250 after global routing's repair)
     - -0.03 at sign-off (-0.68 before the repair rounds)
     - -0.019 at the slow corner at sign-off, 1 endpoint; met at the fast corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.314
   * - :doc:`r18_point_repairs`
     - 7420d8f on r17's routed database and resizer rounds
     - sign-off: SIGNOFF FAIL on two pending rows with nothing left under them, 25 passed, open electrical (1 capacitance pin, 300.6 fF against 300)
     - 43,573 logic cells at sign-off
     - +0.070 at sign-off
     - 0
     - +0.009 at the fast corner, +0.038 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.314
   * - :doc:`r19_layer_reserve`
     - 91f6ff1 with a routing reserve of 40, 30, 10 and 5% on Metal2 to Metal5, on r17's clock tree
     - global routing, stopped by its overflow
     - as r17
     - not reached
     - not reached
     - not reached
     - 68 after 30 extra iterations
     - not run
     - as r17
   * - :doc:`r20_capacitance_margin`
     - 81b8ba5 on r18's database after its fifth repair round
     - sign-off: SIGNOFF PASS, 29 passed; the project's own clock-tree budgets missed
     - 43,573 logic cells at sign-off
     - +0.113 at sign-off
     - 0
     - +0.009 at the fast corner, +0.029 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.314
   * - :doc:`r21_clock_tree_trials`
     - 81b8ba5, tree builder settings on r17's placement
     - clock tree without timing repair, four trials
     - as r17
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - :doc:`r22_clock_tree_design`
     - d8bcd65 to 595f0f5, the project's own tree builder on r20's placement
     - clock tree without timing repair, nine trials
     - as r20 before its tree
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 1.266 after the tree (r20: 1.266 with the flow's tree)
   * - :doc:`r23_band_reserve`
     - d8bcd65, a reserve over the logic bands, on r20's clock tree
     - global routing, stopped by its overflow (GRT-0116)
     - as r20
     - not reached
     - not reached
     - not reached
     - 8
     - not run
     - as r20
   * - :doc:`r24_tree_stage_repair`
     - dc254c5 from an empty folder, then trials of the tree stage
     - clock tree stage, stopped in its repair
     - as r20 before its tree
     - -3.230 after the stage's repair; -0.464 with the fixes
     - see the record
     - +0.030 after the stage's repair
     - not run
     - not run
     - not measured
   * - :doc:`r25_own_tree_signoff`
     - f8a204f from an empty folder to its first repair round, then 975fb56's repair script
     - sign-off: SIGNOFF PASS, 29 passed; the project's own skew budget and four-state check missed
     - 43,573 logic cells at sign-off
     - +0.129 at sign-off
     - 0
     - +0.0023 at the fast corner, +0.051 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.302
   * - :doc:`r26_empty_folder_route`
     - 2ecd095 from an empty folder
     - detailed routing, then carried on by r28
     - 43,573 logic cells
     - -0.050 extracted, before repair
     - -0.08
     - -0.076 at the fast corner, before repair
     - 0
     - 0 router violations
     - see r28
   * - :doc:`r27_clock_rounds_trial`
     - working tree between 2ecd095 and 612ccdb, on r25's routed database
     - two clock rounds, stopped in the first point round
     - as r25
     - -0.138 after the clock rounds
     - -1.90
     - -0.023 at the fast corner
     - 0
     - 0 router violations
     - not measured
   * - :doc:`r28_clock_rounds_signoff`
     - 612ccdb, from r26's routed database
     - sign-off: SIGNOFF FAIL, 28 passed, electrical failed (SRAM output capacitance); the project's own layout check missed
     - 43,573 logic cells
     - +0.123 at sign-off
     - 0
     - +0.0029 at the fast corner, +0.021 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.409
   * - :doc:`r29_legalized_clock_round`
     - working tree between 612ccdb and f4fdecf, on r26's routed database
     - two clock rounds
     - as r26
     - -0.310 after the clock rounds
     - -4.22
     - -0.076 at the fast corner
     - 0
     - 0 router violations
     - not measured
   * - :doc:`r30_global_route_balance`
     - working tree after f4fdecf, on r26's placement
     - detailed routing; the project's layout check on the router's database: skew 0.354 ns (r26: 0.416 ns)
     - as r26
     - -0.125 after the global route stage
     - see the record
     - see the record
     - 0
     - 0 router violations
     - not measured
   * - :doc:`r31_empty_folder_signoff`
     - 65cf1e5, from an empty folder in 3 h 5 min
     - sign-off: SIGNOFF PASS, 29 passed; the project's own layout check missed (``clk`` skew 0.403 ns at the slow corner)
     - 43,573 logic cells
     - +0.130 at sign-off
     - 0
     - +0.0052 at the fast corner, +0.059 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.371
   * - :doc:`r32_sram_pins_balanced`
     - 415bd5d (branch ``tree-sram``), from r31's placement
     - final layout and the project's layout check: passes at both corners (``clk`` skew 0.334 ns slow, 0.138 ns fast, insertion 2.372 ns); sign-off not run
     - as r31
     - +0.083 after the repair rounds (their extraction)
     - 0
     - +0.002 at the fast corner (repair rounds)
     - 0
     - 0 router violations
     - 1.390
   * - :doc:`r33_balanced_tree_signoff`
     - f026f91, from an empty folder; sign-off with ``--record`` in a run of its own on r33's files
     - sign-off: SIGNOFF PASS, 29 passed; every own check passes, the layout check at both corners (``clk`` skew 0.334 ns slow, 0.138 ns fast)
     - 43,573 logic cells
     - +0.163 at sign-off
     - 0
     - +0.0024 at the fast corner, +0.069 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.390
   * - :doc:`r34_release`
     - 43358b9 (release 1.0), from an empty folder, with ``--release``
     - sign-off: SIGNOFF PASS, 30 passed with the release bars and the record comparison; every own check passes; layout and figures equal to r33's
     - 43,573 logic cells
     - +0.163 at sign-off
     - 0
     - +0.0024 at the fast corner, +0.069 at the slow corner
     - 0
     - 0 router violations; DRC and LVS clean
     - 1.390
   * - :doc:`r35_decap_fill`
     - 3d62544, fill and finish on r34's routed database
     - fill with decap cells, finish, GDS; sign-off ``drc,lvs`` and ``routing,placement,grid`` (SIGNOFF PARTIAL, all five passed)
     - 43,573 logic cells, and 77,347 ``sg13g2_decap_8`` and 9,847 ``sg13g2_decap_4`` (2.92 nF)
     - not timed (no signal net changed)
     - not timed
     - not timed
     - not run
     - 0 markers of 862 rules, 0 router violations; LVS clean (194,284 instances)
     - 1.390
   * - :doc:`r36_corner_models`
     - 0ddc5d5's hand-off files, on r34's final database and views
     - hand-off only: the models written again at each corner's capacitance; pin, arc and corner checks pass
     - as r34
     - as r34
     - as r34
     - as r34
     - as r34
     - not run
     - as r34
   * - :doc:`r37_repair_margins`
     - working trees from caadd23 to 44cc692, on r34's router database
     - repair rounds, fill and finish; sign-off ``slack``, ``electrical``, ``clocks``, ``routing``, ``antenna``; layout and trunk checks
     - as r34
     - +0.124 (attempt c)
     - 0.00
     - +0.0302
     - 0
     - not run
     - 1.391
   * - :doc:`r39_release_build`
     - 9a79913, fast-forwarded to 316c323 before the repair stage
     - sign-off with ``--record``: SIGNOFF PASS, 29 passed; every own check passes
     - 43,573
     - +0.141
     - 0.00
     - +0.030
     - 0
     - 0 markers of 862 rules; LVS clean (194,265 instances)
     - 1.391
   * - :doc:`r40_release`
     - 2a8ed8a (release 1.0.1), in r39's clone and build folder, with ``--release``; no stage redone
     - sign-off: SIGNOFF PASS, 30 passed with the release bars and the record comparison; every own check passes; figures equal to r39's
     - 43,573
     - +0.141
     - 0.00
     - +0.030
     - 0
     - 0 markers of 590 rules (the release rule set); LVS clean
     - 1.391
   * - :doc:`r41_clock_power`
     - ae6a834 with the tree script of release 1.1 in trial; tree stage and global route on r39's placement
     - clock-power table of release 1.0.1 (50.734 mW, equal to sign-off's); three tree designs at the global route, C at 24.78 mW of clock power
     - 43,573
     - -0.120 at global route (C)
     - 0.00
     - +0.031 at global route (C)
     - not run
     - not run
     - 1.243 at global route (C)
   * - :doc:`r42_tree_full_run`
     - 2d91058 (release 1.1's tree), from an empty folder, with ``--record``
     - stopped in the third repair round: the second round's global route took the trunk 870 um round the SRAM rows (skew 0.677 ns), and the third stopped on a hold endpoint at an output port
     - 43,573
     - -0.165 after round 2
     - 0 after round 2
     - -0.110 after round 2
     - not run
     - not run
     - 1.248 after round 2
   * - :doc:`r43_repair_guides`
     - repair stage of 30e1877 on r42's router database, then fill, finish, hand-off
     - nine sign-off checks (slack, clocks, electrical, power, ir, routing, antenna, parasitics, corners) passed; every own check passes; clock power 23.82 mW, block 64.59 mW
     - 43,573
     - +0.135
     - 0.00
     - +0.031
     - 0
     - LVS clean (198,213 instances); DRC not run; 0 router violations
     - 1.248
   * - :doc:`r44_release_build`
     - f3d2350 (release 1.1's build)
     - sign-off with ``--record``, from a fresh clone and an empty build folder
     - 43,573
     - +0.135
     - 0.00
     - +0.031
     - 0
     - clean (862 rules); LVS clean (198,213 instances); SIGNOFF PASS, clock power 23.82 mW, block 64.59 mW
     - 1.248
   * - :doc:`r46_density_fill_trial`
     - 39af0b9 (``scripts/density_fill.py``) on a copy of r43's GDS, outside the flow
     - density fill on Metal2 to Metal5 and TopMetal1; the kit's density rules left with ``M2.j`` (32.94% of 35%) and ``TM2.c`` (no TopMetal2 in the block)
     - 43,573
     - not run
     - not run
     - not run
     - not run
     - density 35 of 37 rules without markers after fill (27 before); metal and via tables on a 600 x 600 um window with no marker from the fill
     - 1.248
   * - :doc:`r45_release`
     - a0b9eb7 (release 1.1), in r44's clone and build folder, with ``--release``; no stage redone
     - sign-off: SIGNOFF PASS, 30 passed with the release bars and the record comparison; every own check passes; figures equal to r44's
     - 43,573
     - +0.135
     - 0.00
     - +0.031
     - 0
     - 0 markers of 590 rules (the release rule set); LVS clean
     - 1.248
   * - :doc:`r47_core_reset_build`
     - 823a3c7 (the core reset clears the AXI readies), from a fresh clone and an empty build folder; sign-off on 6d7da58, then on e61981e in the same clone and build folder, no stage redone
     - sign-off with ``--record``: SIGNOFF FAIL on the lock check alone on 6d7da58 (a change to the locked testbench, taken back in 9e90150); SIGNOFF PASS (29 checks) on e61981e, record renewed (591cc30); every own check passes
     - 43,528
     - +0.118
     - 0.00
     - +0.030
     - 0
     - clean (862 rules); LVS clean (197,903 instances); SIGNOFF PASS, clock power 23.92 mW, block 64.94 mW
     - 1.251
   * - :doc:`r48_release`
     - 1f00b92 (release 1.2), in r47's clone and build folder, with ``--release``; no stage redone
     - sign-off: SIGNOFF PASS, 30 passed with the release bars and the record comparison; every own check passes; figures equal to r47's
     - 43,528
     - +0.118
     - 0.00
     - +0.030
     - 0
     - 0 markers of 590 rules (the release rule set); LVS clean
     - 1.251
   * - :doc:`r49_register_reset_build`
     - cad0052 (readies on clock edges, ``csr`` reset ten core edges late), from a fresh clone and an empty build folder; sign-off on b4611cf in the same clone and build folder, no stage redone
     - sign-off with ``--record``: SIGNOFF PASS (29 checks), record renewed (015f6bc); every own check passes
     - 43,595
     - +0.164
     - 0.00
     - +0.030
     - 0
     - clean (862 rules); LVS clean (198,224 instances); clock power 24.35 mW, block 65.22 mW
     - 1.256
