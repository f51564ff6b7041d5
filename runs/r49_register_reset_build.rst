r49: the register port's core reset on clock edges, built from an empty folder
===============================================================================

Release 1.2 cleared the AXI readies through ``u_core_reset_axi`` as soon as ``rst_n`` fell. The readies then changed between clock edges, while the master is not in the core reset. A master whose flops see the ``s_axi_*`` outputs up to 7.7 ns late (the budget outside the block) still sees a ready high at the next edge and completes the handshake, while the slave, deciding from its cleared flops, takes nothing and never answers. Commit cad0052 removes ``u_core_reset_axi``, so the readies change only on ``s_axi_aclk`` edges and only the AXI reset, which the master shares, clears them asynchronously. The slave sees the core reset through ``core_up`` (two plain flops), so the last handshake can complete at the fourth ``s_axi_aclk`` edge after the fall. ``csr`` now takes ``rst_n`` through ``u_csr_reset``, a ``reset_delay`` of ten plain flops on ``clk``, and enters reset at the tenth core edge, two core cycles after that handshake. The specification (Registers and clock domains) derives the bound.

The axi_slave unit bench (commit 1a8d4ff) sweeps the fall of ``rst_n`` around a held write and a held read, with a master that samples at the edge and with one that sees the slave's outputs 7.7 ns before it. On release 1.2's RTL the late master completed 16 accesses that the slave never took, none answered::

   ERROR at 30028600: late master's write with rst_n falling at +71: master saw AW 1 W 1 AR 0 handshakes, slave took AW 0 W 0 AR 0
   ERROR at 30028600: late master's write with rst_n falling at +71: 1 access completed in the master's view, 0 B and 0 R answers

On cad0052 it passes, with the latest handshake at the third AXI edge after the fall in simulation (the bound is the fourth)::

   core reset across a held write, late master, falls +1 to +119: 16 held and served after it, 16 refused with SLVERR, 64 served by csr before its reset
   requests 916, latest handshake after a fall of rst_n at AXI edge 3

The locked top-level testbench passes all twelve runs on cad0052, and ``make mutants`` on it catches 28 of 30 and 19 of 20. Its survivors are the three of release 1.1, since the code of the two core-reset survivors of r47 is gone. A crossing-check trial on the floorplan database of this run (the sign-off command with ``--only crossings`` and a scratch configuration pointing at ``2_1_floorplan.odb``) passed 6 of 6 with the new entry for ``u_csr_reset.sync1``, and the four-state check passed on the synthesized netlist before placement.

Since the RTL changed, the whole flow ran again: ``make finish handoff`` in a fresh clone of cad0052 with an empty build folder, at 15 threads, from 14:42:11 to 16:34:54 UTC on 29 December 2026. The log has one ``inputs changed`` line for each of the eight stages. The clone was then fast-forwarded to b4611cf, which adds only the unit bench, the survivors check and documents, and ``make signoff SIGNOFF_ARGS=--record`` ran in it from 16:34:57, with no ``inputs changed`` line (section Sign-off).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - r49
     - r47
   * - synthesis, floorplan, placement
     - 6 min 57 s
     - 5 min 57 s
   * - clock tree
     - 6 min 15 s (1,992 delay cells)
     - 5 min 44 s (1,754 delay cells)
   * - global route
     - 4 min 58 s
     - 6 min 5 s
   * - detailed route and its antenna rounds
     - 52 min 22 s
     - 53 min 54 s
   * - repair rounds
     - 29 min 16 s (2)
     - 40 min 0 s (3)
   * - fill with decap cells, finish, GDS
     - 5 min 19 s
     - 7 min 9 s
   * - hand-off views, model arc and corner checks
     - 7 min 41 s
     - 7 min 30 s

The router's first pass left 56,548 violations (r47: 57,481).

Layout
------

Synthesis mapped the netlist afresh (43,595 logic cells, r47: 43,528), so placement and the tree differ throughout. The tree stage gave::

   clock_tree: 2340 leaf buffers under 215 stems and 2030 gate copies, 34 gate copies on their registers, 1865 copies in all
   clock_tree: pass 3, latest leaf 2.539 ns, earliest 0.277 ns before it, AXI 0.103 ns early
   clock_tree: 1120 delay cells, latest leaf 2.539 ns, earliest 0.277 ns before it
   clock_tree: pass 5 on global routes, latest leaf 2.611 ns, earliest 0.280 ns before it, AXI 0.113 ns early
   clock_tree: 685 leaf buffers slower, on global routes
   clock_tree: 1992 delay cells, latest leaf 2.611 ns, earliest 0.257 ns before it, on global routes

The repair rounds (slow corner with derates and 14% more capacitance)::

   eco: 0 slow setup WNS -0.297 ns TNS -2.05 ns, hold WNS -0.254 ns slow, -0.125 ns fast
   eco: 0 slew violations 35, capacitance 27, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.384 ns over 10790 balanced registers, slow corner with derates
   eco: round 1, 274 nets touched, 141 of their wires taken up
   eco: 1 slow setup WNS 0.077 ns TNS 0.00 ns, hold WNS 0.067 ns slow, 0.021 ns fast
   eco: 1 clk skew 0.349 ns over 10790 balanced registers, slow corner with derates
   eco: round 2, 23 nets touched, 13 of their wires taken up
   eco: 2 slow setup WNS 0.070 ns TNS 0.00 ns, hold WNS 0.070 ns slow, 0.030 ns fast
   eco: 2 pins within 7% of the slew limit 0, of the capacitance limit 0
   eco: 2 clk skew 0.347 ns over 10790 balanced registers, slow corner with derates

Round 0's slew misses (up to 3.18 ns against 2.51 ns) were again on long nets into ``u_buffer``'s bank-2 data registers, which round 1 buffered. Round 2 left nothing to repair, so the stage stopped after two rounds. The fill step placed 86,688 ``sg13g2_decap_8`` and 11,802 ``sg13g2_decap_4`` cells.

Own checks
----------

Every own check and self-test passed::

   PASS scan shift: 8 chains of 1598 1599 1598 1599 1598 1599 1599 81 flops, 1855 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 63.1 %, clk insertion 2.344 ns skew 0.331 ns, axi_clk insertion 2.218 ns skew 0.081 ns (extracted parasitics)
   PASS layout fast: utilization 63.1 %, clk insertion 1.049 ns skew 0.147 ns, axi_clk insertion 0.937 ns skew 0.035 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1403 cells, 35 layers, 0 of them on 134)
   PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire
   margins: margins func/slow slew on 224180 pins, closest wire31604/A 2.284 of 2.507 (8.9% under)
   margins: margins func/slow capacitance on 58871 pins, closest place22239/X 0.2733 of 0.3 (8.9% under)

The AXI chain has 81 flops (r47: 83), without the two of ``u_core_reset_axi``, and the ten flops of ``u_csr_reset`` joined the core chains. The clock tree against its budgets (layout check, extracted, without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - r47, slow
     - r49, slow
     - r49, fast
   * - ``clk`` insertion, min, mean and max (budget 2.5 ns)
     - 1.666, 2.017, 2.337 ns
     - 1.737, 2.071, 2.344 ns
     - 0.767, 0.918, 1.049 ns
   * - ``clk`` skew over the balanced registers (budget 0.35 ns)
     - 0.312 ns
     - 0.331 ns
     - 0.147 ns
   * - W3, stage and SRAM offsets (stated +0.25, +0.15, -0.25 ns at the slow corner, each within 0.10 ns)
     - +0.210, +0.081, -0.254 ns
     - +0.186, +0.078, -0.276 ns
     - +0.096, +0.054, -0.113 ns
   * - spread of the SRAM clock pins
     - 0.175 ns
     - 0.196 ns
     - 0.061 ns
   * - ``axi_clk`` insertion max and skew
     - 2.346, 0.159 ns
     - 2.218, 0.081 ns
     - 0.937, 0.035 ns

The slow-corner skew margin is 0.019 ns (r47: 0.038 ns). The repair rounds' own measure, with derates, read 0.347 ns after round 2.

Sign-off
--------

.. image:: r49_route.png
   :width: 100%

``make signoff SIGNOFF_ARGS=--record`` on commit b4611cf, in the clone and build folder of the flow run, 16:34:57 to 18:07:32 UTC on 29 December 2026. Between cad0052 and b4611cf only the unit bench, the survivors check and documents changed, and no stage of the flow reads them. Make redid no stage: the log has no ``inputs changed`` line, and its first line is the hand-off target's pin check on the views that the flow run wrote. Two CI rehearsals ran beside it at the lowest priority, which slowed the DRC.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - hand-off pin check, model arc check and corner check
     - 4 min 20 s
     - 12 views; 36 arcs within 0.002 ns; 42 figures a corner within 0.010 ns at each corner
   * - own checks
     - 5 min 42 s
     - every check passed, with the figures of the section Own checks
   * - own-check self-tests
     - 5 min 15 s
     - every check failed on its bad input
   * - sign-off command with ``--record``
     - 77 min 11 s
     - DRC 4,630 s of it, on 862 rules
   * - total
     - 92 min 35 s
     -

The sign-off command gave **SIGNOFF PASS**::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  corners      12 of 12 items passed, 173 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  crossings    6 of 6 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  macros       15 of 15 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 369 s
   PASS  clocks       16 of 16 items passed, 373 s
   PASS  constrained  19 of 19 items passed, 374 s
   PASS  sdc          21 of 21 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  power        4 of 4 items passed, 1640 s
   PASS  routing      6 of 6 items passed, 2132 s
   PASS  ir           2 of 2 items passed, 2285 s
   PASS  rtl          6 of 6 items passed, 2338 s
   PASS  lvs          12 of 12 items passed, 2620 s
   PASS  drc          3 of 3 items passed, 4630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its 20 figures to ``runs/signoff.csv`` (commit 015f6bc). The mutant check caught 28 of 30 in all and 19 of 20 in the control logic, and its survivors are the three of release 1.1 (``u_buffer.hold_full[2]`` inverted, ``u_parser.item_new`` stuck at 1, ``u_window.next_write`` stuck at 1), which the unit benches kill (``make unit``). The crossing check passed the new synchronizer entry of ``u_csr_reset.sync1``. The DRC ran all 862 of the kit's rules with no marker, and density was not checked. LVS compared 198,224 instances, 65,796 nets and 295 ports with no fault, the three SRAM masters as black boxes. Branch coverage fell from 96.8% to 96.3%. Among the 31 branches left out are the SLVERR choices of ``axi_slave.sv`` lines 129 and 136, because the locked testbench's accesses across a core reset now reach ``csr`` before its reset and are answered OKAY. The axi_slave unit bench gets SLVERR answers in its sweep (16 a sweep).

.. list-table::
   :header-rows: 1

   * - Figure
     - r47 (release 1.2)
     - r49
   * - block power, clock tree (typical, sustained workload)
     - 64.94 mW, 23.92 mW
     - 65.22 mW, 24.35 mW
   * - setup WNS, slow
     - +0.118 ns
     - +0.164 ns (``u_window.w2_step[8]`` to ``u_window.w3_state[3]``)
   * - hold WNS, func: slow, typical, fast
     - +0.067, +0.047, +0.030 ns
     - +0.066, +0.047, +0.030 ns
   * - hold WNS, shift: slow, typical, fast
     - +0.127, +0.076, +0.032 ns
     - +0.144, +0.077, +0.036 ns
   * - closest slew and capacitance, slow (sign-off's tables)
     - 0.5375 of 0.5952 ns, 55.9 of 64 fF
     - 0.5185 of 0.5952 ns, 50.4 of 64 fF
   * - clock-pin slew, typical
     - 94.5 ps
     - 97.8 ps
   * - IR drop, typical (estimate): ``VDD``, ``VSS``
     - 0.048%, 0.023%
     - 0.041%, 0.022%
   * - synthesized cells, logic cells, registers
     - 52,904, 43,528, 11,270
     - 52,956, 43,595, 11,278
   * - cell area, utilisation
     - 1.251 mm2, 62.9%
     - 1.256 mm2, 63.1%
   * - wire, vias
     - 4.64 m, 537,226
     - 4.61 m, 535,303
   * - line and branch coverage
     - 99.2%, 96.8%
     - 99.2%, 96.3%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - ingress rate (chunks of 40 bytes or more, 20-byte chunks), message latency
     - 7,485 Mb/s, 4,692 Mb/s, 35 cycles
     - 7,485 Mb/s, 4,692 Mb/s, 35 cycles

Not run or not checked
----------------------

- The CI rehearsal of b4611cf failed in ``make place``: the placement check took the D pin of ``u_csr_reset.sync1``, which samples ``rst_n`` and is bounded only by the reset ports' ``set_max_delay``, for an unconstrained endpoint. The timed path ends there with 7.97 ns of slack at the slow corner on the CI's placed database. Commit 19fcc48 makes the check accept such an endpoint only where a path of the path delay group ends at it, with a self-test that removes the bound. The rehearsal of 19fcc48 passed (20 min 9 s). The check reads no flow stage, so r49's layout is unaffected.
- No release run was made on this layout, so the release bars (590 DRC rules, record comparison) were not applied to it.
- The bound of four ``s_axi_aclk`` edges rests on the derivation in the specification and on simulation without metastability, where the latest handshake came at the third edge. No formal proof of it was run.
- Release 1.2's layout needed no ECO script or metal patch outside the flow, so there is none to keep.
