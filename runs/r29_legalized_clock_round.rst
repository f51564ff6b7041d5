r29: clock rounds with the cells legalized before sizing
=========================================================

A trial on run r26's router database (``5_2_routed.odb``), in a scratch folder at 6 threads beside run r28's last repair rounds and sign-off, with a working-tree form of the clock rounds between commits 612ccdb and f4fdecf. After r28 (cells 0.07 to 0.5 ns later than sized, the error growing with the distance at which they were legalized), this form put a ``buf_4`` ahead of each leaf to be delayed, legalized the new cells, and only then sized each one where it stood. It read each leaf's arrival as the extracted arrival at the input of the driver upstream plus the estimated time from there, so that the estimate of the upstream net to the cell's real place was counted. The gate that had stopped r28 after one clock round was dropped, so a second clock round followed.

::

   eco: 0 clk skew 0.436 ns over 10781 balanced registers at the slow corner, with derates
   eco: 2649 leaves delayed again with 2649 cells, 0 cells taken out, window 2.031 to 2.291 ns
   eco: 1 slow setup WNS -0.311 ns TNS -4.38 ns, hold WNS -0.084 ns slow, -0.076 ns fast
   eco: 1 clk skew 0.738 ns over 10781 balanced registers at the slow corner, with derates
   eco: 954 leaves delayed again with 954 cells, 582 cells taken out, window 2.107 to 2.367 ns
   eco: 2 slow setup WNS -0.310 ns TNS -4.22 ns, hold WNS -0.085 ns slow, -0.076 ns fast
   eco: 2 clk skew 0.631 ns over 10781 balanced registers at the slow corner, with derates

The legalizer put the cells exactly where it had put r28's (median 14.4 um, up to 184.8 um from the leaf), and the delayed leaves came out 0.165 ns later than sized on average, 0.110 ns within 5 um and 0.253 ns beyond 40 um, so reading the upstream net's estimate made the sizing worse, not better. The leaves without a cell came 0.066 ns later. The second round moved the window up with them (2.107 to 2.367 ns against 2.031 to 2.291 ns) and left 0.631 ns. The trial was stopped there, and commit f4fdecf takes the clock rounds out.

What the two trials show is that a leaf delayed after routing comes out 0.07 to 0.11 ns later than the repair session sized it even where its new cell sits within 5 um of it, and that the leaves left alone moved 0.05 to 0.07 ns later too once the changed clock nets were routed again. A fix in the routed tree would have to keep every upstream net as routed, for example by swapping the masters of cells already in the tree; the tree stage itself is the better place for the balance.
