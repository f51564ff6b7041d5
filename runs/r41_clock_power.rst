r41: clock-tree power, the breakdown and the tree-stage trials
==============================================================

The first steps towards release 1.1, whose targets are a block power (``power_mw``) of at most 75 mW and a clock-tree power (``clock_power_mw``) of at most 32 mW on the sustained workload at the typical corner, with every other bar of release 1.0.1 held. Release 1.0.1 reads 91.66 and 50.73 mW (run r39, and r40 at the release bars).

Tools
-----

``scripts/clock_power.tcl`` splits the clock network's power by part, and ``scripts/power.mk`` runs it:

- ``make clock-power`` reads the final database with sign-off's typical extraction and sign-off's workload activity, pin by pin (``build/signoff/full``, from the last ``make signoff``).
- ``make clock-power-stage POWER_STAGE=4_cts`` or ``5_1_grt`` reads a stage's database on the flow's placement or global-route estimates, at the nominal capacitance. Its tree was not simulated, so every net of the clock network takes the activity of its clock port, or of the output of the clock gate that it is behind, from ``runs/r39_gate_activity.tcl``. That file holds the clock ports' and the 199 clock gates' pins from r39's sign-off activity, and ``make clock-power-activity`` writes it again from the last sign-off.

The clock network is walked from the two clock ports through buffers, delay cells and clock gates. A cell's row holds its internal and leakage power and the switching power of its input pins. Each net's switching power is shared over its wire and its load pins in proportion to their capacitance, so the wire and the register and SRAM clock pins have rows of their own, and the rows add up to the network's power. The registers' own internal power on the clock edge is in sign-off's ``sequential_power_mw`` (19.27 mW in r39), not in the clock tree's.

How far the tools follow sign-off, on release 1.0.1's databases (commands run on r39's build folder, sign-off files of run r40):

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Activity
     - Clock network
   * - final, sign-off's typical extraction
     - sign-off's, pin by pin
     - 50.734 mW (sign-off's ``clock_power_mw``: 50.734 mW)
   * - final, sign-off's typical extraction
     - mapped from the gates' outputs
     - 50.734 mW
   * - tree stage (``4_1_cts.odb``), placement estimates
     - mapped
     - 50.507 mW
   * - global route (``5_1_grt.odb``), global-route estimates
     - mapped
     - 52.682 mW

The mapped activity gives sign-off's figure to the microwatt, and the stage estimates come within 0.5% and 3.8% of the final figure, so the tree stage and the global route can judge a tree's power.

The tool stops with a failure when a figure is missing. With one gate's ``GCLK`` line taken out of the activity file, ``make clock-power-stage`` failed with ``clock_power: FAIL, the activity file has no u_assembler.g_context[0].u_record_gate.u_cell.GCLK`` (exit 2).

Release 1.0.1's clock power by part
-----------------------------------

``make clock-power`` on release 1.0.1's final database, with the activity of r40's sign-off:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Capacitance (fF)
     - Power (mW)
   * - Clock-gate copies (``sg13g2_slgcp_1``; internal power and ``CLK`` pins)
     - 6,207
     - 31,297
     - 18.901
   * - Leaf buffers of ungated registers (``sg13g2_buf_1``)
     - 591
     - 1,355
     - 1.032
   * - Delay cells ahead of gate copies
     - 4,628
     - 10,484
     - 8.245
   * - Delay cells ahead of leaf buffers
     - 847
     - 1,940
     - 1.447
   * - Delay cells ahead of upper-level buffers
     - 460
     - 1,049
     - 0.800
   * - Delay cells ahead of SRAM clock pins
     - 6
     - 14
     - 0.010
   * - Upper-level buffers, level 1 (above the leaf drivers)
     - 852
     - 7,165
     - 8.347
   * - Upper-level buffers, level 2
     - 107
     - 1,786
     - 2.063
   * - Upper-level buffers, levels 3 to 5
     - 22
     - 358
     - 0.423
   * - Root, trunk and band-top buffers
     - 5
     - 52
     - 0.069
   * - Wire: root, trunk and band-top nets
     - 5 nets
     - 660
     - 0.101
   * - Wire: level 1 nets (to the leaf drivers)
     - 852 nets
     - 19,689
     - 3.309
   * - Wire: level 2 nets
     - 107 nets
     - 6,575
     - 1.107
   * - Wire: level 3 to 5 nets
     - 22 nets
     - 3,034
     - 0.511
   * - Wire: delay-cell nets
     - 5,941 nets
     - 11,156
     - 1.878
   * - Wire: gate-copy output nets (behind the gates)
     - 6,207 nets
     - 21,789
     - 0.544
   * - Wire: leaf-buffer output nets
     - 591 nets
     - 2,701
     - 0.453
   * - Register clock pins
     - 11,263
     - 33,546
     - 1.486
   * - SRAM clock pins
     - 12
     - 46
     - 0.008
   * - Total
     - 13,725 cells
     -
     - 50.734

What the table shows:

- Nearly all of the power is drawn above the clock gates, where the clock runs every cycle. Behind the gates the clock runs in about an eighth of the cycles on this workload: the gate-copy output nets and all the register clock pins together carry 55 pF and draw 2.0 mW.
- The gate copies are the largest part (18.9 mW). A copy drives 1.6 registers on average (3,582 copies drive one register, and none more than five), because a copy has the drive of a ``buf_1`` and its leaf may hold only 26 fF of pins and doubly counted wire, while the registers of one gate lie spread along their data paths. Each copy draws 2.2 uW of internal power and 0.8 uW at its ``CLK`` pin every cycle, whether its gate is open or not.
- The 6,798 leaf drivers make the upper tree wide: 986 upper-level, trunk and root buffers and their 30 pF of wire draw 15.9 mW.
- Of the 5,941 delay cells, 4,628 sit right ahead of a gate copy, mostly a single ``buf_1``, and draw 8.2 mW with 1.9 mW in their nets. They balance leaves that differ by their load: a copy with one register is faster than one with four. Only six delay cells sit at SRAM clock pins.

Design
------

The leaf stage is rebuilt (``flow/clock_tree.tcl``, section Leaf drivers), and the rest of the tree is kept:

1. **Leaf buffers behind the gates.** The registers of each gate are grouped into leaf nets of up to eight registers and 96 fF (wire counted twice), each driven by a ``sg13g2_buf_8`` at its centroid, and the leaf buffers of one gate are grouped under copies of the gate, at most eight buffers and 26 fF a copy. Registers on a clock port get the same two stages with a ``sg13g2_buf_1`` (a stem) in place of the gate. The buffers and their nets switch only while the gate is open. Expected, from trial C below against release 1.0.1's tree on the same global-route estimates: the gate copies fall from 6,207 to about 2,000 (-12.7 mW), and the upper tree narrows with the number of its sinks (-9.8 mW), for +3.7 mW of leaf buffers, stems, and the wire and clock pins behind them.
2. **Gates whose enable is late keep their registers.** A gate whose enable has less than 0.8 ns of slack at placement, with ideal clocks, drives its registers itself as before, since the two stages take its clock a stage earlier than its registers'. One gate, ``u_egress.u_out_gate`` (0.213 ns), does so. In release 1.0.1 the enable of the window's context gates had 0.235 ns of slack at sign-off, because it fanned out through a buffer tree to 947 copies; with about 50 copies it has 3.2 ns at placement.
3. **Balance by structure.** A ``buf_8`` leaf has almost the same delay at any load (0.139 to 0.167 ns at the slow corner from 3 to 48 fF, from the kit's Liberty at 0.12 ns of input slew, against 0.133 to 0.334 ns for a ``buf_1``), so leaves differ less and fewer delay cells are needed. Expected, from trial C: the delay cells fall from 5,941 to 1,875 (-9.2 mW with their nets).
4. **Leaf tuning on the global routes.** Delay cells come in steps of at least 0.17 ns, so the balance leaves each leaf up to that much short of its target. After the last balance pass, a leaf left at least 0.02 ns short gets the slower of ``buf_4``, ``buf_2`` and ``buf_1`` that brings it closest to its target without passing it by more than 0.01 ns, tried one by one on the timer, within 24 fF of load a unit of drive (a ``buf_1`` at 24 fF gives its clock pins about 110 ps of slew at the typical corner). This narrows the skew; its power is small, since the leaves sit behind the gates.
5. **Two-port SRAMs balanced at both pins.** The balance named an SRAM leaf by its instance, so a two-port SRAM's two clock pins were one leaf and only one of them was balanced. Each SRAM clock pin is now a leaf of its own, and a buffer that drives SRAM pins alone is balanced as such a pin.

Trials at the tree stage and the global route
---------------------------------------------

Each trial ran the tree stage and the global route (``make grt`` at 8 threads) on release 1.0.1's placed database (r39's ``3_place.odb``), in a clone of the branch with the tree script changed. The figures are read on the global-route database with its estimates at each corner's capacitance, without derates, by the layout check's method (skew over the balanced registers, offsets as group means against theirs), and the power by ``make clock-power-stage``:

.. list-table::
   :header-rows: 1

   * - Figure (global-route estimates)
     - Release 1.0.1 (r39)
     - A
     - B
     - C
   * - Change
     - the tree of release 1.0.1
     - items 1 and 2, leaf buffers sized at 12 fF a unit
     - A, and leaves short by 0.08 ns made one size smaller; SRAM-only drivers balanced
     - items 1 to 5
   * - Clock power
     - 52.68 mW
     - 24.78 mW
     - 23.31 mW
     - 24.78 mW
   * - Gate copies, leaf buffers, delay cells
     - 6,207, 591, 5,941
     - 1,957, 2,296, 2,090
     - 1,957, 2,296, 2,046
     - 2,023, 2,296, 1,875
   * - ``clk`` skew, slow / fast
     - 0.274 / 0.207 ns
     - 0.287 / 0.163 ns
     - 0.293 / 0.166 ns
     - 0.230 / 0.148 ns
   * - ``clk`` insertion max, slow / fast
     - 2.706 / 1.292 ns
     - 2.711 / 1.303 ns
     - 2.714 / 1.305 ns
     - 2.561 / 1.225 ns
   * - SRAM clock pins' spread, slow
     - 0.257 ns
     - 0.445 ns
     - 0.443 ns
     - 0.159 ns
   * - W3, stage and SRAM offsets, slow (stated +0.25, +0.15, -0.25)
     - +0.227, +0.142, -0.228 ns
     - +0.222, +0.204, -0.252 ns
     - +0.225, +0.200, -0.257 ns
     - +0.238, +0.141, -0.238 ns
   * - ``axi_clk`` skew, slow
     - 0.103 ns
     - 0.128 ns
     - 0.146 ns
     - 0.204 ns
   * - Setup after the global route's repair
     - -0.125 ns, 14 endpoints
     - +0.001 ns
     - +0.013 ns
     - -0.120 ns, 7 endpoints
   * - Hold after the global route's repair
     - +0.034 ns
     - +0.031 ns
     - +0.030 ns
     - +0.031 ns

Release 1.0.1's own global-route figures are those that its final layout went on to improve or worsen: it read 2.706 ns of insertion here and 2.423 ns on its final layout, 0.274 ns of skew here and 0.336 ns there (the trunk at double width moved the bands apart, see the specification, Clock tree), and 0.257 ns of SRAM spread here and 0.288 ns there.

What the trials showed:

- A cut the clock power to less than half at once. Its skew was no better than release 1.0.1's, and two SRAM clock pins of each two-port SRAM arrived 0.2 to 0.4 ns early: they never got a delay cell. Reading the balance's records found the cause (item 5).
- In B, 1,528 leaves were made one size smaller, and the skew did not move (0.293 ns). The Liberty tables explain it: from ``buf_4`` to ``buf_2`` at 24 fF the delay changes by 2 ps at the slow corner, since a ``buf_4`` is no faster than a ``buf_2`` below about 30 fF. The SRAM spread stayed, because the pins lay under drivers of SRAM pins alone, which the balance skipped.
- C, with ``buf_8`` leaves and the tuning, took the skew from 0.293 to 0.230 ns and the insertion from 2.714 to 2.561 ns, and the SRAM spread from 0.443 to 0.159 ns, for 1.5 mW more than B. On C's global routes the balanced registers spread over 0.190 ns between the earliest and latest 0.2%; the earliest are a gate's leaf that got no delay cell (``u_links.u_init_gate``, 2.122 ns), and the latest are leaves tuned to a ``buf_4`` that came 0.02 to 0.03 ns later once legalized and routed again.
- The ``axi_clk`` skew rose to 0.204 ns in C, within its budget of 0.35 ns. Its 82 registers now sit behind 11 leaf buffers, and one early leaf sets it.
- Every figure of C is within its budget at both corners on the global-route estimates except the slow insertion, which release 1.0.1 also read over 2.5 ns at this point (2.706 ns) and brought to 2.423 ns on its final layout.

C went on to detailed routing at 8 threads. That trial was stopped in the router's third pass (30,005 violations after the second, against 56,752 after the first), once run r42, the full run of the same design from a fresh clone at 15 threads, had reached the same point: r42's tree stage and global route gave the same lines as C's (1,327 delay cells after the placement passes, and the global route's repair ending at -0.120 ns on 7 endpoints, ``u_assembler.job_onehot[7]``, with hold at +0.031 ns).

The trial ran the tree script of a working tree. The committed ``flow/clock_tree.tcl`` differs from it only in comments and in naming the leaf buffer's cell in a variable.
