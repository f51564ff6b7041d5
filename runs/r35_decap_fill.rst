r35: decap cells in the row gaps
================================

A trial of the fill step with decap cells, on the routed release database of run r34. Commit 3d62544 adds ``flow/decap.tcl`` as the fill step's ``PRE_FILLCELL_TCL`` hook: before ``filler_placement`` runs with the plain ``FILL_CELLS``, the hook puts ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells into the gaps between placed cells wherever their Metal1 keeps the kit's spacing to the neighbours and to the router's shapes. r34's ``build/flow`` folder (2.9 GB) was copied, and the flow's own steps ran on the copy with the hook: ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` at 4 threads, then ``signoff run ... --only drc,lvs -j 4`` on the result.

The hook placed 87,194 decap cells, 2.92 nF between VDD and VSS by the kit's models, in 92.2% of the row gaps; the rest are the last one to three sites of gaps, left to ``sg13g2_fill_1`` and ``sg13g2_fill_2``. No placed cell, wire or via changed: the DEF's components other than fill and decap, its NETS and its SPECIALNETS wiring equal r34's, and so does ``6_final.v``. The sign-off command's DRC ran all 862 of the kit's rules and found no marker, and its LVS compared 194,284 instances, the decaps among them, with no fault.

Cause
-----

The note in ``flow/config.mk``, "Plain fill only: the kit's decap cells break M1.b beside some neighbours", came with the first flow commit (3059e1d) and repeats the sign-off command's own advice (``signoff help decks``: "On IHP, decap cells can break M1.b: use plain fill cells"). No run recorded a marker for it, and on this layout it does not hold:

- **Cell pairs.** ``tests/cases/decap/run.sh pairs`` draws each decap beside each of the 55 masters in r34's layout (51 logic, antenna and tie masters and the four plain fill cells) and beside the other decap and itself: on its left and on its right, in N and FS rows, and the decap as filler placement puts it and mirrored (FN, S), 16 pairs a neighbour and 912 in all, each in a row of its own. The kit's main deck (front end in deep mode, back end flat, as the sign-off command runs them) and its extra rules give no marker at any abutment. The only markers are in the controls: ``pSD.k`` on ``sg13g2_fill_1`` alone. A planted neighbour with a Via1 enclosure's Metal1 (0.29 x 0.21 um) touching its edge is marked M1.b in all 16 of its pairs, so the test sees the failure when it is there. The nearest approach of two cells' Metal1 across an abutment is 0.235 um (``sg13g2_and2_1``, 0.105 um from its left edge, beside ``sg13g2_decap_4``, whose fingers stand 0.13 um in), against 0.18 um for M1.b.
- **Router shapes.** With Metal2 as the lowest routing layer, the router's Metal1 in r34 is Via1 enclosures only: 247,617 of them, no Metal1 wire and no patch. None crosses a cell's edge; the closest stands 0.135 um inside it (two on ``sg13g2_nand2b_1``, one on ``sg13g2_dlygate4sd2_1``), so 0.265 um or more from a decap's fingers.
- **The real layout.** The platform's own fill list (``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``) on the same database places 87,194 decaps too, and the kit's Metal1 table (M1.a to M1.i, deep mode) gives no marker on its GDS (``run.sh metal1``, 5 min 26 s).

So no pair and no routed shape of r34 breaks M1.b beside a decap. What could break it is the router's Metal1 reaching a gap, as the planted case shows, and that depends on the routing, which each repair round changes. That is why the hook checks every spot against the routed shapes of the database it is given rather than against a fixed list of pairs.

Fix
---

``flow/decap.tcl`` reads the routed database and places only: it walks each row's gaps from the left, tries ``sg13g2_decap_8`` and then ``sg13g2_decap_4`` at each site, and places the first whose Metal1 fingers (its Metal1 between the rails) keep 0.18 um (M1.b), or 0.22 um where a shape is 0.30 um wide and runs beside over 1.0 um (M1.e), Euclidean, from every Metal1 shape near it: the neighbours' pins and obstructions, every Via1 enclosure, Metal1 wire and patch of the nets and the supply's special wires, and the decap placed before it. Where neither fits it leaves a site to plain fill and goes on. The walk is in a fixed order of rows and sites, so a database gives the same cells under the same names (``DECAP_<n>``): the trial's fill step and a separate OpenROAD session of the hook on the same ``5_2_route.odb`` wrote the same 87,194 DEF lines. Each decap is tied to VDD and VSS as ``global_connect`` ties the fill cells, as special connections, so the DEF keeps its supplies in SPECIALNETS alone. Refused spots are listed in ``reports/.../5_3_decap_refused.tsv`` with the neighbour on each side and the shape in the way; in r35 that list is empty.

``flow/config.mk`` gets a section ``fill`` with ``PRE_FILLCELL_TCL`` and ``BIARRITZ_DECAP_CELLS``, and ``STAGE_INPUTS_eco`` digests that section and ``flow/decap.tcl``, so ``make eco`` redoes its rounds and the fill (and ``finish`` after it) for a change of either, and no stage before. In this trial ``FILL_CELLS`` and its note stayed in the section ``routing``, which the global route's digest reads, so that the copied database's global and detailed route were not redone. For the next run from an empty folder, commit 9a79913 moved ``FILL_CELLS`` into the section ``fill`` and dropped the note.

``run.sh hook FLOW_WORK`` runs the hook on a routed database without writing it, once as set and once with the spacing widened to 0.60 um, where it must refuse spots for routed shapes, for either neighbour and for decaps. On r34's database the widened check made 21,906 refusals for a Via1 enclosure, 15,481 for a neighbour and 113,179 for the decap before (a spot is counted once for each size tried), and placed 71,381 decaps.

Netlist and LVS
---------------

The flow writes ``6_final.v`` with ``-remove_cells [find_physical_only_masters]``, and the decaps are of class CORE SPACER, like the fill, so they are left out of it, and out of the hand-off netlist (``flow/write_views.tcl`` writes it the same way); r35's ``6_final.v`` equals r34's. The sign-off command's LVS does not compare with that file: it dumps the instances and their supply pins from ``files.odb`` (194,284 instances in r35: 73,594 cells and macros, 87,194 decaps, 33,496 fill), extracts the GDS with Magic, and needs each pin of each instance on its database net, a cell with devices reaching its supplies among them. The decaps are in the database on VDD and VSS, so their devices are where LVS looks for them. An LVS against a Verilog netlist alone, outside the sign-off command, would have to add them. ORFS's own ``lvs`` target writes its CDL from ``6_final.odb`` with ``write_cdl``; it was not run.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - ``sg13g2_decap_8``
     - 0
     - 77,347
   * - ``sg13g2_decap_4``
     - 0
     - 9,847
   * - plain fill (8, 4, 2, 1 sites)
     - 66,544, 11,189, 17,192, 18,661
     - 0, 0, 15,840, 17,656
   * - row gaps
     - 630,153 sites, 1,143,350 um2
     - the same
   * - in decaps
     - 0
     - 580,817 sites, 1,053,834 um2 (92.2%)
   * - left to plain fill
     - all
     - 49,336 sites, 89,515 um2 (7.8%), all in gaps of one to three sites
   * - decap capacitance, VDD to VSS
     - 0
     - 2.92 nF (2,743 pF in decap_8, 176 pF in decap_4)
   * - decap leakage, typical corner (Liberty)
     - 0
     - 65 uW
   * - placed cells, nets, wires and vias
     - 73,594 instances, 73,855 nets
     - unchanged

The capacitance is an estimate: ``run.sh cap`` runs each cell's own SPICE netlist (``sg13g2_stdcell.spice``: decap_4 a 0.42 x 1.0 um NMOS and a 1.0 x 1.0 um PMOS, decap_8 twice that in two fingers, each as a gate capacitor between VDD and VSS) with the kit's PSP models at the typical corner (``mos_tt``), 1.2 V across the cell, 27 C, and takes C = -Im(I)/(2 pi f) of a 1 V AC source at 1 MHz: 17.92 fF for decap_4 and 35.46 fF for decap_8, gate, overlap and junction capacitance together. That is about 12.6 fF per um2 of gate area (1.42 um2 in decap_4). It leaves out the series resistance of the channels and the rails, so it holds at low frequency and overstates what the cells give within a clock edge, and the capacitance of the logic cells' own idle devices and the wells, which comes on top. For scale, 91.6 mW at 1.2 V and 117 MHz switches about 0.54 nF a cycle, so the decaps hold about 5.4 times the charge of a cycle. The leakage is the Liberty ``cell_leakage_power`` (791 pW and 396 pW a cell); the sign-off command's power netlist leaves physical cells out, so its power figure would not show it.

DRC and LVS
-----------

``signoff run signoff/biarritz_seq.toml -j 4 -D flow=build/flow --only drc,lvs`` on r35's files (not a release run, so with the kit's extra rules):

::

   PASS  lvs          12 of 12 items passed, 2246 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 3940 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL biarritz_seq (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   drc:  gds/wires 0 shapes of the database are missing from the GDS; gds/cells 0 cells differ between the GDS and the
         database; deck ran 862 KLayout rules (main and extra), drc_violations 0
   lvs:  opens 0, shorts 0, cell_pins 0, ports 0 port faults, devices 0 devices or device layers are drawn outside the
         netlist's cells; top/biarritz_seq compared 194284 instances, 73921 nets and 295 ports

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Note
   * - fill step with the hook
     - 1 min 28 s
     - the hook 84 s; filler placement and ``check_placement`` clean
   * - finish: final report with extraction
     - 4 min 45 s
     - 4 threads
   * - all flow steps, GDS included
     - 6 min 32 s
     -
   * - sign-off ``drc,lvs``
     - 65 min 41 s
     - 4 jobs; the extra rules' latch-up part (``extra0``) took 39 min of it

Pairs
-----

Each neighbour was drawn beside each decap on both sides, in N and FS rows, with the decap unmirrored and mirrored: 16 pairs a neighbour. The distances are from each master's GDS, the nearest Metal1 between the rails to each side edge; a decap's fingers stand 0.13 um (decap_4) and 0.175 and 0.155 um (decap_8, left and right) inside its edges.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Instances in r34
     - Metal1 to its left edge (um)
     - Metal1 to its right edge (um)
     - Pairs with a marker (of 16)
   * - ``sg13g2_buf_1``
     - 16,162
     - 0.215
     - 0.320
     - 0
   * - ``sg13g2_sdfrbpq_1``
     - 11,224
     - 0.295
     - 0.230
     - 0
   * - ``sg13g2_nand2_1``
     - 7,706
     - 0.320
     - 0.320
     - 0
   * - ``sg13g2_slgcp_1``
     - 6,207
     - 0.230
     - 0.320
     - 0
   * - ``sg13g2_inv_1``
     - 4,046
     - 0.310
     - 0.355
     - 0
   * - ``sg13g2_nor2_1``
     - 3,919
     - 0.350
     - 0.240
     - 0
   * - ``sg13g2_o21ai_1``
     - 3,782
     - 0.130
     - 0.310
     - 0
   * - ``sg13g2_tiehi``
     - 3,125
     - 0.135
     - 0.335
     - 0
   * - ``sg13g2_a21oi_1``
     - 2,405
     - 0.325
     - 0.285
     - 0
   * - ``sg13g2_a22oi_1``
     - 1,524
     - 0.170
     - 0.160
     - 0
   * - ``sg13g2_tielo``
     - 1,421
     - 0.315
     - 0.335
     - 0
   * - ``sg13g2_nand3_1``
     - 1,411
     - 0.280
     - 0.245
     - 0
   * - ``sg13g2_buf_8``
     - 1,066
     - 0.160
     - 0.210
     - 0
   * - ``sg13g2_a221oi_1``
     - 1,057
     - 0.250
     - 0.180
     - 0
   * - ``sg13g2_nor3_1``
     - 1,053
     - 0.340
     - 0.175
     - 0
   * - ``sg13g2_nand4_1``
     - 855
     - 0.250
     - 0.260
     - 0
   * - ``sg13g2_nand2b_1``
     - 774
     - 0.155
     - 0.240
     - 0
   * - ``sg13g2_dlygate4sd3_1``
     - 725
     - 0.285
     - 0.300
     - 0
   * - ``sg13g2_buf_2``
     - 574
     - 0.150
     - 0.140
     - 0
   * - ``sg13g2_nor2b_1``
     - 499
     - 0.250
     - 0.230
     - 0
   * - ``sg13g2_xnor2_1``
     - 479
     - 0.320
     - 0.270
     - 0
   * - ``sg13g2_nand2_2``
     - 470
     - 0.320
     - 0.230
     - 0
   * - ``sg13g2_antennanp``
     - 377
     - 0.380
     - 0.390
     - 0
   * - ``sg13g2_buf_4``
     - 286
     - 0.235
     - 0.250
     - 0
   * - ``sg13g2_nor2_2``
     - 269
     - 0.300
     - 0.280
     - 0
   * - ``sg13g2_nor4_1``
     - 257
     - 0.300
     - 0.180
     - 0
   * - ``sg13g2_mux2_1``
     - 249
     - 0.295
     - 0.210
     - 0
   * - ``sg13g2_inv_2``
     - 221
     - 0.255
     - 0.330
     - 0
   * - ``sg13g2_a21o_1``
     - 210
     - 0.205
     - 0.185
     - 0
   * - ``sg13g2_xor2_1``
     - 156
     - 0.200
     - 0.130
     - 0
   * - ``sg13g2_buf_16``
     - 142
     - 0.260
     - 0.260
     - 0
   * - ``sg13g2_and2_1``
     - 139
     - 0.105
     - 0.125
     - 0
   * - ``sg13g2_nor2b_2``
     - 126
     - 0.270
     - 0.250
     - 0
   * - ``sg13g2_nand3b_1``
     - 87
     - 0.440
     - 0.230
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 81
     - 0.210
     - 0.155
     - 0
   * - ``sg13g2_and4_1``
     - 80
     - 0.355
     - 0.155
     - 0
   * - ``sg13g2_dlygate4sd2_1``
     - 78
     - 0.205
     - 0.155
     - 0
   * - ``sg13g2_nor3_2``
     - 74
     - 0.250
     - 0.240
     - 0
   * - ``sg13g2_inv_4``
     - 71
     - 0.265
     - 0.315
     - 0
   * - ``sg13g2_sdfrbpq_2``
     - 39
     - 0.295
     - 0.310
     - 0
   * - ``sg13g2_and3_1``
     - 31
     - 0.350
     - 0.295
     - 0
   * - ``sg13g2_a21oi_2``
     - 29
     - 0.255
     - 0.265
     - 0
   * - ``sg13g2_nor4_2``
     - 28
     - 0.250
     - 0.150
     - 0
   * - ``sg13g2_and3_2``
     - 16
     - 0.350
     - 0.150
     - 0
   * - ``sg13g2_nand2b_2``
     - 16
     - 0.130
     - 0.360
     - 0
   * - ``sg13g2_or2_1``
     - 11
     - 0.260
     - 0.250
     - 0
   * - ``sg13g2_or4_1``
     - 10
     - 0.320
     - 0.340
     - 0
   * - ``sg13g2_inv_8``
     - 7
     - 0.205
     - 0.245
     - 0
   * - ``sg13g2_and2_2``
     - 5
     - 0.105
     - 0.335
     - 0
   * - ``sg13g2_or3_1``
     - 5
     - 0.295
     - 0.310
     - 0
   * - ``sg13g2_inv_16``
     - 1
     - 0.325
     - 0.325
     - 0
   * - ``sg13g2_decap_4`` (beside a decap)
     - 9,847 in r35
     - 0.130
     - 0.130
     - 0
   * - ``sg13g2_decap_8`` (beside a decap)
     - 77,347 in r35
     - 0.175
     - 0.155
     - 0
   * - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``
     - 113,586 (r34)
     - no Metal1 between the rails
     - no Metal1 between the rails
     - 0
   * - ``PLANTED_VIA1`` (self-test: Via1 enclosures touching both edges)
     - none
     - 0
     - 0
     - 16, all M1.b

Not checked
-----------

- Timing, power, IR drop and the other sign-off checks on r35's files, the project's own checks and the hand-off: no signal net, wire or cell changed. A second run, ``signoff run ... -j 2 --only routing,placement,grid --out build/signoff_route``, did check the layout against the router's rules with the decaps in place:

  ::

     PASS  placement    3 of 3 items passed, 20 s
     PASS  grid         7 of 7 items passed, 384 s
     PASS  routing      6 of 6 items passed, 1368 s
             note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

  ``routing`` is the router's checker with the technology LEF's rules, fixed wires and the decaps' Metal1 included (0 violations, 0 shorts, 0 of 73,855 signal nets open); ``grid`` finds every supply pin, the decaps' too, on a net of its kind.
- The project's ``make eco`` path: the trial ran the flow's steps directly on the copy, so the repair rounds were not redone with the hook in the digest. A ``make`` in a build folder of r34 redoes the eco stage (its digest now holds the section ``fill`` and ``flow/decap.tcl``), its repair rounds and ``finish``.
- Density: the decaps add Metal1, Activ and GatPoly under the rows, and the command's DRC does not read the density rules.
- The decaps' series resistance and their effect on dynamic supply noise: the sign-off IR check is static, and no dynamic analysis exists in the flow.
- Decaps under the 19 hard placement blockages: the hook leaves those sites alone, and filler placement leaves them empty too (its cells fill exactly the 630,153 sites that the hook counts outside them, in r34 as in r35).
