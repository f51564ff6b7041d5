r36: timing models at each corner's capacitance
===============================================

The hand-off of run r34's final database, with each Liberty model written from the SPEF as the sign-off command reads it at that corner. Up to r34 every model was written from the nominal extraction, while sign-off reads its capacitance 1.12 times at the slow corner and 0.88 times at the fast one. The slow model's ``clk`` latency was therefore 0.065 ns early. The model arc check could not see it, because it timed the block on the same nominal SPEF as the model.

The fix writes a copy of the hand-off SPEF for each corner with the capacitance unit set to that corner's factor (``*C_UNIT 1.12 PF``, ``1 PF``, ``0.88 PF``) in ``build/handoff_work``. Each model and the arc check at its corner read that copy. The hand-off SPEF itself stays nominal. The copies equal the sign-off command's slow, typical and fast SPEFs of run r34 past their date line (compared with ``cmp`` on r34's sign-off folder). A new corner check ends ``make handoff``. It scales the hand-off SPEF again into a folder of its own, times the block on that copy in a session a corner, and compares the earliest and latest arrival of both clocks and 18 arcs over every interface with the model, 42 figures in all, within 0.01 ns.

How it ran
----------

The build folder holds copies of r34's ``flow``, ``handoff`` and ``handoff_work`` folders. The hand-off rules go by file dates, and a fresh clone dates its files later than the copied views, so every tracked file of the clone was dated 08:00 UTC, before r34's build, with ``touch``. Make then redid only what the changed scripts feed. The first lines of its output show no flow stage and no ``stamp.sh`` line, and ``write_views.tcl`` did not run, so the hand-off SPEF, netlist, LEF, GDS and pin files are r34's.

A first ``make handoff`` wrote the corner copies, the three models and the two mode SDCs (``flow/handoff_session.tcl`` had changed), and the arc check passed. Its corner check failed, because every session stopped with ``time_model_arcs: no path -fall_from ...`` on the falling edge of a reset, for which the model has no arc either. The arcs were then given an optional ``:rise`` and the resets their own kind, ``release``, as described below. The second ``make handoff``, on the flow and script files that commit 0ddc5d5 holds, ran from 16:33 to 16:39 UTC at 4 threads a session and wrote the copies and the models again, then ran the pin, arc and corner checks. It exited 0. A third ``make handoff`` at commit a23b60e, whose hand-off files differ from 0ddc5d5's in comments only, ran from 16:41 to 16:47 UTC, passed the same checks and wrote the three models and the corner check's figures byte for byte as before.

The SDCs equal r34's byte for byte, and so does the typical model. The slow and fast models differ from r34's.

Clock latency
-------------

Rising edges, as ``make handoff-latency`` prints them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Models
     - ``clk`` min
     - ``clk`` max
     - ``s_axi_aclk`` min
     - ``s_axi_aclk`` max
     - ``clk`` pin capacitance
   * - slow
     - r34, nominal
     - 1.566 ns
     - 2.252 ns
     - 2.146 ns
     - 2.248 ns
     - 0.0188 pF
   * - slow
     - r36, x1.12
     - 1.641 ns
     - 2.317 ns
     - 2.167 ns
     - 2.273 ns
     - 0.0191 pF
   * - typ
     - r34 and r36, nominal
     - 1.070 ns
     - 1.486 ns
     - 1.361 ns
     - 1.434 ns
     - 0.0199 pF
   * - fast
     - r34, nominal
     - 0.778 ns
     - 1.063 ns
     - 0.924 ns
     - 0.978 ns
     - 0.0212 pF
   * - fast
     - r36, x0.88
     - 0.737 ns
     - 1.016 ns
     - 0.916 ns
     - 0.968 ns
     - 0.0209 pF

The latest ``clk`` register moves 0.065 ns later at the slow corner, the figure that the integration notes had estimated, and 0.046 ns earlier at the fast corner. The layout check's slow reading of run r33 (2.372 ns, with the SDC's driver) is now 0.055 ns above the slow model, which is the driver's delay and edge as split on r33.

Checks
------

Arc check, 12 arcs a corner within 0.002 ns, largest difference 0.00021 ns (``s_axi_rvalid`` at the slow corner)::

   PASS model arcs: 12 arcs of build/handoff/biarritz_seq_slow.lib within 0.002 ns of the block
   PASS model arcs: 12 arcs of build/handoff/biarritz_seq_fast.lib within 0.002 ns of the block
   PASS model arcs: 12 arcs of build/handoff/biarritz_seq_typ.lib within 0.002 ns of the block

Corner check on r36's models, largest difference 0.00021 ns::

   PASS corner check: 42 arcs of build/handoff/biarritz_seq_slow.lib within 0.010 ns of the block
   PASS corner check: 42 arcs of build/handoff/biarritz_seq_fast.lib within 0.010 ns of the block
   PASS corner check: 42 arcs of build/handoff/biarritz_seq_typ.lib within 0.010 ns of the block

The same comparison (``scripts/check_model_arcs.py`` with the check's arcs, tolerance and label) on r34's nominal models against the figures of r36's corner check, largest difference 0.175 ns at the slow corner and 0.078 ns at the fast one (``scan_out[0]``)::

   FAIL min_latency      clk            clk         rise    1.56560   1.64126  -0.07566
   FAIL max_latency      clk            clk         rise    2.25225   2.31702  -0.06477
   FAIL corner check: 36 of 42 arcs of /var/cache/biarritz/build34/handoff/biarritz_seq_slow.lib differ from the block by more than 0.010 ns or are missing
   PASS corner check: 42 arcs of /var/cache/biarritz/build34/handoff/biarritz_seq_typ.lib within 0.010 ns of the block
   FAIL min_latency      clk            clk         rise    0.77834   0.73714  +0.04120
   FAIL max_latency      clk            clk         rise    1.06255   1.01650  +0.04605
   FAIL corner check: 28 of 42 arcs of /var/cache/biarritz/build34/handoff/biarritz_seq_fast.lib differ from the block by more than 0.010 ns or are missing

The nominal models' figures within 0.01 ns lie on the short ``s_axi_aclk`` tree, apart from the setup of ``out_ready`` at the fast corner. At the slow corner they are the setup and hold of ``scan_in[7]`` and the rising ones of ``s_axi_wdata[0]``. At the fast corner they are three of the eight ``s_axi_aclk`` latency figures (0.0068 to 0.0094 ns off), ``s_axi_wdata[0]``, ``scan_in[7]`` and ``s_axi_aresetn``. Every ``clk`` latency figure and every output delay fails at both corners.

The self-tests, on the case that ``tests/cases/handoff/make_corners_case.sh`` wrote from r34's hand-off folder, r36's models and r36's corner figures::

   slow, run r36: PASS corner check: 42 arcs of tests/cases/handoff/corners_case_slow.lib within 0.010 ns of the block
   slow, run r34: FAIL corner check: 36 of 42 arcs of tests/cases/handoff/corners_case_nominal_slow.lib differ from the block by more than 0.010 ns or are missing
   fast, run r36: PASS corner check: 42 arcs of tests/cases/handoff/corners_case_fast.lib within 0.010 ns of the block
   fast, run r34: FAIL corner check: 28 of 42 arcs of tests/cases/handoff/corners_case_nominal_fast.lib differ from the block by more than 0.010 ns or are missing
   handoff-corners-selftest: the models of r36 passed and the nominal ones failed at both corners

``make handoff-selftest`` and ``make handoff-arcs-selftest`` still pass. The corner check's failure on a session was seen in the first ``make handoff`` (``FAIL corner check: the slow session failed``, then ``FAIL corner check: cannot read .../figures_slow.txt``).

Resets
------

The model's only arc of ``rst_n`` and ``s_axi_aresetn`` is the setup of the rising edge. The SDC bounds that path by ``set_max_delay -ignore_clock_latency``, and ``write_timing_model`` counts it as the recovery check against the clock tree. The period less the worst slack gave 0.475 ns for ``rst_n`` at the slow corner, where the model has -1.520 ns. The check's ``release`` kind takes the latest data arrival at a synchronizer flop less its clock arrival plus the recovery margin (0.208 - 1.995 + 0.266 = -1.520 ns at ``u_core_reset.stage1``), which matches the model at every corner.

Not checked
-----------

- The release views of run r34 are not rewritten. Their slow and fast models are still the nominal ones, which the corner check fails.
- ``make signoff`` and the sign-off command were not run on r36's views, and ``make ci`` was not run whole (its flow part needs the placement). Its hand-off self-tests were run alone.
- The corner check compares scalar figures at an ideal clock edge and the output tables at the pin's own load only. The table slopes, the slew into the clock pin and the other ports of each interface are not compared.
- In this trial the corner check took the sign-off factors from the same variables of ``flow/handoff.mk`` as the model writer, so a wrong factor there would have passed both. The factors were read from the sign-off command's corners note and its SPEFs of run r34. The check has since kept its own list of the factors (``HANDOFF_CHECK_CAPACITANCE``), so a wrong factor of the model writer shows as a difference.
- Resistance is not scaled at any corner, by sign-off or here.
