r27: clock rounds tried on run r25's routed database
=====================================================

A trial of the repair stage's clock rounds (``flow/eco.tcl``, commit 612ccdb) on the router's database of run r25 (``5_2_routed.odb``, before any repair round), in a scratch folder, one OpenROAD session a round at 4 threads, beside run r26's detailed routing. The script was the working tree between commits 2ecd095 and 612ccdb: round 1 ran an earlier form of the leaf delays, which read each leaf's arrival after the changes made ahead of its neighbours; round 2 ran the form that 612ccdb commits, which reads every arrival from the extraction before it changes anything and makes a chain again where it lies outside the window. Round 3, the first point round, was stopped by hand after its extraction, since point rounds were not what the trial was for.

Where the skew comes from
-------------------------

Run r25's tree, read at the slow corner without derates, on the placement estimate after the tree stage (``4_cts.odb``), on the global-route estimate (``5_1_grt.odb``) and on the final layout with the hand-off SPEF (capacitance as extracted, not raised by 12%), with a scratch script that lists each balanced register's arrival and its leaf driver:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Earliest leaf
     - Latest leaf
     - Spread
     - Leaf stage (driver input to register), 5% to 95%
   * - placement estimate, after the tree stage
     - 2.110 ns
     - 2.315 ns
     - 0.205 ns
     - 0.144 to 0.256 ns
   * - global-route estimate
     - 1.989 ns
     - 2.290 ns
     - 0.301 ns
     - 0.151 to 0.270 ns
   * - extracted, final layout
     - 1.575 ns
     - 1.940 ns
     - 0.365 ns
     - 0.142 to 0.251 ns

The final layout's 122 registers behind a ``buf_8`` of their own (1.95 to 2.21 ns) are left out of the last row. Over 4,721 leaves the latest register's arrival on the global-route estimate correlated with the extracted one at 0.87 (the difference's standard deviation 0.036 ns), and on the placement estimate at 0.69 (0.051 ns). The arrivals at the leaf drivers' inputs spread over 0.41 ns once extracted, so the spread comes from the buffer levels above the leaves as much as from the leaf nets. Balancing again on the global-route estimate would leave an error of about that 0.036 ns deviation on every leaf; the trial balances on the extraction itself.

Rounds
------

The rounds' own figures, at the slow corner with the SDC's derates and the capacitance read 14% high (about 7% wider than the layout check reads skew)::

   eco: 0 slow setup WNS -0.098 ns TNS -0.57 ns, hold WNS -0.153 ns slow, -0.100 ns fast
   eco: 0 slew violations 24, capacitance 16, clock pins over 0.210 ns 113
   eco: 0 clk skew 0.364 ns over 10781 balanced registers at the slow corner, with derates
   eco: 1024 leaves delayed with 1024 cells, window 1.827 to 2.087 ns
   eco: 39 leaves split
   eco: round 1, 1834 nets touched, 771 of their wires taken up
   eco: 1 slow setup WNS -0.147 ns TNS -2.04 ns, hold WNS -0.033 ns slow, -0.023 ns fast
   eco: 1 slew violations 24, capacitance 17, clock pins over 0.210 ns 14
   eco: 1 clk skew 0.506 ns over 10781 balanced registers at the slow corner, with derates
   eco: 253 leaves delayed again with 240 cells, 18 cells taken out, window 1.898 to 2.158 ns
   eco: 5 leaves split
   eco: round 2, 444 nets touched, 199 of their wires taken up
   eco: 2 slow setup WNS -0.138 ns TNS -1.90 ns, hold WNS -0.017 ns slow, -0.023 ns fast
   eco: 2 slew violations 24, capacitance 17, clock pins over 0.210 ns 0
   eco: 2 clk skew 0.297 ns over 10781 balanced registers at the slow corner, with derates

The detailed router started round 1 from 3,907 violations and round 2 from 945, and ended each at 0 after antenna repair. Round 1 took 32 minutes and round 2 26 minutes, at 4 threads beside another run.

After round 1 the skew read wider than before (0.506 ns). Its earliest registers were the leaves that it had split, which it leaves to the next round (a split leaf's copy and its driver both lose load and come early: 1.626 and 1.661 ns, read without derates), and its latest were leaves whose chains came out long, since each chain was sized on arrivals that the changes ahead of neighbouring leaves had moved. Round 2 delayed the split leaves, made 18 chains again, and brought the skew to 0.297 ns, under the round's limit of 0.30 ns, and every clock pin under the slew limit. Setup lost 40 ps and hold gained 136 ps at the slow corner; the point rounds after are there to repair both.

Not measured in the trial: the layout check's own reading, the fast corner, and sign-off. Run r28 carries the committed rounds through the whole flow.
