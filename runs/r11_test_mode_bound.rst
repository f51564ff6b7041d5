r11: the current flow, with test_mode bounded like the resets
=============================================================

Commit 6f61651, ``make finish FLOW_WORK=build/flow_r11`` at 8 threads, run beside r10 at a lower priority. The only change against r10 is in the flow SDC: ``test_mode`` gets the resets' bound (``set_max_delay 8.55 -ignore_clock_latency`` and no hold check) in place of r10's false path, which had left the test pins of the 199 clock gates unconstrained and failed the placement check of CI. Every later commit of this session changes documents only, so this is the run that ``make`` builds at the current commit.

The change moved every stage from synthesis on, so the trees and routes differ from r10's while the flow is the same::

   post_cts: 59 delay buffers taken out ahead of SRAM clock pins
   post_cts: 62 buffers for clock loads across an SRAM strip
   post_cts: 16 buffers for clock nets over a fanout of 8
   post_cts: mean arrival clk 2.730 ns, axi_clk 0.815 ns
   post_cts: 16 buffers ahead of the AXI root, mean arrival 2.767 ns

Global routing had no overflow (23.1% of the resources). Its repair ended at -0.749 ns setup, and hold repair stopped at -0.407 ns there. The first detailed-routing pass took 5,114 s, and antenna repair added 202 and 16 diodes before the repair round and 3, 25 and 14 after it. The route stage took 2 h 39 min::

   eco: before slow setup WNS -1.928 ns TNS -89.73 ns, fast hold WNS -0.055 ns TNS -0.30 ns
   eco: after slow setup WNS -1.166 ns TNS -57.82 ns, fast hold WNS -0.001 ns TNS -0.00 ns

``signoff run --only slack,clocks,electrical`` on the final files:

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - setup, slow corner
     - -1.309 ns, 120 endpoints, TNS -34.67 ns
     - -1.166 ns, 147 endpoints, TNS -54.49 ns
   * - hold, fast corner
     - +0.002 ns
     - -0.001 ns on one endpoint (``u_csr.g_counter[0].value[22]``, scan input)
   * - slew over the limit
     - 49 pins at the slow corner
     - 61 pins at the slow corner, and ``B_ADDR[4]`` of both bitmap SRAMs at the typical and fast corners
   * - capacitance over the limit, slow corner
     - 53 pins
     - 53 pins (worst 412.3 fF on ``fanout34034``, a buffer of the repair round)
   * - clock-pin slew, typical corner
     - 270 ps on 19 pins
     - 396 ps on 7 pins (``u_egress.out_read[3]``)
   * - port-register skew, fanout
     - pass
     - pass

``make own-checks FLOW_WORK=build/flow_r11`` passed the scan shift through all eight chains (1,853 shift cycles), the four-state run, and the withdrawn-macro, TopMetal2 and clock-slew checks. The clock tree came out worse than r10's against the project's budgets: ``clk`` insertion up to 4.415 ns and skew 2.313 ns at the slow corner (r10: 3.563 and 1.323 ns), and skew 1.124 ns at the fast corner. Its mean arrival is lower (2.73 ns against 3.18 ns), and the spread comes from a few registers. In the sign-off check's arrivals at the slow corner, the median register is clocked at 2.64 ns and 99% of them by 3.17 ns, while ten egress registers (``u_egress.fragment_last[*]`` and ``u_egress.fragment_ends``) arrive at 4.25 to 4.67 ns. Their branch was traced on the final database. They sit behind the egress descriptor clock gate, which placement had put at (746, 374) um beside its enable logic, while its registers and the tree buffer that feeds it stand near y = 810 um, across an SRAM strip::

   u_egress.fragment_last[0]   <- clkbuf_1_1__f_u_egress.descriptor_clk   (789, 881)
                               <- clkbuf_0_u_egress.descriptor_clk        (746, 816)
                               <- u_egress.u_descriptor_gate.u_cell       (746, 374)  sg13g2_slgcp_1
                               <- clkbuf_strip_031032                     (750, 378)
                               <- clkbuf_leaf_2_clk                       (761, 816)
                               <- five delay buffers, then the trunk

So the clock crosses the strip twice. On r11's placement, 150 of the 199 clock gates stood more than 100 um from the centre of their registers (the farthest, the parser's stage-one gate, 1,077 um). The next flow moves each gate to the centre of its registers before the tree is built (8 gates then stay over 100 um away).

As in r10, the worst capacitance sits on a buffer that the repair round added and judged by estimate, so the round must be repeated on each new extraction.

The whole sign-off run
----------------------

``signoff run signoff/biarritz_seq.toml -j 6 -D flow=build/flow_r11 --record`` took 65 minutes and wrote ``runs/signoff.csv``::

   SIGNOFF FAIL biarritz_seq (not signed off): 24 passed; failed: routing, record; open: drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, crossings, grid, equiv, bench, parasitics, corners, exceptions, constrained, sdc, coverage, macros, power, gatesim, ir, lvs, rtl, mutants, goals
     - pass
   * - slack, electrical, clocks
     - open, with the figures above
   * - routing
     - fail: the router's own rules find 15,464 Metal2, 2,961 Metal3 and 1,175 Metal4 minimum-area misses and 8 Metal2 spacing misses, with the note "no wire has a patch: extract_parasitics drops them"
   * - drc
     - open: 3 M2.b markers, and 44,866 M2.d, 9,208 M3.d and 3,808 M4.d minimum-area markers
   * - record
     - fail only because its pending row had nothing left to cover once the file was written

The minimum-area misses have the cause found on r10: the repair round extracts inside the router's session. The M2.b markers (three here, eight in r10) are at other places in each run and were not traced.
