r07: frozen RTL through the clock tree, overflow at one gcell
=============================================================

Commit b846ca0 (the RTL freeze) with the flow of 96a985c, ``make finish FLOW_WORK=build/flow_r07`` at 8 threads. The outline measured here, core 2,488.32 x 1,553.58 um at 56%, is the one fixed at the freeze.

After the tree and its repair the block nearly met timing at both corners (``flow/report_stage.tcl``, placement parasitics)::

   report_stage: 4_cts slow setup WNS -0.012 ns TNS -0.02 ns, fast hold WNS 0.028 ns TNS 0.00 ns
   report_stage: setup   -0.012 ns  u_window.w1_ctx_hot[16]$_DFF_PN0_/Q -> u_window.w2_view[7]$_DFF_PN0_/D

The egress gates are gone from the list, and the window's W2 paths met with the useful skew of 0.28 and 0.16 ns. Repair added 1,108 hold cells, and the tree has 4,217 cells.

Global routing with the platform's 5% reserve ended its 30 iterations with an overflow of 6 in one gcell, the same corner as in r05, and stopped::

   Metal2          564606        198715           35.20%             0 /  2 /  2
   Metal4          569255         46643            8.19%             0 /  4 /  4
   Total          2767648        673920           24.35%             0 /  6 /  6
   comment: capacity:12 usage:18 overflow:6
   bbox = (1540.8000, 576.0000) - (1548.0000, 583.2000) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The gcell lies where the 20 um channel between the link SRAM and bank 1 leaves the link SRAM's lower corner, and its nets are bank 2's read data, bank 1's transport registers, the assembler's write data and a hold-register clock of bank 3. That channel is the only way between the bands east of the west opening, and the gcell that straddles the macro edge has 12 vertical tracks. The channel is 40 um wide from 42ce712 on, which costs the west opening 20 um.

Not run: detailed routing, GDS, sign-off.

.. image:: r07_cts.png
