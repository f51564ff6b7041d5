r03: placed timing within 5% of the period
==========================================

Commit 33945df, ``NUM_ASSOC`` 16. Between r02 and this run the RTL changed in three places, each aimed at a path that r02 reported:

- The assembler chooses its next job a cycle ahead and loads its working register through a registered one-hot select, so its state decode no longer reaches the 32:1 record mux (r02: ``u_assembler.state[1]`` to ``u_assembler.work[82]``, -0.572 ns).
- The window registers its word-operation decision in W3, so no W2 result drives the W0 or replay selects, and the word and context-mux selects are registered one-hot.
- csr registers its event inputs, and every unit has its own ``core_ready`` flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Cells without ABC buffers
     - 41,747
     - 42,076
   * - Core (um)
     - 2,484.0 x 1,553.6
     - 2,487.4 x 1,553.6
   * - Setup WNS / TNS, slow (ns)
     - -0.572 / -15.91
     - -0.359 / -2.48
   * - ``axi_clk`` setup WNS (ns)
     - +1.80
     - +2.09
   * - Hold WNS, fast, unrepaired (ns)
     - -0.287
     - -0.287
   * - Global-route overflow
     - 0
     - 0
   * - Design utilisation after placement
     - 59%
     - 59%

The stage target of -0.43 ns (5% of the period) is met. What is left is in the window's W2 update, from the registered bypass match to the next W3 state::

   report_place: slow setup WNS -0.359 ns (-4.2% of the period), TNS -2.48 ns, fast hold WNS -0.287 ns
   report_place:   -0.359 ns  u_window.w2_match_copy[2] -> u_window.stage_first[6]
   report_place:   -0.199 ns  u_window.w2_match_copy[2] -> u_window.w3_state[0]
   report_place:   -0.194 ns  u_window.w2_match_copy[2] -> u_window.bypass_view[41]

The hold misses are still the buffer banks' data inputs, driven from registers beside the macros, and are left to the repair after the clock tree. Global-route usage stays low (Metal2 31.1%, Metal3 34.5%, Metal4 and Metal5 about 6%).

Not run: clock tree, routing, IR drop.

.. image:: r03_place.png
