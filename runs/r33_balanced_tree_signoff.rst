r33: the balanced SRAM tree from an empty folder to SIGNOFF PASS
================================================================

``make signoff SIGNOFF_ARGS="--record --release"`` of commit f026f91 in a fresh clone with an empty build folder, at 15 threads, with nothing else running. It started at 06:47 UTC. The flow, the hand-off views and every own check passed in 1 h 58 min, the layout check at both corners among them. The sign-off step then stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   make: *** [Makefile:55: signoff] Error 1

The sign-off command takes ``--record`` and ``--release`` only in separate runs, because a release compares its figures with ``runs/signoff.csv``. We then ran ``signoff run --record`` alone on r33's files (15 jobs at nice 10, with the flow of run r34 beside it, 08:48 to 10:39 UTC). It gave SIGNOFF PASS with 29 checks passed, and its ``runs/signoff.csv`` is committed in 43358b9.

Commit f026f91 carries the tree of trial r32 (SRAM clock pins balanced as leaves at their -0.25 ns offset, and two balance passes on a global route of the placed tree). Every stage came out as in r32: the same 5,941 delay cells and tree lines, the same sequence of router violations (62,695 after the first pass), the same repair rounds and the same layout-check figures. The pending list is empty from this commit on.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis
     - 1 min 21 s
     -
   * - floorplan
     - 15 s
     -
   * - placement
     - 5 min 14 s
     -
   * - clock tree
     - 6 min 13 s
     - 6,008 gate copies, 591 leaf buffers, 3,334 delay cells on placement estimates and 2,607 more on global routes
   * - global route
     - 6 min 17 s
     - 0 overflow
   * - detailed route
     - 42 min 7 s
     - 62,695 violations after the first pass, 0 at the end
   * - antenna rounds of the routing stage
     - 10 min 33 s
     - two rounds (125 and 6 antenna violations found)
   * - repair, first extraction
     - 58 s
     -
   * - repair rounds 1 to 3
     - 15 min 40 s, 7 min 50 s, 4 min 16 s
     - the third with its closing extraction
   * - fill cells, route report, finish and GDS
     - 3 min 44 s
     -
   * - hand-off views and the model arc check
     - 3 min 53 s
     - 12 views, 36 arcs within 0.002 ns (largest 0.00015 ns)
   * - own checks and their self-tests
     - 10 min 11 s
     -
   * - total of ``make signoff``
     - 1 h 58 min 35 s
     - stopped at the sign-off step
   * - ``signoff run --record`` on r33's files
     - 1 h 50 min 52 s
     - beside r34's flow, at nice 10; the DRC deck took the last 49 min

Repair rounds
-------------

::

   eco: 0 slow setup WNS -0.060 ns TNS -0.16 ns, hold WNS -0.005 ns slow, -0.064 ns fast
   eco: 0 slew violations 17, capacitance 11, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.399 ns over 10781 balanced registers, slow corner with derates
   eco: 1 slow setup WNS 0.083 ns TNS 0.00 ns, hold WNS 0.044 ns slow, -0.008 ns fast
   eco: 2 slow setup WNS 0.083 ns TNS 0.00 ns, hold WNS 0.073 ns slow, 0.002 ns fast
   eco: 3 slow setup WNS 0.083 ns TNS 0.00 ns, hold WNS 0.073 ns slow, 0.002 ns fast
   eco: 3 slew violations 0, capacitance 0, clock pins over 0.210 ns 0
   eco: 3 clk skew 0.348 ns over 10781 balanced registers, slow corner with derates

The global-route stage ended 0.125 ns short of setup on 14 clock-gate enable pins, and the first round cleared it with six setup points. The clock nets were not touched.

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1598 1597 1597 1598 82 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 66.5 %, clk insertion 2.372 ns skew 0.334 ns, axi_clk insertion 2.304 ns skew 0.106 ns (extracted parasitics)
   PASS layout fast: utilization 66.5 %, clk insertion 1.036 ns skew 0.138 ns, axi_clk insertion 0.976 ns skew 0.052 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1402 cells, 35 layers, 0 of them on 134)
   PASS clock slew: no set_max_transition -clock_path in 4 SDC files, so no clock-pin slew check is needed

Every self-test failed on its planted fault.

.. list-table::
   :header-rows: 1

   * - Figure, final layout (layout check)
     - Budget or stated value
     - r31
     - r33
   * - ``clk`` skew, slow
     - at most 0.35 ns
     - **0.403 ns**
     - 0.334 ns
   * - ``clk`` skew, fast
     - at most 0.35 ns
     - 0.154 ns
     - 0.138 ns
   * - ``clk`` insertion, slow
     - at most 2.5 ns
     - 2.294 ns
     - 2.372 ns
   * - W3 and stage offsets, slow
     - +0.25 and +0.15 ns, within 0.10 ns
     - +0.167, +0.073 ns
     - +0.187, +0.083 ns
   * - SRAM clock pins, offset and spread, slow
     - -0.25 ns within 0.10 ns, spread within 0.35 ns
     - -0.268 ns, 0.186 ns
     - -0.231 ns, 0.327 ns
   * - ``axi_clk`` insertion and skew, slow
     - at most 2.5 and 0.35 ns
     - 2.300, 0.101 ns
     - 2.304, 0.106 ns

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        39 of 39 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 3243 s
   PASS  ir           2 of 2 items passed, 3341 s
   PASS  lvs          12 of 12 items passed, 3714 s
   PASS  drc          3 of 3 items passed, 6643 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r33
   * - setup, slow corner
     - +0.130 ns
     - +0.163 ns (``u_queues.pointer_upper[2]`` to ``u_queues.pick_group_flags[5]``)
   * - hold, fast corner
     - +0.0052 ns
     - +0.0024 ns (``u_buffer.g_bank[3].access_data[23]`` to ``u_buffer.u_bank3.u_sram/A_DIN[23]``)
   * - hold, slow and typical corners
     - +0.059, +0.034 ns
     - +0.069, +0.024 ns
   * - worst capacitance, slow corner
     - 63.82 fF of 64
     - 63.01 fF of 64 at ``u_window.u_bitmap_lo.u_sram/A_DOUT[10]``
   * - worst slew, slow corner
     - 0.587 ns of 0.595
     - 0.5925 ns of 0.5952 at ``u_assembler.u_desc.u_sram/A_ADDR[7]``
   * - clock-pin slew, typical
     - 101.3 ps
     - 104.8 ps
   * - port skew
     - 0.111 ns
     - 0.168 ns
   * - power on the workload, typical (clock tree)
     - 86.0 mW (45.2 mW)
     - 91.6 mW (50.8 mW)
   * - IR drop, typical
     - 0.040% on ``VDD``, 0.027% on ``VSS``
     - 0.042% on ``VDD``, 0.025% on ``VSS``
   * - cell area, utilization
     - 1.371 mm2, 66.0%
     - 1.390 mm2, 66.5%
   * - wire length
     - 4.74 m
     - 4.78 m (Metal2 1.36, Metal3 2.39, Metal4 0.60, Metal5 0.43)

The benches printed ``buffer_read_cycles`` 5, ``ingress_mbps`` 7,485 and ``small_chunk_mbps`` 4,692, and the gate-level runs passed on both netlists. Coverage was 99.2% of lines and 96.8% of branches.

The 2,610 extra delay cells cost 5.6 mW of clock power and 1.4% of cell area. Three margins are thin. Fast-corner hold is met by 2.4 ps on an SRAM data input, below what a chip's flat timing can take off (4 to 6 ps). The worst slew sits 0.45% under its limit at an SRAM address pin, and the worst capacitance 1.5% under at an SRAM output. The DRC deck does not check density, and the GDS has no density fill.

.. image:: r33_route.png
