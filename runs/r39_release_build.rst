r39: release 1.0.1 built from an empty folder, with its record
==============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 9a79913 with an empty build folder, at 15 threads, from 18:11 to 21:37 UTC. Trials of the repair stage (run record r37) ran beside it at 6 threads until 19:34, a CI rehearsal at the lowest priority from 19:34 to 20:03, and a renewal of the integration notes at up to 4 threads during the sign-off step.

The clone was fast-forwarded to commit 316c323 at 19:33:52, while the router was in its last step and 16 s before the repair stage began. Between the two commits only ``flow/eco.tcl`` changed among the flow's inputs (commit 44cc692, which adds the upper-tree and extreme-leaf sizing of the first round), together with documents and run records. The digests of synthesis to detailed routing are equal for both commits, so what make had built by then is what a clone of 316c323 builds, and the repair stage and everything after it read 316c323's files. The log shows one "inputs changed" line for each stage and none twice.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 7 min 24 s
   * - clock tree (5,941 delay cells, as in r33)
     - 5 min 0 s
   * - global route
     - 5 min 24 s
   * - detailed route and its antenna rounds (beside the trials)
     - 65 min 0 s
   * - repair rounds (2)
     - 26 min 0 s
   * - fill with decap cells, finish, GDS
     - 6 min 36 s
   * - hand-off views, model arc and corner checks
     - 7 min 6 s
   * - own checks and their self-tests
     - 10 min 41 s
   * - sign-off command with ``--record``
     - 72 min 25 s (DRC 72 min of it, with 862 rules)

Repair rounds
-------------

The router's database equals r34's (same figures at round 0). The first round's timing repairs came first and its tree sizing last, and the second round repaired timing on the new arrivals::

   eco: 0 slow setup WNS -0.060 ns TNS -0.16 ns, hold WNS -0.005 ns slow, -0.064 ns fast
   eco: 0 pins within 7% of the slew limit 31, of the capacitance limit 36
   eco: 0 clk skew 0.399 ns over 10781 balanced registers, slow corner with derates
   eco: 55 drive points
   eco: 6 setup points
   eco: 19 hold points
   eco: trunk drivers sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8, 0.353 ns, were sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16, 0.399 ns
   eco: 1 upper tree cells resized, skew or SRAM spread 0.347 ns
   eco: 1 leaf cells resized, skew or SRAM spread 0.345 ns
   eco: round 1, 167 nets touched, 88 of their wires taken up
   eco: 1 slow setup WNS 0.040 ns TNS 0.00 ns, hold WNS 0.031 ns slow, -0.016 ns fast
   eco: 1 clk skew 0.357 ns over 10781 balanced registers, slow corner with derates
   eco: 2 drive points
   eco: 1 setup points
   eco: 5 hold points
   eco: round 2, 19 nets touched, 12 of their wires taken up
   eco: 2 slow setup WNS 0.067 ns TNS 0.00 ns, hold WNS 0.103 ns slow, 0.030 ns fast
   eco: 2 pins within 7% of the slew limit 0, of the capacitance limit 0
   eco: 2 clk skew 0.357 ns over 10781 balanced registers, slow corner with derates

The trunk nets were routed with their rule in both rounds, and no round stopped on their wires. The fill step placed 77,275 ``sg13g2_decap_8`` and 9,845 ``sg13g2_decap_4`` cells in 92.2% of the row gap sites (1,052,905 um2), and left 89,546 um2 in gaps of one to three sites to plain fill, with no spot refused. By the per-cell figures of run r35 (35.46 and 17.92 fF, the kit's models at the typical corner) that is about 2.92 nF between VDD and VSS, an estimate.

Own checks
----------

::

   PASS scan shift: 8 chains of 1597 1597 1597 1598 1597 1597 1598 82 flops, 1854 shift cycles
   PASS xcheck: 14 control outputs known in each of 700 cycles after reset, in_ready 1, out_valid 0
   PASS layout slow: utilization 66.6 %, clk insertion 2.423 ns skew 0.336 ns, axi_clk insertion 2.304 ns skew 0.106 ns (extracted parasitics)
   PASS layout fast: utilization 66.6 %, clk insertion 1.072 ns skew 0.170 ns, axi_clk insertion 0.976 ns skew 0.052 ns (extracted parasitics)
   PASS withdrawn macro: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 2 netlists or 6_final.gds
   PASS topmetal2: no shape on layer 134 under biarritz_seq (1402 cells, 35 layers, 0 of them on 134)
   PASS clock slew: no set_max_transition -clock_path in 4 SDC files, so no clock-pin slew check is needed
   PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire
   PASS margins func/slow: every pin at least 5.0% under its slew and capacitance limit
   PASS margins shift/fast: every pin at least 5.0% under its slew and capacitance limit
   own-checks-selftest: every check failed on its bad input

The margin check passed at all six corners and modes (four of the lines left out above).

The trunk nets keep the rule at double width over 99% of their length::

   trunk rule: clknet_clkbuf_root rule clock_trunk, 24 of 28 segments at double width, 928.7 of 935.5 um
   trunk rule: clknet_clkbuf_trunk_south rule clock_trunk, 10 of 11 segments at double width, 493.0 of 495.3 um
   trunk rule: clknet_clkbuf_trunk_north rule clock_trunk, 58 of 60 segments at double width, 1782.3 of 1784.3 um

The closest pins to a limit, as sign-off reads the capacitance at each corner::

   margins: margins func/slow slew on 248793 pins, closest u_assembler.u_desc.u_sram/A_ADDR[8] 0.5408 of 0.5952 (9.1% under)
   margins: margins func/slow capacitance on 66410 pins, closest u_buffer.g_bank[1].transport[33]$_DFF_P_/Q 0.273 of 0.3 (9.0% under)
   margins: margins func/typ capacitance on 66410 pins, closest u_buffer.g_bank[1].transport[33]$_DFF_P_/Q 0.2447 of 0.3 (18.4% under)
   margins: margins func/fast capacitance on 66410 pins, closest fanout30271/X 0.2173 of 0.3 (27.6% under)

The clock tree against its budgets (layout check, extracted, without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.0), slow
     - r39, slow
     - r39, fast
   * - ``clk`` insertion, min, mean and max
     - 1.696, 2.079, 2.372 ns
     - 1.770, 2.140, 2.423 ns
     - 0.770, 0.923, 1.072 ns
   * - ``clk`` skew over the balanced registers (budget 0.35 ns)
     - 0.334 ns
     - 0.336 ns
     - 0.170 ns
   * - W3, stage and SRAM offsets (stated +0.25, +0.15, -0.25 ns)
     - +0.187, +0.083, -0.231 ns
     - +0.188, +0.095, -0.233 ns
     - +0.099, +0.063, -0.090 ns
   * - spread of the SRAM clock pins
     - 0.327 ns
     - 0.288 ns
     - 0.108 ns
   * - ``axi_clk`` insertion max and skew
     - 2.304, 0.106 ns
     - 2.304, 0.106 ns
     - 0.976, 0.052 ns

Hand-off
--------

``make handoff`` wrote the twelve views, and each model passed both checks at its corner::

   handoff: 12 views in build/handoff, pins equal to the netlist's ports
   PASS model arcs: 12 arcs of build/handoff/biarritz_seq_slow.lib within 0.002 ns of the block
   PASS corner check: 42 arcs of build/handoff/biarritz_seq_slow.lib within 0.010 ns of the block
   PASS corner check: 42 arcs of build/handoff/biarritz_seq_typ.lib within 0.010 ns of the block
   PASS corner check: 42 arcs of build/handoff/biarritz_seq_fast.lib within 0.010 ns of the block

Sign-off
--------

.. image:: r39_route.png
   :width: 100%

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 110 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  power        4 of 4 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1693 s
   PASS  lvs          12 of 12 items passed, 1914 s
   PASS  drc          3 of 3 items passed, 4335 s
           note: density was not checked
   SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command wrote ``runs/signoff.csv`` with its ``--record`` (commit 421f35b). Against release 1.0 (run r33's record):

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.0)
     - r39
   * - setup WNS, slow
     - +0.163 ns
     - +0.141 ns
   * - hold WNS, func: slow, typical, fast
     - +0.069, +0.024, +0.0024 ns
     - +0.100, +0.057, +0.030 ns
   * - hold WNS, shift: slow, typical, fast
     - +0.133, +0.075, +0.022 ns
     - +0.155, +0.082, +0.030 ns
   * - closest slew, slow
     - 0.5925 of 0.5952 ns (0.45% under)
     - 0.5408 of 0.5952 ns (9.1% under)
   * - closest capacitance, slow
     - 63.01 of 64 fF (1.5% under)
     - 52.52 of 64 fF at an SRAM output (17.9% under); 0.273 of 0.3 pF at a register output (9.0% under, margin check)
   * - clock-pin slew, typical
     - 104.8 ps
     - 104.9 ps
   * - IR drop, VDD and VSS, typical (estimate)
     - 0.042%, 0.025%
     - 0.057%, 0.024%
   * - power on the workload, typical (clock tree)
     - 91.6 mW (50.8 mW)
     - 91.7 mW (50.7 mW), with 0.085 mW of leakage
   * - DRC, rules run
     - 0 markers, 862
     - 0 markers, 862
   * - LVS instances compared
     - 187,180
     - 194,265 (decap and fill cells included)
   * - cell area, utilisation
     - 1.390 mm2, 66.5%
     - 1.391 mm2, 66.6%
   * - wire, vias
     - 4.78 m, 600,736
     - 4.79 m, 601,278

Worst paths
-----------

From the sign-off command's ``slack`` check::

   setup/func/slow_1p08V_125C  0.14076 ns, u_window.w2_match_copy[2]$_DFF_PN0_/Q to u_window.w3_state[19]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C   0.099992 ns, u_buffer.g_bank[2].access_data[7]$_DFF_P_/Q to u_buffer.u_bank2.u_sram/A_DIN[7]
   hold/func/typ_1p20V_25C     0.056844 ns, u_buffer.g_bank[3].access_data[40]$_DFF_P_/Q to u_buffer.u_bank3.u_sram/A_DIN[40]
   hold/func/fast_1p32V_m40C   0.030223 ns, u_window.w2_view[76]$_DFF_PN0_/Q to u_window.w3_state[23]$_DFF_PN0_/SCD
   hold/shift/fast_1p32V_m40C  0.030227 ns, u_window.w2_view[76]$_DFF_PN0_/Q to u_window.w3_state[23]$_DFF_PN0_/SCD
   output_setup/func/slow      2.5108 ns, u_egress.out_data[17]$_DFF_P_/Q to out_data[17]

The worst setup path moved from the stream queues' pick (r33) to the window's W2 to W3 update, whose W3 registers are clocked 0.19 ns late on purpose. The SRAM data inputs that set hold in release 1.0 now have 57 ps or more at the typical corner, and the fast corner's worst hold is a scan input in the window, at the 30 ps that the rounds aim for.

Not checked
-----------

Density fill is still absent, and the sign-off command's DRC does not check density. The decap capacitance is an estimate from the kit's models at the typical corner and leaves out the cells' series resistance.
