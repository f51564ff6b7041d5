r43: the repair stage on r42's router database, with the trunk's guides kept
=============================================================================

A trial of the two repair-round fixes that run r42 called for (its record gives the cause): the trunk nets keep the guides of the flow's global route in every round, and a hold endpoint at an output port is reported instead of stopping the round. It ran the repair stage, fill and finish (``make eco finish`` at 15 threads, 02:10 to 02:41 UTC on 28 December 2026) in a clone of the branch at fab029f with ``flow/eco.tcl`` as commit 30e1877 has it, on a copy of r42's build folder up to its router database (``5_2_routed.odb``), then the hand-off views, every own check and the sign-off command on nine of its checks. Make redid only the repair stage (``stamp.sh: eco inputs changed``). A first attempt of the same stage had stopped after its second round, because ``flow/eco.tcl`` was replaced on disk while a round's session was reading it, and was started again from the router database.

Results
-------

The rounds, as the repair session reads them (slow corner with derates and 14% more capacitance)::

   eco: 0 slow setup WNS -0.089 ns TNS -0.65 ns, hold WNS -0.239 ns slow, -0.129 ns fast
   eco: 0 clk skew 0.360 ns over 10781 balanced registers, slow corner with derates
   eco: trunk drivers sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8, 0.314 ns, were sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16, 0.360 ns
   eco: round 1, 3 trunk nets on their kept guides
   eco: 1 slow setup WNS -0.017 ns TNS -0.03 ns, hold WNS 0.061 ns slow, -0.015 ns fast
   eco: 1 clk skew 0.302 ns over 10781 balanced registers, slow corner with derates
   eco: round 2, 3 trunk nets on their kept guides
   eco: 2 slow setup WNS 0.071 ns TNS 0.00 ns, hold WNS 0.053 ns slow, 0.023 ns fast
   eco: 2 clk skew 0.319 ns over 10781 balanced registers, slow corner with derates
   eco: round 3, 3 trunk nets on their kept guides
   eco: 3 slow setup WNS 0.071 ns TNS 0.00 ns, hold WNS 0.078 ns slow, 0.031 ns fast
   eco: 3 clk skew 0.319 ns over 10781 balanced registers, slow corner with derates
   eco: 3 repair rounds

The trunk stayed in its channel through every round, and no round reported a hold endpoint at a port. The figures against release 1.0.1, whose build is run r39:

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 (release 1.0.1)
     - r43
     - Bound
   * - Block power (sign-off ``power_mw``, typical, sustained workload)
     - 91.66 mW
     - 64.59 mW
     - at most 75 mW (release 1.1)
   * - Clock tree (sign-off ``clock_power_mw``)
     - 50.73 mW
     - 23.82 mW
     - at most 32 mW (release 1.1)
   * - Setup, slow corner, functional mode
     - +0.141 ns
     - +0.135 ns (``u_window.w2_match_copy[2]`` to ``u_window.w3_state[4]``)
     - 0
   * - Hold, slow / typical / fast, functional mode
     - +0.100 / +0.057 / +0.030 ns
     - +0.075 / +0.047 / +0.031 ns (fast: ``u_window.w3_bits[18]`` to ``u_window.u_bitmap_lo.u_sram/B_DIN[18]``)
     - +0.020 ns (release 1.0.1)
   * - Hold, slow / typical / fast, shift mode
     - +0.155 / +0.082 / +0.030 ns
     - +0.172 / +0.092 / +0.033 ns
     - +0.020 ns
   * - Closest slew and capacitance, slow corner
     - 0.5408 of 0.5952 ns, 52.52 of 64 fF at SRAM pins
     - 0.5343 of 0.5952 ns (``u_links.u_link.u_sram/B_ADDR[1]``), 58.08 of 64 fF (``u_assembler.u_desc.u_sram/A_DOUT[38]``)
     - 5% under (release 1.0.1)
   * - Clock-pin slew, typical
     - 104.9 ps
     - 98.6 ps
     - 150 ps
   * - ``clk`` insertion max, slow / fast (layout check)
     - 2.423 / 1.072 ns
     - 2.274 / 0.988 ns
     - 2.5 ns
   * - ``clk`` skew, slow / fast (layout check)
     - 0.336 / 0.170 ns
     - 0.299 / 0.173 ns
     - 0.35 ns
   * - W3, stage and SRAM offsets, slow (stated +0.25, +0.15, -0.25)
     - +0.188, +0.095, -0.233 ns
     - +0.229, +0.135, -0.236 ns
     - within 0.10 ns
   * - SRAM clock pins' spread, slow
     - 0.288 ns
     - 0.152 ns
     -
   * - ``axi_clk`` skew, slow / fast
     - 0.106 / 0.052 ns
     - 0.146 / 0.063 ns
     - 0.35 ns
   * - IR drop, VDD
     - 0.057%
     - 0.048%
     - 3%
   * - Wire length
     - 4.79 m
     - 4.53 m
     -

Sign-off ran ``slack``, ``clocks``, ``electrical``, ``power``, ``ir``, ``routing``, ``antenna``, ``parasitics`` and ``corners``, and all nine passed (SIGNOFF PARTIAL: the function, logic, DRC, LVS, constraint and record checks were not run). Every own check passed: scan shift, reset X check, layout at both corners, withdrawn macro, TopMetal2, clock slew, trunk rule and the margins at all six corners and modes. LVS, run afterwards on its own (``--only lvs``, 24 min), passed on the GDS: 198,213 instances, 65,332 nets and 295 ports compared, no open, short or port fault, the three SRAM masters as black boxes. The hand-off views were written, and their model arc check (12 arcs a corner within 0.002 ns) and corner check (42 figures a corner within 0.010 ns) passed at every corner. The slow model's ``clk`` latency is 1.603 to 2.219 ns (release 1.0.1: 1.715 to 2.368 ns), so the integration notes' latency table moves with release 1.1.

Clock power by part
-------------------

``make clock-power`` on r39's final database with the activity of r40's sign-off, and on r43's with its own sign-off's activity. Both totals equal sign-off's ``clock_power_mw``.

.. list-table::
   :header-rows: 1

   * - Part
     - r39 count
     - r39 mW
     - r43 count
     - r43 mW
   * - Clock-gate copies
     - 6,207
     - 18.901
     - 2,023
     - 6.204
   * - Leaf buffers
     - 591
     - 1.032
     - 2,296
     - 3.722
   * - Stems of ungated leaf buffers
     - 0
     - 0
     - 204
     - 0.355
   * - Delay cells
     - 5,941
     - 10.502
     - 1,875
     - 3.300
   * - Upper-level buffers
     - 981
     - 10.833
     - 324
     - 3.772
   * - Root, trunk and band-top buffers
     - 5
     - 0.069
     - 5
     - 0.059
   * - Wire: root, trunk and band-top nets
     - 5
     - 0.101
     - 5
     - 0.093
   * - Wire: upper-level nets
     - 981
     - 4.927
     - 324
     - 2.522
   * - Wire: delay-cell nets
     - 5,941
     - 1.878
     - 1,875
     - 0.607
   * - Wire: stem outputs
     - 0
     - 0
     - 204
     - 0.077
   * - Wire: gate-copy outputs
     - 6,207
     - 0.544
     - 2,023
     - 0.094
   * - Wire: leaf-buffer outputs
     - 591
     - 0.453
     - 2,296
     - 1.520
   * - Register clock pins
     - 11,263
     - 1.486
     - 11,263
     - 1.486
   * - SRAM clock pins
     - 12
     - 0.008
     - 12
     - 0.008
   * - Antenna diodes on clock nets
     - 0
     - 0
     - 1
     - 0.000
   * - Total
     - 13,725 cells
     - 50.734
     - 6,727 cells
     - 23.820

The rest of the block moved little: registers 19.35 mW (19.27), SRAMs 15.67 mW (15.67) and logic 5.75 mW (5.99).

.. image:: r43_route.png

What this trial does not show: it is not a run from an empty folder, DRC was not run on its GDS, and the function and record checks were left out. Release 1.1 needs ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of the branch, then ``--release``.
