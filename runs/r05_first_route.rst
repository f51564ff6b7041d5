r05: first pass through the flow, stopped in global routing
===========================================================

Commit e91c6f0 (egress qualifiers reset, chains ending on a flop with a reset), ``make finish`` at 8 threads from synthesis. The run reached global routing and failed there.

Placement and clock tree
------------------------

Placed again, the block came out worse than in r03 (-0.704 ns against -0.359 ns), on the same W2 update paths of the window::

   report_place: slow setup WNS -0.704 ns (-8.2% of the period), TNS -10.82 ns, fast hold WNS -0.283 ns
   report_place:   -0.704 ns  u_window.w2_match_copy[2]$_DFF_PN0_/Q -> u_window.bypass_view[41]$_DFF_PN0_/D

After the tree and its repair (``flow/report_stage.tcl``, placement parasitics) the worst paths were the egress entry gates, and then the window::

   report_stage: 4_cts slow setup WNS -0.374 ns TNS -7.46 ns, fast hold WNS 0.008 ns TNS 0.00 ns
   report_stage: setup   -0.374 ns  out_ready -> u_egress.g_out[6].u_gate.u_cell/GATE
   report_stage: setup   -0.338 ns  u_window.w2_match_copy[2]$_DFF_PN0_/Q -> u_window.w3_state[1]$_DFF_PN0_/D

``out_ready`` arrives 4.3 ns into the cycle and decided, through the direct path of the output FIFO, whether a beat was written into an entry, so it reached the enables of all eight entry gates, which are clocked ahead of their registers. The bypass select of the window drove every bit of the view ahead of the 64-bit walk.

Global routing
--------------

Global routing, with adjustments of 0.2, 0.2 and 0.1, ended its 30 iterations with an overflow of 48, and two gcells were still over after them. Both lie where the channel between the link SRAM and banks 1 and 2 meets the channel between the banks (x 1,541 to 1,555 um, y 576 to 583 um), and carry the assembler's write data, bank read data and the banks' hold-register clocks between the two logic bands::

   violation type: Vertical congestion
       srcs: net:u_assembler.wr_data\[15\] ... net:u_buffer.bank_rdata\[134\] ... net:clknet_4_7_0_u_buffer.g_bank\[3\].hold_clk ...
       comment: capacity:25 usage:26 overflow:1

The repair that follows inserted 391 buffers and the incremental route then stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Fixes
-----

- RTL (58529dc): every beat is written into the free FIFO entry, whether it also goes straight to the pins or not, so the entry gates no longer wait for ``out_ready``. The window works out the increment and both walks for the bypassed and the registered view and selects the results afterwards.
- Routing: r06 tried to lift the reserve over the placement blockages only, which broke the router's capacities, so the reserve went down to the platform's 5% on every layer instead (``flow/grt_setup.tcl``).

Not run: detailed routing, GDS, sign-off. The run is not continued, since the next ones carry the RTL fixes.

.. image:: r05_cts.png
