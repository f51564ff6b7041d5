r37: repair rounds with hold and electrical margins and the trunk's rule kept
============================================================================

A series of trials of the repair stage on run r34's router database (``5_2_routed.odb``, copied into scratch folders), at 8 and then 6 threads, with the fill and finish steps after it and the sign-off command's ``slack``, ``electrical``, ``clocks``, ``routing`` and ``antenna`` checks and the project's layout and trunk checks on the result. Each form of ``flow/eco.tcl`` was run from the same database, so the rounds differ only by the script. The last form is commit 44cc692.

Causes
------

Release 1.0 met hold at the fast corner by 2.4 ps and left an SRAM address pin 0.45% under its slew limit and an SRAM output 1.5% under its capacitance limit. The rounds collected only hold endpoints below zero (``-slack_max 0``) and only pins over a limit, so an endpoint at +0.002 ns or a pin at 99.5% of its limit was never taken up. The same database, timed as sign-off reads it, has 16 pins less than 5% under a limit at the slow corner, nine of them SRAM pins and four on standard cells near their 2.51 ns slew limit (``make check-margins`` on r34's final files)::

   FAIL margins func/slow: u_assembler.u_desc.u_sram/A_ADDR[7] slew 0.5925 of 0.5952 (0.5% under)
   FAIL margins func/slow: u_window.u_bitmap_lo.u_sram/A_DOUT[10] capacitance 0.06301 of 0.064 (1.5% under)
   FAIL margins func/slow: u_queues.queue_link_wr_valid$_DFFE_PN0P_/Q capacitance 0.2939 of 0.3 (2.0% under)
   FAIL margins func/slow: 16 pins less than 5.0% under a slew or capacitance limit

The rounds also took the non-default rule off every net that had one, so the trunk crossed the SRAM rows at single width. The new trunk check fails on r34's final database, and passes on its router database, which still has the rule::

   trunk rule: clknet_clkbuf_trunk_north rule none, 0 of 36 segments at double width, 0.0 of 1717.4 um
   FAIL trunk rule: 6 faults on the clock trunk in .../build34/.../6_final.odb

   trunk rule: clknet_clkbuf_trunk_north rule clock_trunk, 71 of 73 segments at double width, 1746.3 of 1749.0 um
   PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire

Attempts
--------

a. Hold endpoints below 30 ps, pins within 7% of a limit, and the rule left on the trunk nets, which are routed again with it in every round. The router routed the trunk at double width with no DRT-0206, but a hold buffer ahead of an SRAM pin went to the macro's origin: 0.35 to 1.2 ns of hold on SRAM data inputs, and 1.0 to 2.0 ns of slew there, which the next round buffered again. Stopped in round 3.
b. Every buffer at an SRAM pin 2 um outside the macro edge nearest the pin. Two rounds, then sign-off read setup +0.144 ns and no pin within 9% of a slew or 17% of a capacitance limit, but hold +0.0158 ns at the fast corner on ``scan_in[3]`` to ``u_assembler.context_state[951]$_DFF_PN0_/SCD``, an endpoint that the rounds read at +0.066 ns. The rounds timed the ports with the constraints that the global route wrote, whose reference registers were chosen on the tree's placement estimates (0.923 ns of clock latency at the fast corner), where sign-off reads the SDC over its extraction.
c. The SDC read over the extraction in every round, and the two trunk drivers sized in round 1. Sign-off read setup +0.124 ns, hold +0.030 ns at the fast corner in both modes, slew 0.5414 of 0.5952 ns and capacitance 52.5 of 64 fF at the closest pins. The layout check failed on skew by 1 ps.
d. Band B's top buffer sized with the trunk drivers (commit 9a79913). The first round chose ``buf_16``, ``buf_8`` and ``buf_8`` for the south trunk driver, the north trunk driver and band B's top buffer (0.353 ns in the session), and the layout check passed at both corners with skew 0.345 ns at the slow corner.
e. The upper tree cells and the extreme leaves resized after the trunk (commit 44cc692). One tree cell (``clkbuf_south_4_977``, ``buf_16`` to ``buf_8``) and one leaf delay cell changed, for 0.345 ns in the session against d's 0.353 ns, and 0.357 ns after round 1's routing against d's 0.363 ns. The trial was stopped in its second round, since run r39, which took the same router database into the same script at 15 threads, repeated its first round figure for figure and ended at a skew of 0.336 ns (run record r39).

The trunk at double width
-------------------------

With the rule kept, the tree is no longer balanced. Timed on their own extractions at the slow corner without derates, r34's router database (trunk at double width) and its final database (trunk at single width, the same tree otherwise) differ by branch:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Router database, double width
     - Final database, single width
     - Difference
   * - band A, behind ``clkbuf_trunk_north`` (7,943)
     - mean 2.051 ns
     - mean 2.083 ns
     - -0.033 ns (-0.046 to -0.020)
   * - band B, behind ``clkbuf_south_top`` (3,250)
     - mean 2.103 ns
     - mean 2.088 ns
     - +0.015 ns (+0.004 to +0.026)

The layout check read skew 0.383 ns and an SRAM spread of 0.377 ns on the router database, against 0.334 and 0.327 ns at single width. The tree stage balances on global-route estimates, which count the trunk at single width. The first round therefore sizes the trunk drivers on the extraction, masters only:

::

   eco: trunk sg13g2_buf_16 and sg13g2_buf_16, skew or SRAM spread 0.399 ns
   eco: trunk sg13g2_buf_8 and sg13g2_buf_16, skew or SRAM spread 0.360 ns
   eco: trunk sg13g2_buf_4 and sg13g2_buf_8, skew or SRAM spread 0.532 ns
   eco: trunk drivers sg13g2_buf_8 sg13g2_buf_16, 0.360 ns, were sg13g2_buf_16 sg13g2_buf_16, 0.399 ns

As the repair session reads it (derates kept, slow capacitance 14% high), skew then moved by up to 0.02 ns from round to round as the trunk was routed again, and attempt c ended at 0.376 ns in the session and 0.351 ns in the layout check. The remaining spread is the leaves' own: on c's final layout the balanced registers spread over 0.351 ns, and over 0.306 ns without the earliest and latest 0.2%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (release 1.0)
     - b
     - c
     - d
   * - setup WNS, slow
     - +0.163 ns
     - +0.144 ns
     - +0.124 ns
     - not run
   * - hold WNS, fast, func and shift
     - +0.0024, +0.0219 ns
     - +0.0158, +0.0158 ns
     - +0.0302, +0.0302 ns
     - not run
   * - hold WNS, typical and slow, func
     - +0.024, +0.069 ns
     - +0.047, +0.083 ns
     - +0.048, +0.084 ns
     - not run
   * - closest slew, slow
     - 0.5925 of 0.5952 ns
     - 0.5412 of 0.5952 ns
     - 0.5414 of 0.5952 ns
     - not run
   * - closest capacitance, slow
     - 63.01 of 64 fF
     - 52.52 of 64 fF
     - 52.51 of 64 fF
     - not run
   * - layout check, slow: skew, SRAM spread
     - 0.334, 0.327 ns
     - not run
     - 0.351 (fail), 0.275 ns
     - 0.345, 0.297 ns
   * - trunk rule
     - fails
     - not run
     - passes
     - passes
   * - repair rounds
     - 3
     - 2
     - 2
     - 2

Not checked in these trials: DRC, LVS, power, IR drop, the hand-off and the other own checks. The decap fill of run r35 was not in these folders.
