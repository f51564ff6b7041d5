Biarritz-SEQ integration
========================

Biarritz-SEQ is placed in the chip as one flat hard block, ``biarritz_seq``, with its nine SRAM macros inside. The upstream classifier abuts its west edge and drives the ingress ports, the host DMA takes the egress ports on the east edge, and the register port, scan, clocks and resets leave on the south edge. The north edge has no pins. What the ports mean is in the interface document, and this document covers what the chip needs to place, connect, power and time the block. Its measured figures come from run r49 (commit cad0052, see Status), from the hand-off views written from that run's final database and from the sign-off command on that run's files. Run r49 builds the RTL in which the AXI readies change only on ``s_axi_aclk`` edges and ``csr`` takes the core reset ten ``clk`` edges late (interface document, Resets), with the flow, floorplan, constraints and clock-tree design of release 1.2, whose build was run r47. The floorplan, pins, SRAMs, power grid and constraints are the same as in r47, while the clock latency, the timing, the power and the cell counts move, since the block was synthesized and laid out again. Each figure names its run, and a few that r49 leaves unchanged still name the earlier run that measured them.

Edges and pins
--------------

The die is 2,508.48 x 1,576.26 um (run r49). The pins are placed by the floorplan on the routing tracks of their layer, beside the logic that uses them. In run r49 each pin is 0.24 um wide and reaches 1.0 um into the block from the die edge, and the edges hold these pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
   * - west
     - classifier
     - ``in_*`` (ingress)
     - 82
     - Metal3
   * - east
     - host DMA
     - ``out_*`` (egress)
     - 76
     - Metal3
   * - south
     - chip
     - ``s_axi_*``, ``irq``, ``scan_*``, ``test_mode``, ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``
     - 135
     - Metal4

The west pins lie along band A and the east pins beside the east channel. On the south edge they run west to east from the scan ports to ``irq``, all of them west of ``u_bank3``. Each edge has a pin order file, one line a pin in order along the edge, north to south on the west and east edges and west to east on the south edge. The coordinates are the pin centre in um from the block origin. The pin order files of release 1.2 (run r47) were not at hand, so those of run r49 were compared with this section rather than byte for byte. They hold the ports of the table on the same edges and layers in the order described above, the last south pin (``irq``, x 1,687.20 um) lies west of ``u_bank3`` (x 1,713.60 um), and the west file begins with the same lines as in runs r44 and r47:

.. code-block:: text

   # biarritz_seq west edge, facing the classifier: pin direction layer x y (um, pin centre)
   in_valid           input  Metal3       0.500  1404.480
   in_ready           output Metal3       0.500  1397.340

Supplies
--------

The supplies are ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast one). Their pins are the block's TopMetal1 straps, which run north to south over the whole core. In run r49's LEF they are as follows, the same figures as in runs r44 and r47:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch of the net
     - First and last strap, centre x
     - Extent in y
   * - ``VDD``
     - 49
     - 6.0 um
     - 50.4 um
     - 45.28 um, 2,464.48 um
     - 11.12 to 1,565.55 um
   * - ``VSS``
     - 50
     - 6.0 um
     - 50.4 um
     - 20.08 um, 2,489.68 um
     - 10.71 to 1,565.14 um

The two nets alternate 25.2 um apart. Nothing of the block is drawn on TopMetal2, which belongs to the chip grid. The chip joins the straps from TopMetal2 with TopVia2 where its own straps, whose preferred direction is east to west, cross them. The chip may also route signals over the block on TopMetal2.

The block's IR drop figure at run r49's sign-off was 0.041% on ``VDD`` and 0.022% on ``VSS`` at the typical corner, on the sustained workload at 65.2 mW, of which the clock tree drew 24.3 mW (run r47: 64.9 and 23.9 mW). That estimate rests on the typical corner alone and feeds every strap along its whole length, as if the chip grid touched it everywhere. We assume that the chip grid crosses each strap at least every 400 um instead, so at least four times over the block's height. A ``VDD`` strap carries about 1.1 mA of the workload's 54.4 mA (again a typical-corner estimate), spread over 1,554 um, and TopMetal1 has 0.021 ohm per square, so 6 um of strap has 3.5 mohm per um. Between two feeds 400 um apart the strap itself then drops at most 0.71 uA/um x 3.5 mohm/um x (400 um)\ :sup:`2` / 8 = 0.05 mV, against the 3% (36 mV) that the block may lose. Even a feed at the two ends alone would add only 0.75 mV. The chip's own analysis covers its grid and the TopVia2 cuts.

The rows also carry decap cells between ``VDD`` and ``VSS``. The fill step places them in the gaps between the placed cells before the plain fill goes in, and on run r49's final database they take 654,024 of the 704,080 gap sites (92.9%):

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances, run r49
     - Capacitance a cell
     - Capacitance, estimate
   * - ``sg13g2_decap_8``
     - 86,688
     - 35.46 fF
     - 3,074 pF
   * - ``sg13g2_decap_4``
     - 11,802
     - 17.92 fF
     - 211 pF
   * - total
     - 98,490
     -
     - 3.29 nF

The rows have more gap than in run r39 (629,658 sites), because the tree design of release 1.1 needs fewer cells (2,064 clock-gate copies and 1,992 delay cells in run r49, against 6,207 and 5,941 in run r39). They have a little less than in run r47 (707,004 sites), whose tree had 2,073 clock-gate copies and 1,754 delay cells. The other 50,056 sites, in pieces of one to three sites, hold 16,034 ``sg13g2_fill_2`` and 17,988 ``sg13g2_fill_1``, and the fill step refused no spot for spacing. The capacitance a cell comes from the kit's SPICE netlist of the cell and its typical models at 1 MHz, as derived in the run record of r35 (r35: decap cells in the row gaps, section Result). It leaves out the series resistance of the channels and rails, so within a clock edge the cells give less than this low-frequency figure. For scale, the workload's 65.2 mW in run r49 at 1.2 V and 117 MHz switches about 0.39 nF a cycle, so the decaps hold about 8.5 times the charge of a cycle. Their leakage in run r49, 73 uW at the typical corner by the Liberty models, is part of the sign-off power figure. The decaps are physical cells, so they are in the GDS and the block's database but not in the hand-off netlist, and an LVS of the chip against that netlist must add them.

Clocks and resets
-----------------

Both clocks must come from one source. ``s_axi_aclk`` is ``clk`` divided by two outside the block, and each of its rising edges must meet a rising edge of ``clk`` at the pins. The block times the handoff between ``axi_slave`` and ``csr`` as a full core cycle, assuming that the two pins see their edges together. Skew between the pins adds to or takes from those internal paths, which the timing models do not show, since the Liberty models have no path between the two clock pins. The chip must keep the skew between the pins within the window below. It is the slack of the paths between the two clocks in run r49's final layout, timed with ideal, equal edges at the pins and the SDC's uncertainty and derates, on the hand-off SPEF at each corner's capacitance.

.. list-table::
   :header-rows: 1

   * - ``s_axi_aclk`` at its pin
     - Slow corner
     - Fast corner
     - Bound by
   * - later than ``clk``, at most
     - 0.272 ns
     - 0.079 ns
     - hold from ``u_csr.rsp_rdata[28]`` to ``u_axi.s_axi_rdata[28]``
   * - earlier than ``clk``, at most
     - 0.566 ns
     - 0.187 ns
     - hold from ``u_axi.req_wdata[5]`` to ``u_csr.walk_limit[5]``

The setup paths between the clocks leave more room at the slow corner: 1.455 ns for ``s_axi_aclk`` later (``u_axi.req_addr[2]`` to ``u_csr.rsp_rdata[26]``) and 4.706 ns for it earlier (``u_csr.rsp_valid`` to ``u_axi.s_axi_rresp[1]``). Run r47's window was 0.196 and 0.594 ns at the slow corner and 0.041 and 0.211 ns at the fast one, so a chip set up for release 1.2 has more room for a late ``s_axi_aclk`` in r49 and less for an early one.

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the pin
   * - ``clk``
     - 8.55 ns in functional mode, 40 ns in scan shift
   * - ``s_axi_aclk``
     - ``clk`` divided by two (17.1 ns) in functional mode, rising edges aligned with every other ``clk`` rising edge. 40 ns in scan shift
   * - ``rst_n``
     - active low, asserted asynchronously, at least 16 ``clk`` cycles long
   * - ``s_axi_aresetn``
     - active low, asserted asynchronously, at least 8 ``s_axi_aclk`` cycles long
   * - ``test_mode``
     - static, 0 in functional mode and 1 in scan shift, changed at least two ``clk`` cycles before the first edge that relies on it
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift

Each domain releases its reset through its own ``reset_sync``, so the chip may assert and release either reset at any time, and either alone, as the interface document describes under Resets. ``rst_n`` also reaches the registers of ``csr`` through ``u_csr_reset``, ten plain flops on ``clk``, so they enter and leave reset ten ``clk`` edges after ``rst_n`` falls and rises. Only ``s_axi_aresetn`` clears the AXI readies without a clock edge. In run r49's database the clears of the flops behind ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` come from ``u_axi_reset`` alone, or from ``s_axi_aresetn`` through the scan bypass, and ``rst_n`` reaches no register clocked by ``s_axi_aclk``. Both clocks must run during either reset, since the release and each domain's view of the other's reset go through synchronizers. In scan shift ``test_mode`` bypasses the synchronizers, so the resets then reach the flops directly and must be held high while the chains shift.

Clock latency
~~~~~~~~~~~~~

The models carry the latency of each clock from its pin to the registers as a clock tree path, the earliest and the latest register, with an ideal edge at the pin and without derates. Each model is written at its corner's capacitance as sign-off reads it (see Corners). The table comes from the models of run r49, and ``make handoff-latency`` prints it from the models in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``s_axi_aclk`` min
     - ``s_axi_aclk`` max
     - ``clk`` pin capacitance
   * - slow
     - 1.683 ns
     - 2.290 ns
     - 2.112 ns
     - 2.194 ns
     - 0.0187 pF
   * - typ
     - 1.107 ns
     - 1.499 ns
     - 1.328 ns
     - 1.381 ns
     - 0.0196 pF
   * - fast
     - 0.747 ns
     - 1.030 ns
     - 0.895 ns
     - 0.930 ns
     - 0.0206 pF

These are the rising edges, on which every register is clocked. In the same models the falling edges of ``clk`` arrive from 0.040 ns earlier to 0.015 ns later than the rising ones, and those of ``s_axi_aclk`` from 0.001 ns earlier to 0.060 ns later. The ``clk`` pin is the input of the tree's root buffer, which is why it loads only about 20 fF, and the ``s_axi_aclk`` pin loads 3.9 to 4.4 fF. The pin loads include the wire to the first cell, so they follow the corner's capacitance too.

A chip that was set up for release 1.2 must move its clock offsets to take the views of run r49. The models of run r47, release 1.2's build, gave ``clk`` 1.610 to 2.280 ns at the slow corner, 1.047 to 1.459 ns at the typical one and 0.710 to 0.988 ns at the fast one, so r49's latest ``clk`` register is 0.010 ns later at the slow corner, 0.040 ns later at the typical corner and 0.042 ns later at the fast corner, and its earliest is 0.073, 0.060 and 0.037 ns later. The ``s_axi_aclk`` registers come earlier, by 0.130, 0.076 and 0.041 ns at their latest (r47: 2.324, 1.457 and 0.971 ns). Only the RTL changed against r47, but the block was built again from it, so the tree of release 1.1 (specification, section Clock tree) was built anew on the new placement. The models are written the same way and at the same capacitance factors as release 1.2's.

The latency is a scalar, so it does not follow the edge that the chip delivers. The project's layout check times the same tree with the SDC's ``sg13g2_buf_4`` ahead of ``clk``, and at the slow corner it reads the extracted capacitance 12% high, as sign-off does. In run r49 it reads 1.737 to 2.344 ns there, mean 2.071 ns over the balanced registers, which is 0.054 ns later than the slow model at both ends. Run r49's database was timed again the way the check times it, on the hand-off SPEF at the slow corner's capacitance, with the driver and without it. With the driver this gives the check's own figures, and without it 1.683 to 2.290 ns, as in the slow model. The 0.054 ns at the latest register splits as follows:

.. list-table::
   :header-rows: 1

   * - Part of the difference
     - Slow corner, run r49
   * - the buffer itself driving the pin, 0.054 ns slew at the pin
     - 0.024 ns
   * - the slower edge at the block's root buffer
     - 0.030 ns

The chip's timer counts the buffer's own delay on its own side. The slower edge is an error of the scalar model, and a sharp edge at the pin keeps it small. For an edge as slow as that buffer's, the slow model's latency is therefore about 0.03 ns early, an estimate from run r49's timing. Runs r33, r39, r44 and r47 split their difference the same way.

The port budgets below count from the mean arrival at the block's registers. The chip therefore clocks the classifier's and the DMA's registers at the ports together with the block's registers, not with its pin, so its tree reaches the ``clk`` pin earlier by the block's latency. For example, run r49's fast model asks ``in_data[0]`` to hold 0.527 ns after the edge at the ``clk`` pin. A classifier register clocked with the pin would need that much delay on the path, while one clocked with the block's registers, 0.747 to 1.030 ns after the pin, needs none.

Port budgets
------------

The block was closed against these budgets in functional mode. Each counts from the mean clock arrival at the block's registers, and gives the time that the chip may take outside the block, before the pin for an input and after it for an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - At sign-off
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_first``, ``in_last``, ``in_ctx``
     - ``clk``
     - 3.4 ns
     - 0 ns
     - driven by ``sg13g2_buf_4``
   * - ``in_ready``
     - ``clk``
     - 3.4 ns
     - 0 ns
     - 10 fF load
   * - ``out_ready``
     - ``clk``
     - 4.3 ns
     - 0 ns
     - driven by ``sg13g2_buf_4``
   * - ``out_valid``, ``out_data``, ``out_keep``, ``out_first``, ``out_last``
     - ``clk``
     - 4.3 ns
     - 0 ns
     - 20 fF load
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 7.7 ns
     - 0 ns
     - driven by ``sg13g2_buf_4``
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     - 7.7 ns
     - 0 ns
     - 10 fF load
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - a quarter of the period (2.1375 ns, 10 ns in scan shift)
     - 0 ns
     - inputs driven by ``sg13g2_buf_4``, 10 fF on outputs
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - a quarter of the period (4.275 ns, 10 ns in scan shift)
     - 0 ns
     - as the other scan ports
   * - ``rst_n``, ``s_axi_aresetn``
     -
     - none, the block bounds 8.55 ns from the pin to its synchronizer, without clock latency
     - no hold check
     - driven by ``sg13g2_buf_4``

The ``out_ready`` budget has the least margin behind it. At run r49's sign-off the worst setup path from any port started at ``out_ready`` (to ``u_egress.credit_used[3]``), with 0.255 ns to spare at the slow corner with derates and uncertainty (run r47: 0.381 ns). The next is ``in_valid``, with 1.445 ns. The block's worst setup path at that corner is internal (0.164 ns), and at the typical and fast corners the path from ``out_ready`` is the worst of the whole block (1.681 and 2.497 ns). The least hold margin behind an input budget is 0.053 ns, at the fast corner from ``scan_in[7]`` to ``u_axi.req_wdata[23]`` (r47: 0.036 ns), and the least behind an output budget is 0.133 ns at ``s_axi_arready`` (r47: 0.157 ns at ``out_data[46]``). These figures are read from the sign-off command's timing tables of the functional mode at each corner.

What the chip adds
------------------

- **Antenna protection at the edge.** The abstract carries no antenna data. None of the block's 620 antenna diodes sits on a port net (run r49, read from its final DEF), as in run r47 (522 diodes), while run r44 had one on the input ``s_axi_araddr[8]``. The chip's wire on each of the 167 block inputs reaches a gate inside the block that the chip's router cannot see, so the chip places a diode beside each block input that it drives, or checks those nets with the gate area of the block's input buffers. The 126 outputs are driven from inside, and their drains protect the chip's wire.
- **Fill.** The rows of run r49 hold decap cells and plain filler cells (see Supplies), and neither is density fill. The GDS of run r49 holds no density fill on any layer (no shape on the kit's fill datatype 22), because the flow's density fill step is not enabled, and the DRC of run r49's sign-off ran the kit's 862 rules without the density rules (``density was not checked``). The chip's fill covers the block's area on every layer that the kit's density rules count, and its density check must count the Activ, GatPoly and Metal1 that the decaps add under the rows.
- **The TopMetal2 grid.** The chip's grid joins the TopMetal1 straps from TopMetal2, at the feed pitch assumed above. The block has no supply ring of its own.
- **Clock drivers.** The chip delivers ``clk`` and ``s_axi_aclk`` with aligned rising edges at the pins, a sharp edge into the 0.02 pF of ``clk``, and the tree offset described under Clock latency.

Hand-off views
--------------

``make handoff`` writes the views from the final database (``6_final.odb`` and ``6_final.gds`` of the flow) into ``build/handoff``, and checks them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``biarritz_seq.gds``
     - the routed layout, SRAMs included
     - a copy of the flow's final GDS
   * - ``biarritz_seq.lef``
     - abstract with pins and obstructions
     - ``flow/write_views.tcl``
   * - ``biarritz_seq.v``
     - netlist without fill, decap and antenna cells
     - ``flow/write_views.tcl``
   * - ``biarritz_seq.spef``
     - parasitics of every net
     - ``flow/write_views.tcl``
   * - ``biarritz_seq_west.pins``, ``_east.pins``, ``_south.pins``
     - pin order of each edge
     - ``flow/write_views.tcl``
   * - ``biarritz_seq_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model in functional mode, at the corner's capacitance
     - ``flow/write_timing_model.tcl``, one session a corner
   * - ``biarritz_seq_func.sdc``, ``_shift.sdc``
     - mode constraints as read on the final database
     - ``flow/write_sdc.tcl``, one session a mode

Every session runs through OpenROAD-flow-scripts with the platform and the SRAM views loaded, in a work area of its own (``build/handoff_work``), so that it never writes into the flow's.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - SRAMs
     - Wire capacitance
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x nominal
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x nominal

The kit ships the SRAMs' fast views at -55 C, and the fast model uses them beside the cells at -40 C as the flow does. Each model is written in an OpenROAD session that has only its own corner loaded. With the slow corner loaded as well, a fast model written from run r33's database gave ``out_valid`` 2.425 ns after ``clk`` where the block's own fast timing reads 1.096 ns, which would hide hold misses at the chip.

The kit's extraction rules hold one nominal corner, so the hand-off has a single SPEF, the nominal one. The sign-off command reads that extraction with the capacitance 1.12 times higher at the slow corner and 0.88 times at the fast one, by the SPEF's capacitance unit, and takes it as it is at the typical corner. Each model is therefore written from a copy of the hand-off SPEF whose ``*C_UNIT`` line carries its corner's factor (``build/handoff_work/biarritz_seq_slow.spef`` and so on, which are not hand-off views). On run r49 each copy equals the sign-off command's SPEF of the same corner apart from the write date, and the typical copy equals the hand-off SPEF. A chip that times the block flat with maximum and minimum RC scales the nominal SPEF the same way, by setting ``*C_UNIT 1.12 PF`` or ``*C_UNIT 0.88 PF``. Resistance is not scaled at any corner.

Abstract
~~~~~~~~

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``, whose obstructions also cover the block's own pins. The top router then finds no access to them, so the obstructions are written again over the whole die on Metal1 to TopMetal1, less a notch one routing pitch wider than each signal pin. TopMetal2 is free. The supply straps stay under the TopMetal1 obstruction, and the chip reaches them from above.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are made from the functional constraints (``constraints/func.sdc``) on the extracted parasitics at the corner's capacitance, with the clocks propagated through the block's tree and their source latency set to zero. The SDC's driving cells are dropped while the model is written, because ``write_timing_model`` would otherwise add the clock pin's driver into every arc and the chip's own driver would count twice. While it times the block, ``write_timing_model`` also sets the SDC's port delays, port loads and derates aside, and its setup and hold figures hold no clock uncertainty. The chip's own derates and uncertainty therefore apply on top of the models.

Setup and hold of an input count from the clock pin, with the block's tree included. The clock-to-output tables are indexed by the load the chip puts on the pin, and at the pin's own capacitance in the model they equal the block's delay with no load outside. The functional case analysis holds ``scan_en`` and ``test_mode`` constant, so they carry no arcs. ``scan_in`` and ``scan_out`` carry the arcs of functional mode against their chain's clock, ``s_axi_aclk`` for chain 7 and ``clk`` for the rest. ``rst_n`` carries a setup arc to ``clk`` and ``s_axi_aresetn`` one to ``s_axi_aclk``, and neither has a hold arc. The setup arc is the bound of one core cycle from the pin to the first flops that take the reset. ``rst_n`` has no arc against ``s_axi_aclk`` in run r49's models at any corner, since in its database ``rst_n`` reaches no register of that clock. The AXI side learns of the core reset only from the core's ready, through two flops of its own. The supply ports that ``write_timing_model`` lists as plain inputs are taken out, so the model's pins match the netlist.

The mode constraints are the project's SDC files read on the final database with the clock tree marked as built, and written back by ``write_sdc``. Each port delay then names the register whose clock arrival is nearest the mean (``-reference_pin``) in place of the ``at_mean_arrival`` call in the project's SDC. They are the block's own constraints, for timing the block flat inside the chip, and they keep the driving cells and loads of the block's sign-off.

Checks
~~~~~~

``make handoff`` fails unless every view is present and not empty, the pins of the LEF, of each Liberty model and of the three pin order files equal the netlist's ports bit by bit, the west file holds the ``in_*`` ports and the east file the ``out_*`` ports and no others, and the LEF obstructs Metal1 to TopMetal1 and no other layer. ``make handoff-check`` runs the same check on the views already written. ``make handoff-selftest`` runs it on the small case in ``tests/cases/handoff``, whose LEF lacks the pin of ``in_data[2]`` and whose Liberty model has a pin (``in_error``) that the netlist lacks, and it fails unless these two, and nothing else, are reported.

``make handoff`` then compares each model with the block's own timing (``make handoff-arcs`` on the views already written). For each corner an OpenROAD session loads only that corner, reads the database and the same copy of the hand-off SPEF at the corner's capacitance that the model was written from, and times the block as ``write_timing_model`` does: the functional SDC without its driving cells, propagated clocks, no source latency, no port delays or loads, no derates and no clock uncertainty. With the port delay at zero, an input's setup is then the period less the worst setup slack from the pin, its hold the worst hold slack negated, and an output's delay the period less the worst slack to the pin. These arcs are compared, rising and falling: the setup of ``in_valid`` and the hold of ``in_data[0]`` against ``clk``, the clock-to-output of ``out_valid`` and ``out_data[0]`` from ``clk``, the setup of ``s_axi_awvalid`` against ``s_axi_aclk`` and the clock-to-output of ``s_axi_rvalid`` from it. The check fails where the model and the block differ by more than 0.002 ns, where an arc is missing from the model, or where the session or the comparison cannot run.

The tolerance was set on run r20, and run r33 bears it out. The three models of run r33 agreed with the block to 0.00015 ns in the output tables, which are interpolated at the pin's own load, and to 0.00001 ns in the setup and hold arcs. Two wrong fast models written from the same database missed by much more. One written with the slow corner loaded as well was off by 0.0002 to 1.75 ns an arc, and one written with the SDC's driving cells kept by 0.0018 to 0.020 ns. At 0.002 ns the check fails eleven of the twelve arcs of each. The second error is smaller than it was on run r20 because the ``clk`` pin now loads only the root buffer, so the driver adds little delay. On the models of run r49, written at each corner's capacitance, the check reads at most 0.00014 ns in the output tables and 0.00001 ns in the setup and hold arcs.

``make handoff-arcs-selftest`` needs no database, so it can run in CI. Its case is run r20's fast model cut to the compared arcs, with the block's figures from that run. The check must pass the case as it is. On a copy that counts the 0.26 ns setup uncertainty into ``in_valid``, carries the slow corner's ``out_valid`` table, moves the hold of ``in_data[0]`` by 0.0025 ns on the rising edge and 0.0015 ns on the falling one, and relates ``s_axi_rvalid`` to ``clk``, the check must report every change but the one within tolerance, and nothing else.

Since the arc check times the block on the model writer's own copy of the SPEF, it cannot see a model written from the wrong extraction. ``make handoff`` therefore ends with the corner check (``make handoff-corners`` on the views already written), which compares each model with the block as sign-off reads it. For each corner the check writes its own copy of the hand-off SPEF with the corner's factor (see Corners) in ``build/handoff_work/corner_check``, and an OpenROAD session with that corner alone loaded times the block on it under the conditions above. Two kinds of figures are compared, rising and falling:

- The earliest and latest clock arrival of ``clk`` and ``s_axi_aclk`` against the model's clock tree paths. The arrival is read at every register clock pin of the clock, the SRAM clock pins included, with an ideal edge at the port, no source latency and no derates, which is how the model defines the paths.
- An input's setup and hold and an output's delay for each interface of the interface document, as below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input, setup and hold
     - Output, delay from the clock
   * - ingress
     - ``clk``
     - ``in_data[0]``
     - ``in_ready``
   * - egress
     - ``clk``
     - ``out_ready``
     - ``out_valid``
   * - AXI4-Lite
     - ``s_axi_aclk``
     - ``s_axi_wdata[0]``
     - ``s_axi_rvalid``, ``irq``
   * - scan, chains 0 to 6
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - scan, chain 7
     - ``s_axi_aclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - resets
     - ``clk``, ``s_axi_aclk``
     - ``rst_n`` against ``clk`` and ``s_axi_aresetn`` against ``s_axi_aclk``, setup of the rising edge alone
     -

A reset's only arc in the model is the setup of its release. The SDC bounds that path with ``set_max_delay -ignore_clock_latency``, whose slack holds no clock arrival, while the model counts it as the check at the first flops against the clock tree. The check therefore takes the latest data arrival at such a flop less that flop's clock arrival, plus its recovery or setup margin. ``rst_n`` reaches the clears of the two flops of ``u_core_reset`` and the data input of the first flop of ``u_csr_reset``, and in run r49 the latter sets the arc (-1.326 ns in the slow model, where the two clears give -1.432 and -1.479 ns). The models carry no other reset arc, so the check compares every one. The check fails where a figure differs from the model by more than 0.01 ns, where a figure or an arc is missing, where a line of the model or of the figures cannot be read, or where a session fails. The models of run r49 agree with the block to 0.00015 ns (the rising edge of ``in_ready`` at the slow corner), and runs r39, r44 and r47 and trial r36 agreed as closely. The nominal models of run r34 differ from r36's block by up to 0.175 ns at the slow corner (``scan_out[0]``) and 0.078 ns at the fast one, so 0.01 ns separates right and wrong models widely.

``make handoff-corners-selftest`` needs no database and runs in ``make ci``. Its case in ``tests/cases/handoff`` holds run r34's slow and fast models, written from the nominal extraction, and trial r36's, each cut to the compared pins, with the block's figures that the corner check timed on r36. The folder's ``make_corners_case.sh`` wrote all six files, and each file's first line says so. The check must pass r36's models and fail r34's, with the latest rising ``clk`` arrival among the failures.

Status
------

Release 1.2 is commit 1f00b92, signed off by run r48 (``make signoff SIGNOFF_ARGS=--release`` in the clone and build folder of run r47, its build), which gave SIGNOFF PASS with the release bars (30 checks passed, nothing pending) and every own check passing, with every figure that it compared equal to r47's. Release 1.1 (commit a0b9eb7, run r45) was the signed-off block before it.

Run r49 is ``make finish handoff`` from a fresh clone of commit cad0052 and an empty build folder at 15 threads, then ``make signoff SIGNOFF_ARGS=--record`` in the same clone and build folder on commit b4611cf, which gave SIGNOFF PASS with every own check passing. Between the two commits only tests and documents changed, which no flow stage reads, and make redid no stage. Against run r47, the build of release 1.2, it changes only the RTL of the register port's core reset. With the new synthesis the placement, the tree, the repair rounds (two, where r47 took three), the decap cells and the antenna diodes move too.

``make handoff`` wrote all twelve views from r49's final database, and the pin check passed (``handoff: 12 views in build/handoff, pins equal to the netlist's ports``). Release 1.2's LEF and pin order files are not at hand, so r49's were not compared with them byte for byte. They were compared with this document instead. The LEF has the die size of Edges and pins, 293 signal pins of 0.24 x 1.0 um (158 on Metal3 and 135 on Metal4), the straps of the Supplies table and obstructions on Metal1 to TopMetal1 alone, and the pin order files match the pin table. The models, the netlist, the SPEF, the GDS and the reference pins of the mode SDCs follow r49's database.

The arc check and the corner check ran within ``make handoff`` on the same views, and both passed at every corner. Both ran again at the start of ``make signoff`` with the same figures. The models are written at each corner's capacitance, and the arc check times the block on the same copy of the SPEF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Edge
     - slow, model and block
     - typ, model and block
     - fast, model and block
   * - ``in_valid`` setup
     - rise
     - 1.08533, 1.08533
     - 0.47533, 0.47533
     - 0.17490, 0.17490
   * - ``in_valid`` setup
     - fall
     - 0.56034, 0.56034
     - 0.16394, 0.16394
     - -0.00918, -0.00918
   * - ``in_data[0]`` hold
     - rise
     - 1.07132, 1.07133
     - 0.73962, 0.73962
     - 0.52652, 0.52652
   * - ``in_data[0]`` hold
     - fall
     - 1.06508, 1.06508
     - 0.73282, 0.73282
     - 0.53266, 0.53266
   * - ``out_valid`` clock-to-output
     - rise
     - 2.63431, 2.63445
     - 1.68830, 1.68820
     - 1.13791, 1.13791
   * - ``out_valid`` clock-to-output
     - fall
     - 2.60056, 2.60068
     - 1.66726, 1.66717
     - 1.12765, 1.12765
   * - ``out_data[0]`` clock-to-output
     - rise
     - 2.60153, 2.60152
     - 1.64898, 1.64895
     - 1.09598, 1.09594
   * - ``out_data[0]`` clock-to-output
     - fall
     - 2.57807, 2.57807
     - 1.63423, 1.63420
     - 1.08974, 1.08970
   * - ``s_axi_awvalid`` setup
     - rise
     - -0.07601, -0.07601
     - -0.16546, -0.16546
     - -0.19538, -0.19538
   * - ``s_axi_awvalid`` setup
     - fall
     - -0.46974, -0.46974
     - -0.38173, -0.38173
     - -0.32078, -0.32078
   * - ``s_axi_rvalid`` clock-to-output
     - rise
     - 2.80548, 2.80549
     - 1.74808, 1.74800
     - 1.16311, 1.16319
   * - ``s_axi_rvalid`` clock-to-output
     - fall
     - 2.78305, 2.78306
     - 1.73433, 1.73426
     - 1.15513, 1.15521

All figures are in ns. The corner check compared 42 figures at each corner on its own scaled copies of the SPEF, and it printed ``PASS corner check: 42 arcs of build/handoff/biarritz_seq_slow.lib within 0.010 ns of the block`` and the same for the typical and fast models:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures passed
     - Clock latency, largest difference
     - Input setup, hold and release, largest difference
     - Output delay, largest difference
   * - slow
     - 42 of 42
     - 0.00000 ns
     - 0.00001 ns
     - 0.00015 ns (``in_ready``)
   * - typ
     - 42 of 42
     - 0.00001 ns
     - 0.00000 ns
     - 0.00010 ns (``out_valid``)
   * - fast
     - 42 of 42
     - 0.00001 ns
     - 0.00001 ns
     - 0.00008 ns (``s_axi_rvalid``)

The two wrong fast models of the Checks section were written from run r33's database in sessions of their own, and the comparison of ``make handoff`` (``scripts/check_model_arcs.py`` with the same arcs and tolerance) was run on each against the block's figures of that run. Both failed, with eleven of twelve arcs each. ``make handoff`` itself was not run on a copy of the views with a wrong model. ``make signoff`` does not run ``make handoff-selftest``, ``make handoff-arcs-selftest`` and ``make handoff-corners-selftest``, and all three pass at commit b4611cf in a separate clone, with their work files outside it.

The project's own checks ran in the same ``make signoff`` and all passed, and every self-test failed on its bad input as it should (``own-checks-selftest: every check failed on its bad input``). The layout check passes at both corners (``PASS layout slow: utilization 63.1 %, clk insertion 2.344 ns skew 0.331 ns, axi_clk insertion 2.218 ns skew 0.081 ns (extracted parasitics)``). The ``clk`` skew at the slow corner is 0.019 ns under its budget of 0.35 ns (run r47: 0.038 ns), and at the fast corner it is 0.147 ns. The SRAM clock pins are read at -0.276 ns against their -0.250 ns offset, spread over 0.196 ns (run r47: 0.175 ns), and the check accepts the offsets of the W3 and stage clock gate groups (+0.186 and +0.078 ns at the slow corner, against +0.25 and +0.15 ns) and of the SRAM pins at both corners. The slow model's ``clk`` latency (2.290 ns) is within the project's insertion budget of 2.5 ns, and so is the check's reading with the SDC's driver and the slow corner's higher capacitance (2.344 ns). The scan check shifts all eight chains, and the AXI chain now has 81 flops (run r47: 83), since the two flops of ``u_core_reset_axi`` are gone.

The trunk keeps its non-default rule to the end (``PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire``), with 932.6 of 940.1 um of ``clknet_clkbuf_root``, 436.9 of 438.3 um of ``clknet_clkbuf_trunk_south`` and 1,715.6 of 1,732.5 um of ``clknet_clkbuf_trunk_north`` at double width. The margin check passes in both modes at every corner, and at the slow corner every pin is at least 8.9% under its limits:

.. list-table::
   :header-rows: 1

   * - Limit, slow corner
     - Closest pin, run r49
     - Value and limit
     - Under the limit
   * - slew
     - ``wire31604/A``
     - 2.284 of 2.507 ns
     - 8.9%
   * - capacitance
     - ``place22239/X``
     - 0.273 of 0.300 pF
     - 8.9%

The sign-off command of run r49 on commit b4611cf passed (``SIGNOFF PASS biarritz_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``). It ran with ``--record`` alone, so it wrote 20 figures to ``runs/signoff.csv``, compared none and ran without the release bars, and its report says ``release`` false. A release is signed off with those bars (run records, Releases). The figures of the sign-off that the chip needs are these:

.. list-table::
   :header-rows: 1

   * - Figure, run r49
     - Value
   * - setup slack, functional mode, slow corner
     - 0.164 ns
   * - hold slack, fast corner, functional and shift mode
     - 0.0302 ns, 0.0358 ns
   * - closest slew, slow corner
     - 0.5185 of 0.5952 ns (``u_assembler.u_desc.u_sram/A_ADDR[5]``)
   * - closest capacitance, slow corner
     - 50.37 of 64 fF (``u_buffer.u_bank1.u_sram/A_DOUT[53]``)
   * - power, typical corner, workload
     - 65.22 mW, 24.35 mW of it in the clock tree
   * - IR drop, typical corner
     - 0.041% on ``VDD``, 0.022% on ``VSS``
   * - DRC
     - 0 markers of 862 rules, density not checked
   * - LVS
     - 198,224 instances, 65,796 nets and 295 ports compared, no fault

The sign-off command's closest pins are those with the least slack (0.077 ns of slew and 13.6 fF of capacitance), while the margin check above ranks the pins by the share of their limit, so the two name different pins in run r49.

Release 1.0 (commit 43358b9) is signed off by run r34 with the sign-off command's release bars. Its slow and fast models rest on the nominal extraction, which the corner check fails at both corners (36 and 28 of 42 figures on trial r36's block), and its clock trunk lost the double-width rule in the repair rounds. Neither holds for the views of runs r39, r44, r47 and r49.
