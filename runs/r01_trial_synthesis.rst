r01: trial synthesis at 24 associations
=======================================

The first synthesis of the full RTL, with ``NUM_ASSOC`` at its planned 24 (48 contexts), run through global placement on the planned floorplan. It was run on the working tree between commits 4c82be5 and 340b313, before the per-context records were cut.

What it showed
--------------

The block came out at twice its planned size. Yosys gave 128,129 cells, 66,422 of them ABC buffers, so 61,707 cells and 18,297 flops without them, against a plan of about 30,000. Cells after scan replacement took 1.569 mm2 against the plan's 0.76, and the core at 56% came to 2,800.3 x 1,753.9 um.

Most of the excess was per-context state. The fragment assembler kept a 178-bit record per context (8,544 flops at 48 contexts), including copies of the parked TSNs, the open message's SID, SSN and U flag, and a 32-bit cumulative TSN that only the sweeper used. The window carried the chunk fields through every pipeline stage.

Placed timing missed the stage target of -0.43 ns::

   report_place: slow setup WNS -1.563 ns, TNS -814.6 ns over 876 endpoints
   u_window.w3_state   -> u_window.replay_step    -1.56 ns   297 endpoints
   u_window.hold_valid -> w3_state, stage_*       -1.47 ns   twelve fanout-8 buffers in series
   core_ready          -> u_assembler.work        -1.43 ns
   ev_*                -> u_csr counters          -1.31 ns

Fix
---

The assembler's record went from 175 to 84 bits (parked TSNs read from the descriptors, SID, SSN and U taken from the E fragment, sweeper retires sending 12 TSN bits that the window extends). The window keeps chunk fields in a six-entry queue beside the pipeline. ``NUM_ASSOC`` moved to 16, the lowest accepted value and the one nearest 30,000 cells. The timing paths above were cut in the RTL (run r02).

Not checked
-----------

Hold was not repaired (that comes after the clock tree). IR drop was not analysed.

.. image:: r01_place.png
