r40: release 1.0.1
==================

The run with the release bars for release 1.0.1: ``make signoff SIGNOFF_ARGS=--release`` on commit 2a8ed8a, in run r39's clone and build folder at 15 threads, 22:11:49 to 23:13:13 UTC on 27 December 2026. It gave SIGNOFF PASS with the release bars applied: 30 checks passed (the release goals and the comparison with the record among them), four not applicable as in every run of this block, and nothing pending. Every own check and every self-test passed.

Run r39 built the release (record :doc:`r39_release_build`), and its ``--record`` sign-off wrote ``runs/signoff.csv``, committed as 421f35b. The clone of r39 was at 316c323 and was fast-forwarded to 2a8ed8a, the head of the branch, before this run. Between the two commits only ``runs/signoff.csv`` (r39's record), the README, the specification, the integration notes and run records changed, and no stage of the flow reads them. Make found every stage's inputs unchanged by digest and redid none: the log has no ``inputs changed`` line, and its first line is the hand-off target's pin check on the views that r39 wrote. The model arc check and the corner check then ran again on those views, followed by the own checks, their self-tests and the sign-off command.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - hand-off pin check, model arc check and corner check
     - 5 min 11 s
     - 12 views; 36 arcs within 0.002 ns; 42 figures a corner within 0.010 ns at each corner
   * - own checks
     - 6 min 43 s
     - every check passed
   * - own-check self-tests
     - 5 min 55 s
     - every check failed on its bad input
   * - sign-off command with ``--release``
     - 43 min 25 s
     - DRC 2,604 s of it, on 590 rules
   * - total
     - 61 min 24 s
     -

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1598 1597 1597 1598 82 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 66.6 %, clk insertion 2.423 ns skew 0.336 ns, axi_clk insertion 2.304 ns skew 0.106 ns (extracted parasitics)
   PASS layout fast: utilization 66.6 %, clk insertion 1.072 ns skew 0.170 ns, axi_clk insertion 0.976 ns skew 0.052 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1402 cells, 35 layers, 0 of them on 134)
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

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  crossings    5 of 5 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  macros       15 of 15 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  sdc          21 of 21 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 1249 s
   PASS  power        4 of 4 items passed, 1998 s
   PASS  routing      6 of 6 items passed, 2092 s
   PASS  rtl          6 of 6 items passed, 2250 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  lvs          12 of 12 items passed, 2473 s
   PASS  drc          3 of 3 items passed, 2604 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS biarritz_seq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release goals, as the command reported them: ingress throughput 7,485 Mbit/s (at least 7,400), buffer read latency 5 cycles (at most 5) and die area 3.954e+06 um2 (at most 3.954e+06). The record check found no figure missing from ``runs/signoff.csv`` and every recorded figure within its tolerance.

All 105 figures of the report equal those of r39's sign-off but one, ``rtl_simulation_s``, the time that the RTL simulation took (5.392 s in r39, 6.328 s here). So setup is +0.141 ns, hold +0.100 ns at the slow corner in the functional mode, power 91.66 mW with 50.73 mW in the clock tree, and the figures in :doc:`r39_release_build` stand for the release.

With the release bars the command ran 590 of the kit's DRC rules and left out its extra rules, as it does for a release of over 10,000 cells (its note: "the kit's extra rules were not run: this is a release of over 10,000 cells"). r39's ``--record`` sign-off ran all 862 rules on the same GDS and found no marker. As in every run, the SRAM macros are black boxes to DRC and LVS, and density was not checked.
