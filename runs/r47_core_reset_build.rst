r47: the core reset clears the AXI readies, built from an empty folder
======================================================================

Up to commit 1fd1da3 the AXI slave still completed AW, W or AR handshakes at the first and second ``s_axi_aclk`` edges after ``rst_n`` fell. It decided to accept while ``core_up``, its two-flop view of the core's ready, was still high, and the readies came from registers loaded by that decision. Commit 823a3c7 adds ``u_core_reset_axi``, a ``reset_sync`` of ``rst_n`` on ``s_axi_aclk``, whose output clears the two ready flops asynchronously and is released two edges after ``rst_n`` rises. The slave's busy flag became the OR of the offer, waiting and response flops, so an offer that the reset withdraws frees the slave. The axi_slave unit bench (d46b065) sweeps the fall of ``rst_n`` around a held read and a held write, and fails on the RTL of 1fd1da3 (the commit message gives the failing lines). A copy of the sweep in the testbench's ``core_reset`` run (6d7da58) was taken out again in 9e90150, because the top-level testbench is locked.

Since the RTL changed, the whole flow ran again: ``make finish handoff`` in a fresh clone of 823a3c7 with an empty build folder, at 15 threads, from 19:13:37 to 21:19:57 UTC on 28 December 2026. The log has one ``inputs changed`` line for each of the eight stages. The clone was then fast-forwarded to 6d7da58, which adds only the two benches, and ``make signoff SIGNOFF_ARGS=--record`` ran in it from 21:22:27 to 22:44:12, with no ``inputs changed`` line. That sign-off failed on the lock check, because 6d7da58 changed the locked testbench (section First sign-off). The clone was then fast-forwarded to e61981e, where the testbench is the locked copy again, and ``make signoff SIGNOFF_ARGS=--record`` ran in it once more from 02:13:52 to 03:31:26 UTC on 29 December 2026, again with no ``inputs changed`` line. That run gave SIGNOFF PASS (section Sign-off). Beside the flow ran, at two or three threads each, the sign-off command's function checks on the working copy (``--only design,bench,coverage,mutants``, 19:50 to 20:05), its early check on the placed database, and the unit benches' builds.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - r47
     - r44 (release 1.1)
   * - synthesis, floorplan, placement
     - 5 min 57 s
     - 5 min 51 s
   * - clock tree (1,754 delay cells)
     - 5 min 44 s
     - 4 min 59 s
   * - global route
     - 6 min 5 s
     - 4 min 3 s
   * - detailed route and its antenna rounds
     - 53 min 54 s
     - 42 min 56 s
   * - repair rounds (3)
     - 40 min 0 s
     - 23 min 26 s
   * - fill with decap cells, finish, GDS
     - 7 min 9 s
     - 6 min 32 s
   * - hand-off views, model arc and corner checks
     - 7 min 30 s
     - 6 min 35 s
   * - own checks and their self-tests
     - 8 min 6 s (with the hand-off checks run again)
     - 7 min 37 s
   * - sign-off command with ``--record``
     - 70 min 9 s
     - 59 min 2 s

The first repair round took 18 min 34 s, most of it in detailed routing of 304 nets. The router's first pass left 57,481 violations (r44: 56,752), and the repair stage started further from closure than in r44.

Layout
------

Synthesis mapped the netlist afresh (43,528 logic cells, r44: 43,573), so placement and the tree differ throughout, not only near ``u_axi``. The tree stage gave::

   clock_tree: 2374 leaf buffers under 201 stems and 2063 gate copies, 10 gate copies on their registers, 1874 copies in all
   clock_tree: pass 3, latest leaf 2.594 ns, earliest 0.270 ns before it, AXI 0.085 ns early
   clock_tree: 854 delay cells, latest leaf 2.594 ns, earliest 0.285 ns before it
   clock_tree: pass 5 on global routes, latest leaf 2.642 ns, earliest 0.276 ns before it, AXI 0.090 ns early
   clock_tree: 716 leaf buffers slower, on global routes
   clock_tree: 1754 delay cells, latest leaf 2.642 ns, earliest 0.249 ns before it, on global routes

The repair rounds (slow corner with derates and 14% more capacitance)::

   eco: 0 slow setup WNS -0.432 ns TNS -5.27 ns, hold WNS -0.136 ns slow, -0.096 ns fast
   eco: 0 slew violations 26, capacitance 24, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.380 ns over 10780 balanced registers, slow corner with derates
   eco: 3 upper tree cells resized, skew or SRAM spread 0.319 ns
   eco: 8 leaf cells resized, skew or SRAM spread 0.279 ns
   eco: round 1, 304 nets touched, 165 of their wires taken up
   eco: 1 slow setup WNS 0.038 ns TNS 0.00 ns, hold WNS 0.029 ns slow, -0.024 ns fast
   eco: round 2, 53 nets touched, 28 of their wires taken up
   eco: 2 slow setup WNS 0.054 ns TNS 0.00 ns, hold WNS 0.069 ns slow, 0.030 ns fast
   eco: round 3, 5 nets touched, 4 of their wires taken up
   eco: 3 slow setup WNS 0.054 ns TNS 0.00 ns, hold WNS 0.069 ns slow, 0.030 ns fast
   eco: 3 pins within 7% of the slew limit 0, of the capacitance limit 0
   eco: 3 clk skew 0.326 ns over 10780 balanced registers, slow corner with derates

Round 0's slew misses (up to 2.86 ns against 2.51 ns) were on long nets into ``u_buffer``'s bank-2 data registers and the link table's SRAM pins, each of which round 1 buffered. The trunk drivers stayed ``sg13g2_buf_16``. The fill step placed 87,094 ``sg13g2_decap_8`` and 11,980 ``sg13g2_decap_4`` cells in 93.0% of the row gap sites, about 3.30 nF by run r35's per-cell figures (an estimate from the typical corner).

Own checks
----------

Every own check and self-test passed::

   PASS scan shift: 8 chains of 1597 1597 1597 1597 1597 1597 1598 83 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 62.9 %, clk insertion 2.337 ns skew 0.312 ns, axi_clk insertion 2.346 ns skew 0.159 ns (extracted parasitics)
   PASS layout fast: utilization 62.9 %, clk insertion 1.008 ns skew 0.129 ns, axi_clk insertion 0.977 ns skew 0.056 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1404 cells, 35 layers, 0 of them on 134)
   PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire
   margins: margins func/slow slew on 223235 pins, closest u_queues.u_stream.u_sram/A_DIN[15] 0.5375 of 0.5952 (9.7% under)
   margins: margins func/slow capacitance on 58502 pins, closest u_buffer.g_bank[1].transport[40]$_DFF_P_/Q 0.2738 of 0.3 (8.7% under)

The AXI chain has 83 flops (r44: 82): the two of ``u_core_reset_axi`` came in and the busy flop went. The clock tree against its budgets (layout check, extracted, without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - r44, slow
     - r47, slow
     - r47, fast
   * - ``clk`` insertion, min, mean and max (budget 2.5 ns)
     - 1.658, 1.972, 2.274 ns
     - 1.666, 2.017, 2.337 ns
     - 0.730, 0.871, 1.008 ns
   * - ``clk`` skew over the balanced registers (budget 0.35 ns)
     - 0.299 ns
     - 0.312 ns
     - 0.129 ns
   * - W3, stage and SRAM offsets (stated +0.25, +0.15, -0.25 ns at the slow corner, each within 0.10 ns)
     - +0.229, +0.135, -0.236 ns
     - +0.210, +0.081, -0.254 ns
     - +0.094, +0.047, -0.106 ns
   * - spread of the SRAM clock pins
     - 0.152 ns
     - 0.175 ns
     - 0.064 ns
   * - ``axi_clk`` insertion max and skew
     - 2.250, 0.146 ns
     - 2.346, 0.159 ns
     - 0.977, 0.056 ns

The slow-corner skew margin is 0.038 ns (r44: 0.051 ns).

Hand-off
--------

``make handoff`` wrote the twelve views, and each model passed both checks at its corner (12 arcs within 0.002 ns, 42 within 0.010 ns). The models now give ``rst_n`` a setup arc against ``s_axi_aclk`` as well as against ``clk``. The corner check compares only the one against ``clk``.

The reset's delay to the readies
--------------------------------

Sign-off does not time through a register's asynchronous clear to its output (OpenSTA's preset and clear arcs are off). An OpenROAD session on the final database, with the hand-off SPEF at each corner's capacitance (x1.12 slow, x0.88 fast), the functional SDC, propagated clocks and ``sta_preset_clear_arcs_enabled`` set, gave the latest arrival at each ready pin after ``rst_n`` falls::

   reset slow rst_n->s_axi_awready arrival 1.8965
   reset slow rst_n->s_axi_wready arrival 1.8887
   reset slow rst_n->s_axi_arready arrival 1.4220
   reset fast rst_n->s_axi_awready arrival 0.7195
   reset fast rst_n->s_axi_wready arrival 0.7163
   reset fast rst_n->s_axi_arready arrival 0.5538

The path runs from the pin's input buffer through the clear of ``u_core_reset_axi.stage2``, the test-mode bypass and the AND with the AXI reset, to the clear of the ready flop and the output buffer. The SDC's ``set_max_delay 8.55`` from ``rst_n``, less the 7.7 ns output delay of the AXI outputs, leaves 0.85 ns, so with the arcs on the session reports these paths as missed by up to 1.05 ns. They are not synchronous paths. The interface document gives the figure as the time after which no handshake completes.

Clock-pin skew between ``s_axi_aclk`` and ``clk``
-------------------------------------------------

The same session gave the worst setup and hold slack of the paths between the two clocks, with the SDC's uncertainty and derates::

   window slow clk->axi_clk max slack 5.7822 at u_axi.u_rdata_gate.u_cell_clone2/GATE
   window slow clk->axi_clk min slack 0.1956 at u_axi.s_axi_rdata[8]$_DFF_PN0_/D
   window slow axi_clk->clk max slack 1.4145 at u_csr.rsp_rdata[20]$_DFF_P_/D
   window slow axi_clk->clk min slack 0.5938 at u_csr.gap_timeout[14]$_DFF_PN0_/D
   window fast clk->axi_clk max slack 7.3755 at u_axi.u_rdata_gate.u_cell_clone2/GATE
   window fast clk->axi_clk min slack 0.0414 at u_axi.s_axi_rdata[8]$_DFF_PN0_/D
   window fast axi_clk->clk max slack 5.8408 at u_csr.rsp_rdata[20]$_DFF_P_/D
   window fast axi_clk->clk min slack 0.2106 at u_csr.gap_timeout[14]$_DFF_PN0_/D

An ``s_axi_aclk`` that arrives later by some amount takes that amount from the hold of ``clk`` to ``axi_clk`` paths and from the setup of ``axi_clk`` to ``clk`` paths, and one that arrives earlier takes it from the other two. The integration notes give the window that follows: at most 0.196 ns later and 0.594 ns earlier at the slow corner, 0.041 ns later and 0.211 ns earlier at the fast one. The session's script is below. It was run with the flow's ``run`` target, one corner a session (``CHECK_CORNER``, ``CHECK_ODB`` and ``CHECK_SPEF`` set), and is not part of the repository's checks::

   set corner $::env(CHECK_CORNER)
   source $::env(SCRIPTS_DIR)/util.tcl
   foreach library $::env([string toupper $corner]_LIB_FILES) {
     read_liberty $library
   }
   read_db $::env(CHECK_ODB)
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   set_propagated_clock [all_clocks]
   # SPEF copy with *C_UNIT set to 1.12 PF (slow) or 0.88 PF (fast), then read_spef
   foreach {from to} {clk axi_clk axi_clk clk} {
     foreach delay {max min} {
       find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1
     }
   }
   set sta_preset_clear_arcs_enabled 1
   find_timing_paths -from [get_ports rst_n] -to [get_ports s_axi_arready] -path_delay max

Sign-off
--------

.. image:: r47_route.png
   :width: 100%

``make signoff SIGNOFF_ARGS=--record`` on commit e61981e, in the clone and build folder of the flow run, 02:13:52 to 03:31:26 UTC on 29 December 2026. Between 823a3c7 and e61981e only the testbench (back to its locked copy), the unit benches, the survivors check, documents and run records changed, and no stage of the flow reads them. Make redid no stage: the log has no ``inputs changed`` line, and its first line is the hand-off target's pin check on the views that the flow run wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - hand-off pin check, model arc check and corner check
     - 3 min 36 s
     - 12 views; 36 arcs within 0.002 ns; 42 figures a corner within 0.010 ns at each corner, the same figures as after the flow run
   * - own checks
     - 3 min 49 s
     - every check passed, with the figures of the section Own checks
   * - own-check self-tests
     - 3 min 28 s
     - every check failed on its bad input
   * - sign-off command with ``--record``
     - 66 min 31 s
     - DRC 3,990 s of it, on 862 rules
   * - total
     - 77 min 34 s
     -

The sign-off command gave **SIGNOFF PASS**::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  corners      12 of 12 items passed, 99 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 197 s
   PASS  constrained  19 of 19 items passed, 197 s
   PASS  sdc          21 of 21 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  macros       15 of 15 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  power        4 of 4 items passed, 1283 s
   PASS  routing      6 of 6 items passed, 1641 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  rtl          6 of 6 items passed, 1751 s
   PASS  lvs          12 of 12 items passed, 1996 s
   PASS  drc          3 of 3 items passed, 3990 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its 20 figures to ``runs/signoff.csv`` (commit 591cc30). Its notes on the mutant check name five survivors, 27 of 30 caught in all and 18 of 20 in the control logic (90% each, bars 85% and 70%): the three of release 1.1 (``u_buffer.hold_full[2]`` inverted, ``u_parser.item_new`` stuck at 1, ``u_window.next_write`` stuck at 1) and the lost reset of ``u_core_reset_axi.stage2`` and of ``u_axi.write_accept``. The locked testbench offers no access at the fall of ``rst_n``, so it cannot see the last two; the axi_slave unit bench kills both (``make unit``). The DRC ran all 862 of the kit's rules with no marker, and density was not checked. LVS compared 197,903 instances, 65,395 nets and 295 ports with no fault, the three SRAM masters as black boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r44 (release 1.1)
     - r47
   * - block power, clock tree (typical, sustained workload)
     - 64.59 mW, 23.82 mW
     - 64.94 mW, 23.92 mW
   * - setup WNS, slow
     - +0.135 ns
     - +0.118 ns (``u_window.bypass_view[44]`` to ``u_window.w3_bits[48]``)
   * - hold WNS, func: slow, typical, fast
     - +0.075, +0.047, +0.031 ns
     - +0.067, +0.047, +0.030 ns
   * - hold WNS, shift: slow, typical, fast
     - +0.172, +0.092, +0.033 ns
     - +0.127, +0.076, +0.032 ns
   * - closest slew and capacitance, slow (sign-off's tables)
     - 0.5343 of 0.5952 ns, 58.08 of 64 fF
     - 0.5375 of 0.5952 ns, 55.9 of 64 fF
   * - clock-pin slew, typical
     - 98.6 ps
     - 94.5 ps
   * - IR drop, typical (estimate): ``VDD``, ``VSS``
     - 0.048%, 0.028%
     - 0.048%, 0.023%
   * - synthesized cells, logic cells, registers
     - 52,925, 43,573, 11,270
     - 52,904, 43,528, 11,270
   * - cell area, utilisation
     - 1.248 mm2, 62.8%
     - 1.251 mm2, 62.9%
   * - wire, vias
     - 4.53 m, 532,835
     - 4.64 m, 537,226
   * - line and branch coverage
     - 99.2%, 96.8%
     - 99.2%, 96.8%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - ingress rate (chunks of 40 bytes or more, 20-byte chunks), message latency
     - 7,485 Mb/s, 4,692 Mb/s, 35 cycles
     - 7,485 Mb/s, 4,692 Mb/s, 35 cycles

First sign-off
--------------

The sign-off command gave **SIGNOFF FAIL**, on the lock check alone::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 4 locked files are missing or changed: tb/biarritz_seq_tb.sv
   PASS  slack        39 of 39 items passed, 125 s
   PASS  crossings    6 of 6 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 1745 s
   PASS  lvs          12 of 12 items passed, 2365 s
   SIGNOFF FAIL biarritz_seq (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record

The top-level testbench is a locked file, and commit 6d7da58 had added the core-reset sweep to its ``core_reset`` run. Commit 9e90150 takes the bench back to its locked copy, which passes all twelve runs on the new RTL (sign-off command, ``--only lock,design,bench,coverage`` on 823a3c7). The sweep stays in the axi_slave unit bench. Every other check passed, DRC (0 markers) and LVS among them, but that run did not sign the layout off, and the record that it wrote was not committed. The sign-off run of the section Sign-off, on e61981e in the same clone and build folder, replaced it.

The run's bench, coverage, mutant and gate-level checks ran the modified testbench of 6d7da58, not the locked one.

Its figures equal those of the section Sign-off, apart from the mutant scores (28 of 30 and 19 of 20 with the modified bench).
