r28: clock rounds from r26's routed database to the sign-off verdict
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 612ccdb in a copy of run r26's build folder, at 15 threads, with nothing else beside it until 22:00 UTC. Commit 612ccdb changes only the repair stage, so every stage digest up to detailed routing matched r26's, make reused those stages, and the run began with the repair rounds on r26's router database. Together r26 and r28 are one pass of the flow from an empty folder, in two folders and at two commits whose earlier stages are the same. Beside it ran, from 21:49 UTC, scratch timing sessions at 1 thread, the trial r29 at 6 threads from 21:59, a check of the SRAM output fix at 4 threads from 22:46, and a trial of the tree stage at 15 threads from 23:03.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - stages up to detailed routing
     - 1 h 29 min 11 s
     - run r26
   * - repair round 1 (clock)
     - 25 min 2 s
     - 2,649 leaves delayed, one cell each
   * - repair rounds 2 to 5 (points)
     - 12 min 29 s, 14 min 3 s, 7 min 3 s, 5 min 58 s
     - the fifth changed nothing
   * - last extraction of the stage
     - 1 min 14 s
     - no round due
   * - fill cells, route report, finish and GDS
     - 5 min 3 s
     -
   * - hand-off views and the model arc check
     - 5 min 50 s
     -
   * - own checks and their self-tests
     - 7 min 15 s
     -
   * - sign-off command
     - 1 h 18 min 11 s
     - the DRC deck ended last, at 1 h 18 min

Repair rounds
-------------

::

   eco: 0 slow setup WNS -0.050 ns TNS -0.08 ns, hold WNS -0.084 ns slow, -0.076 ns fast
   eco: 0 slew violations 23, capacitance 14, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.436 ns over 10781 balanced registers at the slow corner, with derates
   eco: 2649 leaves delayed again with 2649 cells, 0 cells taken out, window 2.031 to 2.291 ns
   eco: 1 slow setup WNS -0.323 ns TNS -2.47 ns, hold WNS -0.084 ns slow, -0.076 ns fast
   eco: 1 clk skew 0.693 ns over 10781 balanced registers at the slow corner, with derates
   eco: 2 slow setup WNS -0.070 ns TNS -0.21 ns, hold WNS 0.017 ns slow, -0.009 ns fast
   eco: 3 slow setup WNS 0.033 ns TNS 0.00 ns, hold WNS 0.017 ns slow, 0.003 ns fast
   eco: 4 slow setup WNS 0.063 ns TNS 0.00 ns, hold WNS 0.017 ns slow, 0.003 ns fast
   eco: 5 slew violations 0, capacitance 5, clock pins over 0.210 ns 0
   eco: 5 clk skew 0.704 ns over 10781 balanced registers at the slow corner, with derates

The clock round made the skew worse, and since it had not gained, the stage went on to point rounds instead of a second clock round. A listing of every balanced register's arrival before and after the round (scratch timing sessions at the slow corner without derates, on the rounds' own SPEF) shows why:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Count
     - Later after the round, mean
     - Range
   * - with a new cell ahead
     - 2,649
     - 0.278 ns
     - 0.125 to 0.706 ns
   * - without
     - 3,968
     - 0.046 ns
     - 0.002 to 0.123 ns

Against the arrivals that the round had sized its cells for, the delayed leaves came out 0.115 ns late on average and up to 0.526 ns. The cells had been legalized among the locked cells a median 14.4 um from their leaf, 103 um at the 90th percentile and up to 185 um, and the error followed that distance: 0.07 ns on average within 15 um and 0.195 ns beyond 40 um. The five capacitance misses left at the end were SRAM data outputs, which the point rounds did not buffer.

Commit f4fdecf takes the clock rounds out and buffers an SRAM output beside the macro edge; on this run's last repair database one such round cleared the five misses with setup and hold as they were (+0.063 ns, +0.003 ns at the fast corner).

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1598 1597 1597 1598 82 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   layout: clk at slow, 10781 balanced register pins, insertion min 1.634 mean 2.074 max 2.588 ns, skew 0.658 ns
   layout: clk u_window.u_w3_gate.u_cell, 362 pins, offset +0.087 ns against +0.250 ns, spread 0.231 ns
   layout: clk u_window.u_stage_gate.u_cell, 38 pins, offset -0.014 ns against +0.150 ns, spread 0.074 ns
   layout: clk sram, 12 pins, offset -0.347 ns against -0.250 ns, spread 0.187 ns
   layout: axi_clk at slow, 82 balanced register pins, insertion min 2.199 mean 2.253 max 2.300 ns, skew 0.102 ns
   layout: clk at fast, 10781 balanced register pins, insertion min 0.715 mean 0.899 max 1.080 ns, skew 0.268 ns

The four-state check passes, so the scan chains' new ends (975fb56) fixed ``scan_out[3]``. The layout check fails at the slow corner on insertion (2.588 ns), skew (0.658 ns) and the W3 and stage offsets, and at the fast corner on the two offsets: the delayed leaves raised the balanced registers' mean by about 0.13 ns (read without derates on the rounds' own extraction), and the offsets are measured from it. Utilization is 67.0% (r25: 64.2%). Withdrawn macro, TopMetal2, clock-slew and scan checks pass, and every self-test fails on its planted fault.

Sign-off
--------

::

   FAIL  electrical   13 of 19 items passed, 118 s
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_links.u_link.u_sram/A_DOUT[0] 81.27 fF (at most 64), u_links.u_link.u_sram/A_DOUT[1] 71.83 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_links.u_link.u_sram/A_DOUT[0] 73.02 fF (at most 64)
   PASS  slack        39 of 39 items passed, 127 s
   PASS  routing      6 of 6 items passed, 1872 s
   PASS  lvs          12 of 12 items passed, 2180 s
   PASS  drc          3 of 3 items passed, 4689 s
   SIGNOFF FAIL biarritz_seq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
   * - setup, slow corner
     - +0.129 ns
     - +0.123 ns (``u_window.w2_match_copy[2]`` to ``u_window.bypass_view[43]``)
   * - hold, fast and slow corners
     - +0.0023 ns, +0.051 ns
     - +0.0029 ns, +0.021 ns
   * - clock-pin slew, typical
     - 130.4 ps
     - 101.3 ps
   * - power on the workload, typical (clock tree)
     - 76.1 mW (35.6 mW)
     - 100.5 mW (59.7 mW)
   * - cell area, utilization
     - 1.302 mm2, 64.2%
     - 1.409 mm2, 67.0%
   * - IR drop, typical
     - 0.038%
     - 0.060%

The only miss is the SRAM outputs' capacitance (five pins at the slow corner, one at the others), which commit f4fdecf repairs. The tree costs 24 mW more than r25's: 6,008 gate copies against 4,170, and the clock round's 2,649 cells. ``runs/signoff.csv`` keeps run r25's figures, since r28 did not sign off.

.. image:: r28_route.png
