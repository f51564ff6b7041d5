r04: clock tree trials on the placed database
=============================================

Commit eb94fb6 placed again with ``test_mode`` held at 0 in the flow SDC (committed in 3059e1d), then the clock-tree stage run four times on that placement while its hook was written. The numbers below are from ``flow/report_stage.tcl`` (placement parasitics, both corners in one session) and the flow's repair log, at 8 threads. Global routing was tried on the last tree.

First tree
----------

The stock tree (cluster size 8, a buffer every 100 um) reached the registers after 2.5 to 3.8 ns at the slow corner. Before any repair, two things stood out::

   0* | ... | -2.149 | ... | u_window.g_context[0].u_context_gate.u_cell/SCE
   [INFO RSZ-0046] Found 1654 endpoints with hold violations.
        0 | ... | -2.080 | -492.653 | u_csr.gap_timeout[22]$_DFF_PN0_/D

The first is ``test_mode`` timed at 117 MHz into the test pin of every clock gate. No mode has that path (the pin is 0 in ``func`` and 1 in ``shift``), so the flow SDC now holds it at 0. The second is every crossing between ``s_axi_aclk`` and ``clk``. The tree builder balances each clock alone, and the AXI tree, with a few hundred sinks, arrived at 0.83 ns against 3.13 ns for the core tree. The hook now puts buffers ahead of the AXI root until the two mean arrivals agree (19 of ``sg13g2_buf_4`` here).

With both fixes the repair ended at -0.346 ns. The worst path was ``u_links.init_done`` to the link SRAM's address, which had collected four hold delay cells (0.7 ns each at the slow corner), because the builder had hung five balancing buffers in front of each SRAM clock pin and so clocked the SRAMs 0.3 ns after the registers.

SRAM pins and buffer distance
-----------------------------

The hook now moves each SRAM clock pin up past its chain of balancing buffers (67 buffers removed), so the SRAMs are clocked ahead of the registers. Their read path into the wrapper's output register gains, and their input paths have slack to spare. A buffer every 200 um in place of 100 um took the mean arrival from 3.09 to 2.89 ns and 5,058 clock cells down to 4,415. Hold delay cells fell from 2,074 to 966.

What was left was the window's W2 update into the W3 registers and the first-zero stage, whose clock gates' branches came out 0.36 ns shorter than the launching registers'. The W3 registers have 0.46 ns to spare on their way to the bitmap write and the first-zero stage 0.17 ns to the assembler, so the hook delays those two branches by 0.25 and 0.12 ns (three and two buffers, measured at a register behind each gate).

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Hold cells
     - Clock cells
   * - stock, AXI balanced
     - -0.346 / -9.81
     - +0.009
     - 2,074
     - 4,858
   * - SRAM pins lifted, 200 um
     - -0.254 / -2.43
     - +0.026
     - 966
     - 4,236
   * - and useful skew in the window
     - -0.074 / -0.12
     - +0.026
     - about 1,000
     - 4,241

Removing the 93 ``rebuffer`` cells that repair had strung along the window paths made the slack worse (-0.346 to -0.529 ns), so they stay.

Global routing
--------------

With layer adjustments of 0.65, 0.5 and 0.15 (Metal2, Metal3, above) the router was still removing overflow after 20 extra iterations of about a minute each, and was stopped. With 0.2, 0.2 and 0.1 and no repair it ended with a total overflow of 153 in 95 gcells, at 28% usage:

.. code-block:: text

   Metal2          480115        187509           39.06%             0 /  2 / 18
   Metal3          680779        319768           46.97%             3 /  0 / 40
   Metal4          529882         57523           10.86%             0 /  6 / 78
   Metal5          740372        104423           14.10%             1 /  0 / 17

Most of those gcells have no capacity at all and lie where the link SRAM, bank 1 and bank 2 meet (x 1,500 to 1,600 um, y 550 to 630 um), so more iterations can't clear them. The full pass (r05) therefore uses 0.2, 0.2 and 0.1 and lets global routing end with that overflow. The diodes that the first routing hook placed at every SRAM pin (2,937) were dropped: the kit's SRAM abstracts carry antenna areas on every pin, so the router's own antenna repair covers them.

Not run here: detailed routing. The trials used the r03 placement and are not repeated exactly by the committed flow, which places again with the changes of e91c6f0.

.. image:: r04_cts.png
