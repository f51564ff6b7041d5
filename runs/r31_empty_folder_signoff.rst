r31: commit 65cf1e5 from an empty folder to SIGNOFF PASS
=========================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 65cf1e5 in a fresh clone with an empty build folder, at 15 threads (``NUM_CORES`` in ``flow/config.mk``, ``SIGNOFF_JOBS`` in the Makefile), with nothing else running on the machine. It started at 01:08 UTC and printed both verdicts 3 h 5 min 12 s later. The sign-off command gave SIGNOFF PASS with 29 checks passed. Of the project's own checks, only the layout check fails, on the ``clk`` skew at the slow corner (0.403 ns against 0.35 ns).

Every stage up to the router's database came out the same as in run r26, which ran the same stages of commit 2ecd095 (the same tree figures, global-route usage and 61,091 violations after the router's first pass, and the same extracted slack at the start of the repair stage). They took less time than in r26, which had trials running beside it (detailed routing with its antenna rounds 47 min against 1 h 13 min).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis
     - 1 min 15 s
     -
   * - floorplan
     - 15 s
     -
   * - placement
     - 3 min 51 s
     -
   * - clock tree
     - 2 min 25 s
     - 6,008 gate copies, 591 leaf buffers, 3,331 delay cells
   * - global route
     - 4 min 31 s
     - 0 overflow
   * - detailed route
     - 31 min 27 s
     - 61,091 violations after the first pass, 0 at the end
   * - antenna rounds of the routing stage
     - 15 min 43 s
     - two rounds (12 and 3 antenna violations found)
   * - repair, first extraction
     - 56 s
     -
   * - repair rounds 1 to 4
     - 8 min 46 s, 8 min 34 s, 10 min 49 s, 4 min 39 s
     - point rounds only, the fourth with its closing extraction
   * - fill cells, route report, finish and GDS
     - 3 min 51 s
     -
   * - hand-off views and the model arc check
     - 6 min 21 s
     - 12 views, 36 arcs within 0.002 ns
   * - own checks and their self-tests
     - 8 min 36 s
     -
   * - sign-off command
     - 1 h 13 min 5 s
     - the DRC deck ended last
   * - total
     - 3 h 5 min 12 s
     -

Repair rounds
-------------

::

   eco: 0 slow setup WNS -0.050 ns TNS -0.08 ns, hold WNS -0.084 ns slow, -0.076 ns fast
   eco: 0 slew violations 23, capacitance 14, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.436 ns over 10781 balanced registers, slow corner with derates
   eco: 1 slow setup WNS 0.060 ns TNS 0.00 ns, hold WNS -0.010 ns slow, -0.014 ns fast
   eco: 2 slow setup WNS 0.060 ns TNS 0.00 ns, hold WNS 0.061 ns slow, -0.010 ns fast
   eco: 3 slow setup WNS 0.060 ns TNS 0.00 ns, hold WNS 0.061 ns slow, 0.005 ns fast
   eco: 4 slow setup WNS 0.060 ns TNS 0.00 ns, hold WNS 0.061 ns slow, 0.005 ns fast
   eco: 4 slew violations 0, capacitance 0, clock pins over 0.210 ns 0
   eco: 4 clk skew 0.422 ns over 10781 balanced registers, slow corner with derates
   eco: nothing missed after round 4

Global routing estimated setup at +0.003 ns, and the extraction of the router's database read -0.050 ns, so the estimate was 0.053 ns optimistic on this run. The first round repaired setup with two changes and most of the hold misses with 24 cells. The later rounds only buffered a few nets over their slew limit (the last one a hold cell's output into ``u_assembler.u_desc.u_sram/A_DIN[39]``) and one hold endpoint each. The SRAM outputs over their capacitance limit in run r28 were buffered beside the macro edge in the first round, and no capacitance miss was left. The clock nets were not touched, so the skew reading stayed at the router's (0.436 to 0.422 ns as this session reads it, with derates).

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1598 1597 1597 1598 82 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   FAIL layout slow: clk skew 0.403 ns over 0.350 ns (extracted parasitics)
   PASS layout fast: utilization 66.0 %, clk insertion 0.995 ns skew 0.154 ns, axi_clk insertion 0.976 ns skew 0.051 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1402 cells, 35 layers, 0 of them on 134)
   PASS clock slew: no set_max_transition -clock_path in 4 SDC files, so no clock-pin slew check is needed

Every self-test failed on its planted fault. The clock trees on the final layout, as the layout check reads them (extracted as sign-off reads them, without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget or stated value
     - Slow corner
     - Fast corner
   * - ``clk`` insertion, latest register
     - at most 2.5 ns
     - 2.294 ns
     - 0.995 ns
   * - ``clk`` skew over 10,781 balanced registers
     - at most 0.35 ns
     - **0.403 ns**
     - 0.154 ns
   * - W3 registers (362), offset
     - +0.25 ns within 0.10 ns (fast: +0.113 within 0.045)
     - +0.167 ns
     - +0.082 ns
   * - stage registers (38), offset
     - +0.15 ns within 0.10 ns (fast: +0.068 within 0.045)
     - +0.073 ns
     - +0.043 ns
   * - SRAM clock pins (12), offset and spread
     - -0.25 ns within 0.10 ns (fast: -0.113 within 0.045), spread within the skew budget
     - -0.268 ns, 0.186 ns
     - -0.107 ns, 0.084 ns
   * - ``axi_clk`` insertion and skew (82 registers)
     - at most 2.5 and 0.35 ns
     - 2.300 ns, 0.101 ns
     - 0.976 ns, 0.051 ns

The skew is the lowest of any final layout so far (r25 0.656 ns, r28 0.658 ns). It is set by the tree stage's balance on placement estimates (0.298 ns of spread left after three passes) and the routes' detours that those estimates do not see. Run r30 balanced the same tree again on a global route and read 0.354 ns on its router's database; that change is not in this commit.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1508 s
   PASS  routing      6 of 6 items passed, 2027 s
   PASS  ir           2 of 2 items passed, 2072 s
   PASS  lvs          12 of 12 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 4384 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r31
   * - setup, slow corner
     - +0.123 ns
     - +0.130 ns (``u_window.w2_match_copy[2]`` to ``u_window.bypass_view[47]``)
   * - hold, fast corner
     - +0.0029 ns
     - +0.0052 ns (``u_csr.rsp_rdata[23]`` to ``u_axi.s_axi_rdata[23]``, both modes)
   * - hold, slow corner
     - +0.021 ns
     - +0.059 ns (``u_buffer.g_bank[2].access_data[28]`` to ``u_buffer.u_bank2.u_sram/A_DIN[28]``)
   * - worst capacitance, slow corner
     - 81.27 fF (fails)
     - 63.82 fF at ``u_assembler.u_desc.u_sram/A_DOUT[37]``, limit 64 fF
   * - worst slew, slow corner
     -
     - 0.587 ns at ``u_queues.u_stream.u_sram/A_ADDR[4]``, limit 0.595 ns
   * - clock-pin slew, typical
     - 101.3 ps
     - 101.3 ps
   * - port skew of ``clk``, slow corner
     -
     - 0.111 ns (limit 0.5 ns)
   * - power on the workload, typical (clock tree)
     - 100.5 mW (59.7 mW)
     - 86.0 mW (45.2 mW)
   * - IR drop, typical
     - 0.060%
     - 0.040% on ``VDD``, 0.027% on ``VSS``
   * - cell area, utilization
     - 1.409 mm2, 67.0%
     - 1.371 mm2, 66.0%
   * - wire length
     -
     - 4.74 m (Metal2 1.35, Metal3 2.38, Metal4 0.58, Metal5 0.43)

The benches printed ``buffer_read_cycles`` 5, ``ingress_mbps`` 7,485 and ``small_chunk_mbps`` 4,692, and the gate-level runs passed on both netlists. ``runs/signoff.csv`` is renewed from this run.

What this run leaves open: the ``clk`` skew at the slow corner (0.403 ns), the fast-corner hold margin of 5.2 ps, and two electrical figures within 1.5% of their limits (the SRAM output capacitance and address slew above). The DRC deck does not check density, and the GDS has no density fill.

.. image:: r31_route.png
