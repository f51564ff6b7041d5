r02: 32 contexts, smaller records
=================================

The same flow on commit 0cbe112 with the window of 8e7b4cc, ``NUM_ASSOC`` 16. The top-level and csr timing edits of 8e7b4cc were not yet in.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells without ABC buffers
     - 61,707
     - 41,747
   * - Cell area before scan (um2)
     - not recorded
     - 964,907
   * - Core (um)
     - 2,800.3 x 1,753.9
     - 2,484.0 x 1,553.6
   * - Setup WNS / TNS (ns)
     - -1.563 / -814.6
     - -0.572 / -15.91
   * - Hold WNS, fast, unrepaired (ns)
     - -0.291
     - -0.287
   * - Global-route overflow
     - 0
     - 0

Global-route usage is low (Metal2 30.4%, Metal3 33.9%, Metal4 and Metal5 about 6%), so the floorplan has room to shrink once the cell count settles. The worst paths now end at the assembler's working register, which loads a context record through a 32:1 mux in one cycle::

   u_assembler.work[82]   -0.57 ns
   u_assembler.work[3]    -0.44 ns
   u_window.stage_first[8] -0.33 ns
   u_window.w3_state[4]   -0.23 ns

The hold misses are macro data inputs fed straight from registers beside them (``u_buffer.u_bank1.u_sram/A_DIN[1]`` -0.29 ns), which the repair after the clock tree will pad.

Cell count is still 39% over the plan of 30,000. At 32 contexts the context state is a small part of what is left. The window (about 12,000 cells), the assembler (11,500) and the stream queues (about 6,000) are most of it. The plan's estimate was made before the unit design, and the requirements accept the count that trial synthesis gives at 16 to 28 associations.

.. image:: r02_place.png
