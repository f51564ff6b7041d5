r42: release 1.1's tree from an empty folder, stopped in the repair stage
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 2d91058 with an empty build folder, at 15 threads, from 23:51:30 to 01:26:59 UTC (27 to 28 December 2026), beside trial r41's routed trial until 00:17 and a CI rehearsal at the lowest priority from 00:17 to 01:08. It was the first full run of the clock tree of release 1.1 (specification, Clock tree; trial r41). It stopped in the third repair round, so there is no final database, no hand-off and no sign-off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan, placement
     - 7 min 59 s
     -
   * - clock tree
     - 6 min 12 s
     - 2,296 leaf buffers, 2,023 gate copies, 1,875 delay cells, as in trial r41's attempt C
   * - global route
     - 6 min 2 s
     - setup -0.120 ns on 7 endpoints and hold +0.031 ns after its repair, as in attempt C
   * - detailed route and its antenna rounds
     - 47 min 14 s
     - 56,752 violations after the first pass (r39: about 63,000), 0 at the end; r39 took 65 min
   * - repair rounds
     - 28 min until the stop
     - two rounds, and the third stopped

The tree stage and the global route gave the lines of trial r41's attempt C, which ran the same design at 8 threads, and the project's layout probe on r42's global-route database gave C's figures to the picosecond (skew 0.230 ns, insertion 2.561 ns, SRAM spread 0.159 ns at the slow corner, clock power 24.777 mW by ``make clock-power-stage``).

Repair rounds
-------------

::

   eco: 0 slow setup WNS -0.089 ns TNS -0.65 ns, hold WNS -0.239 ns slow, -0.129 ns fast
   eco: 0 slew violations 38, capacitance 16, clock pins over 0.210 ns 0
   eco: 0 clk skew 0.360 ns over 10781 balanced registers, slow corner with derates
   eco: trunk drivers sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8, 0.314 ns, were sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16, 0.360 ns
   eco: 4 upper tree cells resized, skew or SRAM spread 0.269 ns
   eco: 5 leaf cells resized, skew or SRAM spread 0.235 ns
   eco: 1 slow setup WNS -0.030 ns TNS -0.07 ns, hold WNS 0.061 ns slow, -0.016 ns fast
   eco: 1 clk skew 0.317 ns over 10781 balanced registers, slow corner with derates
   eco: round 2, 46 nets touched, 25 of their wires taken up
   eco: 2 slow setup WNS -0.165 ns TNS -0.76 ns, hold WNS -0.031 ns slow, -0.110 ns fast
   eco: 2 clk skew 0.677 ns over 10781 balanced registers, slow corner with derates
   Error: eco.tcl, 1029 invalid command name "NULL"

The first round repaired the timing and electrical misses (64 drive, 7 setup and 45 hold points) and sized the three trunk drivers down to ``buf_8``. The second round changed no clock net, yet the next session read 0.677 ns of skew. Every register behind the north trunk buffer came 0.336 to 0.347 ns later than after round 1, and those of band B moved by -0.031 to +0.002 ns. The trunk net between the channel's mouths (``clknet_clkbuf_trunk_south``) had grown from 66 to 229 fF and from 586 to 1,697 ohms at the slow corner. Its guides in the round-2 database run up to x = 2,412 um on Metal5 and back down Metal4, 870 um east of the channel, where the router's own guides (``5_2_eco_0.odb``) were nine boxes along the channel at x = 1,541 to 1,548 um. Every round routes the trunk nets again (specification, Repair estimates). The round's global router, which does not count the kept wires, made this detour, and its log shows it running extra iterations to remove overflow. The round also put three antenna diodes on the root net.

The third round then set out to repair the hold misses that the late band caused, and stopped at its fourth hold endpoint: ``hold_points`` reads the endpoint's instance pin, and an output port has none.

Fixes, tried in trial r43 on this run's router database:

- The trunk nets keep the guides of the flow's global route in every round, and only their wires are made again (``flow/eco.tcl``, ``rule_guides``).
- A hold endpoint at an output port is reported and left to its budget.

What was not reached: the fill and finish steps, the hand-off views, the own checks and the sign-off command.
