r34: release 1.0
================

The release run of commit 43358b9, built from a fresh clone and an empty build folder at 15 threads, with ``signoff run --release`` at the end. It gave SIGNOFF PASS with the release bars applied: 30 checks passed, the comparison with the record among them, and nothing pending. Every own check passed.

The run had two steps, because the release commit holds the record that the release compares with, and that record came from run r33's sign-off, which ended two hours into this run:

1. ``make finish handoff`` in a fresh clone of f026f91 with an empty build folder (08:48 to 10:30 UTC), beside r33's ``signoff run --record`` (15 jobs at nice 10).
2. The clone fast-forwarded to 43358b9, whose only changes since f026f91 are ``runs/signoff.csv`` and ``doc/spec.rst``, neither read by any stage. Then ``make signoff SIGNOFF_ARGS=--release`` in the same folder (from 10:40 UTC). Make found every stage's inputs unchanged by digest and redid none (no ``inputs changed`` line in its log), ran the model arc check of the hand-off again, the own checks and their self-tests, and the sign-off command. CI was rehearsed beside it for 16 minutes.

Every stage came out as in r33: the same sequence of router violations (62,695 after the first pass, 0 at the end of every routing), the same repair-round lines, and the same layout-check figures. The hand-off views equal r33's byte for byte, apart from the write dates in the SPEF header and in the GDS structure records. KLayout's layout comparison finds the two GDS files equal (1,402 cells each).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis
     - 1 min 5 s
     -
   * - floorplan
     - 12 s
     -
   * - placement
     - 5 min 51 s
     -
   * - clock tree
     - 4 min 56 s
     - 5,941 delay cells
   * - global route
     - 4 min 54 s
     - 0 overflow
   * - detailed route with its antenna rounds
     - 44 min 35 s
     - 62,695 violations after the first pass, 0 at the end
   * - repair, first extraction and three rounds
     - 30 min 10 s
     -
   * - fill cells, route report, finish and GDS
     - 3 min 45 s
     -
   * - hand-off views and the model arc check
     - 6 min 31 s
     - 12 views, 36 arcs within 0.002 ns
   * - total of step 1
     - 1 h 42 min 5 s
     - beside r33's sign-off
   * - step 2: arc check, own checks and self-tests
     - 11 min 50 s
     -
   * - step 2: sign-off command with ``--release``
     - 33 min 59 s
     -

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
   own-checks-selftest: every check failed on its bad input

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 943 s
   PASS  routing      6 of 6 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  lvs          12 of 12 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2037 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS biarritz_seq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the report equals r33's, apart from the RTL simulation's run time (5.5 s against 5.2 s), so the figures of the r33 record stand for the release: setup +0.163 ns at the slow corner, hold +0.0024 ns at the fast corner (+0.069 ns slow, +0.024 ns typical), the worst slew 0.5925 ns of 0.5952 ns and the worst capacitance 63.01 fF of 64 fF at SRAM pins, clock-pin slew 104.8 ps, IR drop 0.042% on ``VDD`` and 0.025% on ``VSS``, 91.6 mW on the workload (50.8 mW in the clock tree), cell area 1.390 mm2 at 66.5% utilization, and 4.78 m of wire. The benches printed ``buffer_read_cycles`` 5, ``ingress_mbps`` 7,485 and ``small_chunk_mbps`` 4,692, and the gate-level runs passed on both netlists.

With the release bars the DRC ran 590 of the kit's rules and left out its extra rules, which a release of over 10,000 cells does not get. Run r33's sign-off ran all 862 on a GDS that KLayout finds equal to this one, and passed. Neither checks density, and the GDS has no density fill.

What stays open is listed in the README with its figure and cause: the fast-corner hold margin of 2.4 ps, the two electrical figures close to their limits, the small clock-tree margins (skew 0.016 ns under its budget), the Liberty models on the nominal extraction, the missing density fill, and the cell count.

.. image:: r33_route.png

The layout picture is r33's, since the two layouts are equal.
