r48: release 1.2
================

The run with the release bars for release 1.2: ``make signoff SIGNOFF_ARGS=--release`` on commit 1f00b92, in run r47's clone and build folder at 15 threads, 03:50:18 to 04:48:43 UTC on 29 December 2026. It gave SIGNOFF PASS with the release bars applied: 30 checks passed (the release goals and the comparison with the record among them), four not applicable as in every run of this block, and nothing pending. Every own check and every self-test passed.

Run r47 built the release's layout from a fresh clone of 823a3c7 with an empty build folder, and its ``--record`` sign-off on e61981e wrote ``runs/signoff.csv`` (record :doc:`r47_core_reset_build`). The clone was fast-forwarded from e61981e to 1f00b92 before this run. Between the two commits only that record, the README, the integration notes and run records changed, and no stage of the flow reads them. Make found every stage's inputs unchanged by digest and redid none: the log has no ``inputs changed`` line, and its first line is the hand-off target's pin check on the views that r47 wrote. A CI rehearsal of 1f00b92 (``.ci/run`` in a fresh clone with an empty HOME, at the lowest priority) ran beside it from 03:51 and passed in 19 min 16 s.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - hand-off pin check, model arc check and corner check
     - 4 min 6 s
     - 12 views; 36 arcs within 0.002 ns; 42 figures a corner within 0.010 ns at each corner
   * - own checks
     - 5 min 53 s
     - every check passed
   * - own-check self-tests
     - 5 min 36 s
     - every check failed on its bad input
   * - sign-off command with ``--release``
     - 42 min 37 s
     - DRC 2,556 s of it, on 590 rules
   * - total
     - 58 min 25 s
     -

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1597 1597 1597 1598 83 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 62.9 %, clk insertion 2.337 ns skew 0.312 ns, axi_clk insertion 2.346 ns skew 0.159 ns (extracted parasitics)
   PASS layout fast: utilization 62.9 %, clk insertion 1.008 ns skew 0.129 ns, axi_clk insertion 0.977 ns skew 0.056 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1404 cells, 35 layers, 0 of them on 134)
   PASS clock slew: no set_max_transition -clock_path in 4 SDC files, so no clock-pin slew check is needed
   PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire
   PASS margins func/slow: every pin at least 5.0% under its slew and capacitance limit
   PASS margins func/typ: every pin at least 5.0% under its slew and capacitance limit
   PASS margins func/fast: every pin at least 5.0% under its slew and capacitance limit
   PASS margins shift/slow: every pin at least 5.0% under its slew and capacitance limit
   PASS margins shift/typ: every pin at least 5.0% under its slew and capacitance limit
   PASS margins shift/fast: every pin at least 5.0% under its slew and capacitance limit
   own-checks-selftest: every check failed on its bad input

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  corners      12 of 12 items passed, 158 s
   PASS  slack        39 of 39 items passed, 163 s
   PASS  crossings    6 of 6 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  exceptions   3 of 3 items passed, 299 s
   PASS  clocks       16 of 16 items passed, 299 s
   PASS  constrained  19 of 19 items passed, 300 s
   PASS  sdc          21 of 21 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  macros       15 of 15 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   PASS  power        4 of 4 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  routing      6 of 6 items passed, 2000 s
   PASS  ir           2 of 2 items passed, 2121 s
   PASS  rtl          6 of 6 items passed, 2150 s
   PASS  lvs          12 of 12 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 2556 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS biarritz_seq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release goals held: ingress throughput 7,485 Mbit/s (at least 7,400), buffer read latency 5 cycles (at most 5) and die area 3.954e+06 um2 (at most 3.954e+06). The record check found every figure of ``runs/signoff.csv`` and each within its tolerance. Beyond the record, 28 figures of the report were compared with those that r47's ``--record`` sign-off printed before this run emptied its folder (power by kind, clock power, hold and setup at each corner and mode, IR drop, coverage, mutant scores, wire, vias, utilisation, clock-pin slew, cell counts): all equal, except ``rtl_simulation_s``, the time that the RTL simulation took (6.337 s in r47, 9.897 s here, beside the CI rehearsal). So the block draws 64.94 mW with 23.92 mW in the clock tree, setup is +0.118 ns, hold +0.030 ns at the fast corner, and the figures in :doc:`r47_core_reset_build` stand for the release.

With the release bars the command ran 590 of the kit's DRC rules and left out its extra rules, as it does for a release of over 10,000 cells. r47's ``--record`` sign-off ran all 862 rules on the same GDS and found no marker. As in every run, the SRAM macros are black boxes to DRC and LVS, and density was not checked. The mutant check keeps the five survivors named in r47's record (27 of 30 and 18 of 20 caught); the axi_slave, chunk-buffer, parser and window unit benches kill them (specification, Verification).
