# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run r49 (the head's build)](runs/r49_route.png)

Run r49 built the head's RTL (commit cad0052) from a fresh clone and an empty build folder through the flow, the hand-off views and every own check, and the sign-off command, run with `--record` on commit b4611cf, gave **SIGNOFF PASS** (29 checks, both modes, slow, typical and fast corners): setup +0.164 ns, hold +0.030 ns at the fast corner, every pin at least 8.9% under its slew and capacitance limits, DRC (862 rules) and LVS clean, IR drop 0.041%. On the sustained workload at the typical corner the block draws 65.22 mW, 24.35 mW of it in the clock tree (release 1.2: 64.94 and 23.92 mW). The project's own checks all pass, the clock-tree budgets at both corners, the clock trunk's non-default rule and the electrical margins among them, `runs/signoff.csv` holds r49's figures, and `signoff/pending` is empty. The head is not a release. The last release is 1.2 (commit 1f00b92, run r48), whose register port the head changes (next section).

## The register port in a core reset

The AXI readies change only on `s_axi_aclk` edges. Only the AXI reset, which the master shares, clears them asynchronously. The slave can still offer an access after `rst_n` falls, so a handshake can complete at any edge up to the fourth `s_axi_aclk` edge after the fall. From then on no ready is high until the core is ready again. `csr` takes the core reset through `u_csr_reset`, a `reset_delay` of ten plain flops on `clk`, so its registers enter reset at the tenth `clk` edge after the fall, two core cycles after that last handshake. Every handshake is answered exactly once, OKAY when `csr` served it and SLVERR with zero data when the slave had already seen the core go down, and none completes while `csr` is in reset. The interface document (Resets) gives the behaviour at the port, and the specification (Registers and clock domains) derives the bound.

Commit cad0052 makes the change. Release 1.2 cleared the readies asynchronously at the fall of `rst_n`, so a master whose flops see the pins late could complete a handshake that the slave never took, and no answer came. The axi_slave unit bench now sweeps the fall of `rst_n` with such a master, which sees the slave's outputs 7.7 ns before each edge. On release 1.2's RTL that sweep leaves 16 completed accesses unanswered, and on the head every access is answered once (specification, Verification). Release 1.2's layout needed no ECO script or metal patch outside the flow, so there is none to keep.

## Release 1.2

Release 1.2 is commit 1f00b92, signed off by run r48 ([r48: release 1.2](runs/r48_release.rst)): `make signoff SIGNOFF_ARGS=--release` in the clone and build folder of run r47 ([r47](runs/r47_core_reset_build.rst)), 58 min, which gave **SIGNOFF PASS** with the release bars applied (30 checks passed, the release goals and the record comparison among them, nothing pending), with every own check and self-test passing and make redoing no stage. Run r47 had built its RTL (commit 823a3c7) from a fresh clone and an empty build folder, and its `--record` sign-off on e61981e gave **SIGNOFF PASS**. That RTL cleared the AXI readies through `u_core_reset_axi`, a `reset_sync` of `rst_n` on `s_axi_aclk`, as soon as `rst_n` fell, which the head replaces (section above). The [releases table](runs/releases.rst) lists it.

## Release 1.1

Release 1.1 brings the clock tree from 50.73 mW to 23.82 mW and the block from 91.66 mW to 64.59 mW on the sustained workload at the typical corner (sign-off's `clock_power_mw` and `power_mw`; the targets were at most 32 and 75 mW), with the RTL, the floorplan, the constraints and the testbench unchanged. Its build is run r44 ([r44: release 1.1's build](runs/r44_release_build.rst)): `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit f3d2350 with an empty build folder at 15 threads, 2 h 41 min in all, which gave **SIGNOFF PASS** (29 checks) with every own check and self-test passing. Its record is `runs/signoff.csv` (commit 4593d6e). Release 1.1 is commit a0b9eb7, which adds only documents, run records and that record to f3d2350, signed off by run r45 ([r45: release 1.1](runs/r45_release.rst)): `make signoff SIGNOFF_ARGS=--release` on that commit in r44's clone and build folder, which gave **SIGNOFF PASS** with the release bars applied (30 checks passed, the release goals and the record comparison among them, nothing pending), with every own check and self-test passing and make redoing no stage. The [releases table](runs/releases.rst) lists it.

The commits after a0b9eb7 add the density-fill trial ([r46](runs/r46_density_fill_trial.rst), `make density-fill`, outside the flow) and unit-bench checks that kill the three mutants surviving the sign-off command's mutant check (specification, Verification). No stage of the flow reads them. Commit 823a3c7 then changes the RTL (section Release 1.2) and commit cad0052 changes it again, so the head's layout is run r49's, not release 1.1's.

The tree was designed from a breakdown of release 1.0.1's tree by part ([r41](runs/r41_clock_power.rst), `make clock-power`) and is described in the specification (Clock tree), with what each change was expected to save:

- **Leaf buffers behind the gates.** Each clock-gate copy drives up to eight `sg13g2_buf_8` leaf buffers, each with up to eight registers, instead of driving the registers itself. Gate copies went from 6,207 to 2,023 (18.90 to 6.20 mW), and the upper tree's buffers from 981 to 324.
- **Leaf tuning in place of delay cells.** A `buf_8` leaf has nearly the same delay at any load, so the balance steps leaf buffers to `buf_4`, `buf_2` or `buf_1` on the timer after the global-route passes, where it used to add delay cells. Delay cells went from 5,941 to 1,875 (10.50 to 3.30 mW).
- **Two-port SRAM clock pins balanced one by one.** Each pin is a leaf of its own, and the spread of the twelve SRAM clock pins fell from 0.288 to 0.152 ns at the slow corner.
- **Trunk guides kept through the repair rounds.** The first run from an empty folder ([r42](runs/r42_tree_full_run.rst)) stopped in the repair stage, where a round's global route took the trunk 870 um round the SRAM rows. The trunk nets now keep the flow's global-route guides in every round, and a hold endpoint at an output port is reported instead of buffered ([r43](runs/r43_repair_guides.rst)).

Against release 1.0.1, every bar holds:

| Figure | Release 1.0.1 (r39) | Release 1.1 (r44) | Bound |
|---|---|---|---|
| Block power, typical, sustained workload | 91.66 mW | 64.59 mW | at most 75 mW |
| Clock tree | 50.73 mW | 23.82 mW | at most 32 mW |
| Setup, slow | +0.141 ns | +0.135 ns | 0 |
| Hold, func, slow / typical / fast | +0.100 / +0.057 / +0.030 ns | +0.075 / +0.047 / +0.031 ns | 0 (rounds aim at 30 ps) |
| Hold, shift, slow / typical / fast | +0.155 / +0.082 / +0.030 ns | +0.172 / +0.092 / +0.033 ns | 0 |
| Closest slew and capacitance, slow | 9.1% and 9.0% under | 10.2% and 9.0% under | 5% under |
| Clock-pin slew, typical | 104.9 ps | 98.6 ps | 150 ps |
| `clk` insertion max, slow / fast | 2.423 / 1.072 ns | 2.274 / 0.988 ns | 2.5 ns |
| `clk` skew, slow / fast | 0.336 / 0.170 ns | 0.299 / 0.173 ns | 0.35 ns |
| W3, stage and SRAM offsets, slow (stated +0.25, +0.15, -0.25 ns) | +0.188, +0.095, -0.233 ns | +0.229, +0.135, -0.236 ns | within 0.10 ns |
| Trunk at double width with its rule | over 99% of each net | over 98% of each net | the rule kept (`make check-trunk-rule`) |
| DRC, LVS | clean (862 rules), 194,265 instances | clean (862 rules), 198,213 instances | clean |
| Cell area, wire | 1.391 mm2, 4.79 m | 1.248 mm2, 4.53 m | |

The slow model's `clk` latency moved from 1.715 to 2.368 ns to 1.603 to 2.219 ns, as release 1.1's integration notes gave them (run r49's models: 1.683 to 2.290 ns). The layout of r44 equals that of trial r43 figure for figure, since the flow is deterministic at a fixed thread count and r43 ran the same repair stage on run r42's router database.

## Release 1.0.1

Release 1.0.1 is commit 2a8ed8a, signed off by run r40 ([r40: release 1.0.1](runs/r40_release.rst)): `make signoff SIGNOFF_ARGS=--release` on that commit in the clone and build folder of run r39, which gave **SIGNOFF PASS** with the release bars applied (30 checks passed, the release goals and the record comparison among them, nothing pending), with every own check and self-test passing and every figure equal to r39's. Make redid no stage. Run r39 is the build ([r39: release 1.0.1's build](runs/r39_release_build.rst)): `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 9a79913 with an empty build folder at 15 threads, fast-forwarded to commit 316c323 before the repair stage, which only `flow/eco.tcl` separates from 9a79913 among the flow's inputs. Its record is `runs/signoff.csv` (commit 421f35b), and the release commit adds only documents and run records to 421f35b. The [releases table](runs/releases.rst) lists it.

Closed in release 1.0.1, each against release 1.0:

- **Liberty models at each corner's parasitics.** Each model is written on the SPEF as sign-off reads it at that corner (capacitance x1.12 slow, x0.88 fast), and a corner check times the block on its own scaled copy and compares 42 figures a corner within 0.01 ns: both clocks' min and max latency and a setup, hold or output arc of every interface. It passes on r39's models, and its self-test fails r34's nominal models on 36 and 28 figures at the slow and fast corners (trial r36). The slow `clk` latency is now 0.065 ns later than release 1.0's model.
- **Hold margin.** The repair rounds take up every endpoint below 30 ps, not only those below zero. Sign-off reads hold of +0.030 ns at the fast corner in both modes, +0.057 ns typical and +0.100 ns slow (release 1.0: +0.0024 ns fast).
- **Electrical margins.** Every pin within 7% of a limit is buffered in the rounds. The margin check (`make check-margins`, the six corner and mode sessions) passes with every pin at least 9.0% under its slew and capacitance limits, SRAM pins included (release 1.0: 0.45% and 1.5%). The check fails 16 pins of release 1.0's layout.
- **The clock trunk's non-default rule.** The trunk nets are routed again with their rule in every round, and no round stopped on them. The trunk check (`make check-trunk-rule`) finds the rule and double width on over 99% of each trunk net's length, and fails release 1.0's final database. Routed at double width the trunk brought band A 0.033 ns earlier than the tree stage had balanced it, so the first round sizes the trunk drivers and a few tree cells on the extraction (trial r37). The slow-corner skew is 0.336 ns against the budget of 0.35 ns.
- **Decoupling.** The rule note on M1.b did not hold for any pair of cells or routed shape (trial r35). The fill step places decap cells wherever their Metal1 keeps the kit's spacing, which gave 77,275 `sg13g2_decap_8` and 9,845 `sg13g2_decap_4` cells, about 2.92 nF (an estimate from the kit's models at the typical corner), with DRC clean on 862 rules and LVS clean.
- **Size estimate.** The specification states the corrected estimate of 43,573 logic cells at `NUM_ASSOC` 16, with a count for each unit (section Units).
- **Release names.** Releases are named by their commit, in the README and in the [releases table](runs/releases.rst). No tag is claimed.

Still open: the clock-tree skew 0.014 ns under its budget at the slow corner; no density fill (and no density check); Metal2 and Metal3 carrying about four fifths of the wire; and the three surviving mutants. The clock tree's power (50.7 mW of 91.7 mW) is the next release's subject.

## Release 1.0

Release 1.0 is commit 43358b9, signed off by run r34 ([r34: release 1.0](runs/r34_release.rst)): `make signoff SIGNOFF_ARGS=--release` built from a fresh clone and an empty build folder at 15 threads, which gave **SIGNOFF PASS** with the release bars applied (30 checks passed, nothing pending, every figure within 2% of `runs/signoff.csv`). The flow part ran in the clone before it was fast-forwarded from f026f91 to the release commit, which adds only the record and a document, and make redid no stage after that. Every own check passed, and r34's layout and figures equal those of run r33 (its record, `runs/r33_balanced_tree_signoff.rst`, has them). Releases are listed by commit, with the runs that signed them off, in the [releases table](runs/releases.rst).

Closed at the release: every target of the specification in the table below (which now gives release 1.0.1's figures), with the buffer read latency unchanged at five cycles on the new memory release, the project's clock-tree budgets at both corners, no instance of the withdrawn 1024x64 macro in either netlist or the GDS, DRC and LVS clean, and the hand-off views. `make handoff` wrote them from r34's final database under `build/handoff`: the GDS, the LEF abstract, Liberty models at the slow, typical and fast corners (one session a corner, each checked against the block on 12 arcs within 0.002 ns), the netlist, the SPEF, the SDC of the functional and shift modes, and the pin order files of the west, east and south edges. They equal r33's byte for byte apart from write dates, and `doc/integration.rst` gives their figures.

Left open at release 1.0, and closed in release 1.0.1 above: hold at the fast corner met by only 2.4 ps, a slew 0.45% and a capacitance 1.5% under their limits at SRAM pins, Liberty models timed on the nominal extraction, the trunk's lost rule and no decap cells. Still open: the clock-tree skew margin and no density fill (and no density check). The release DRC ran 590 of the kit's rules, leaving out its extra rules as the command does for a release of over 10,000 cells; r33's sign-off ran all 862 on an equal GDS and passed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS +0.164 ns, extracted (worst: `u_window.w2_step[8]` to `u_window.w3_state[3]`) | r49, sign-off check `slack` |
| Hold, every corner | 0 ns or better (the project repairs to 30 ps) | met at the slow, typical and fast corners in both modes (worst +0.066 ns slow, +0.047 ns typical, +0.030 ns fast) | r49, sign-off check `slack` |
| Slew, capacitance, fanout | the kit's limits, and the project's 5% margin | no pin over, both modes, every corner; every pin at least 8.9% under its slew and capacitance limits (closest: 2.284 of 2.507 ns at `wire31604/A`, 0.2733 of 0.3 pF at `place22239/X`) | r49, sign-off check `electrical` and `make check-margins` |
| Clock-pin slew | at most 150 ps at the typical corner | worst 97.8 ps, no pin over | r49, sign-off check `clocks` |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations after each repair round, the router's own rules clean on the final files; the clock trunk at double width and spacing on over 99% of each trunk net's length | r49, sign-off check `routing`, `make check-trunk-rule` |
| DRC and LVS | clean, no waiver | the kit's decks clean on 862 rules with 98,490 decap cells in the rows (density not checked by the command), LVS clean with the three SRAM masters as black boxes (198,224 instances) | r49, sign-off checks `drc`, `lvs` |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | r49, bench `workload` |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | r49, bench `small_chunks` |
| Buffer read, request to registered data out of the bank select | at most 5 cycles | 5 cycles at the ports of the block (`FIGURE buffer_read_cycles`), and exactly 5 on every bank in the chunk-buffer bench | r49, bench `workload`; chunk-buffer bench (352e7ea) |
| Register port in a core reset | no port accepts a transfer while the logic behind it is in reset, and every handshake is answered | readies change only on `s_axi_aclk` edges; last handshake at the latest at the fourth `s_axi_aclk` edge after `rst_n` falls, `csr` in reset from the tenth `clk` edge (specification, Registers and clock domains); every access answered exactly once and none taken while `csr` is in reset, with a master that samples at the edge and one that sees the pins 7.7 ns late | axi_slave unit bench (1a8d4ff); bench `core_reset`, r49 |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | r49, bench `workload` |
| Cells | 43,595 logic cells at `NUM_ASSOC` 16, the corrected estimate in the specification (section Size), which replaces the plan's 30,000 | 43,595 logic cells in the synthesized netlist without buffers and ties (52,956 with them) | r49, sign-off check `size` |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um (3,954,017 um2, within the goal of at most 3,954,020 um2), 63.1% of the core at the end (cells and macros) | r07, r49 `make own-checks` |
| Withdrawn 1024x64 macro | no instance | none in the synthesized netlist, the final netlist or the GDS | r49, `make own-checks` |
| Scan | full scan, 8 chains | 7 core chains of 1,598 to 1,599 flops, 1 AXI chain of 81, shifted through on the final netlist (1,855 shift cycles) | r49, `make own-checks` |
| Four-state check | no control output unknown after reset | 14 control outputs known in each of 700 cycles after reset | r49, `make own-checks` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.3% of branches | r49, sign-off check `coverage` |
| Static IR drop | at most 3% per rail | 0.041% on VDD, 0.022% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r49, sign-off check `ir` |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r49, `make own-checks` |
| Power | at most 75 mW for the block and 32 mW for the clock tree (release 1.1) | 65.22 mW (24.35 mW of it in the clock tree) on the sustained workload at the typical corner | r49, sign-off check `power` |
| Clock tree | the project's budgets of 2.5 ns insertion and 0.35 ns skew | `clk` insertion 2.344 ns, skew 0.331 ns at the slow corner and 0.147 ns at the fast one; offsets +0.186, +0.078 and -0.276 ns against the stated +0.25, +0.15 and -0.25 ns (each within 0.10 ns), SRAM clock pins spread over 0.196 ns; `axi_clk` insertion 2.218 ns, skew 0.081 ns. The sign-off command's own `clock_skew_ns` figure, on which it sets no limit and which is not measured as the budget is (the budget leaves out the offset groups), reads 0.440 ns (r47: 0.481 ns) | r49, `make own-checks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit. Two changes came since, both to the register port in a core reset. Commit 823a3c7 (release 1.2) cleared the AXI readies at the fall of `rst_n`, on the failing core-reset sweep of the axi_slave unit bench. Commit cad0052 replaces that with readies that change only on clock edges and a delayed reset of `csr`, on the same bench's sweep with a late master, which fails on 823a3c7's RTL. Its synthesis fits the same outline (63.1% utilization in run r49).

## Status

The head is signed off by run r49 with `--record`, and is not a release. Release 1.2 (commit 1f00b92, run r48) is the last release; release 1.1 (a0b9eb7, run r45) was the one before it.

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists; it measures the buffer read latency at the ports and fails on a six-cycle buffer), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS with decap cells in the rows, the clock-tree budgets, the electrical margins, the clock trunk's non-default rule, the size estimate (43,595 logic cells at `NUM_ASSOC` 16, split by unit in the specification), the register port in a core reset (every handshake answered once, readies changing only on clock edges, `csr` in reset only after the last handshake), and the hand-off views with checks of the Liberty models against the block at each corner, on the same and on sign-off's parasitics. `runs/signoff.csv` holds the figures of run r49's sign-off on b4611cf.

Run r49 ([r49](runs/r49_register_reset_build.rst)) is `make finish handoff` from a fresh clone of cad0052 and an empty build folder at 15 threads, then `make signoff SIGNOFF_ARGS=--record` in the same clone and build folder on b4611cf, which adds only tests and documents, so make redid no stage. The flow and hand-off took 1 h 53 min (detailed routing 52 min, two repair rounds 29 min), and the sign-off step 93 min, 77 of them in the sign-off command and most of that DRC on 862 rules, with a CI rehearsal running beside it. The commits after b4611cf change only documents, run records, `runs/signoff.csv`, a comment in the axi_slave unit bench and the placement check of `make place` with its self-test (19fcc48), and no flow stage or sign-off check reads them.

Open:

- The clock-tree skew margin at the slow corner is 0.019 ns in run r49 (0.331 ns against 0.35 ns; release 1.2: 0.038 ns, release 1.1: 0.051 ns, release 1.0.1: 0.014 ns). The tree stage balances on global-route estimates, which count the trunk at single width, and the first repair round corrects for the double width by resizing existing cells only (specification, Clock tree).
- Metal2 and Metal3 carry about four fifths of the wire (r49: 1.30 and 2.31 m of 4.61 m), and the router's first pass leaves about 57,000 violations (r49: 56,548).
- A reserve of routing resources over the logic bands alone could not be tried, since the global router's region adjustment multiplied the resources instead (run r23).
- The GDS has no density fill, and the sign-off command's DRC does not check density. On a filled copy of r43's GDS ([r46](runs/r46_density_fill_trial.rst), `make density-fill`, outside the flow) the kit's density rules still fail `M2.j` (Metal2 at 32.94% against 35%) and `TM2.c`, which no fill in the block can meet because the block has no TopMetal2.
- Three mutants survive the sign-off command's mutant check on the head, which runs the locked top-level testbench alone (28 of 30 and 19 of 20 caught, bars 26 and 14, in run r49's sign-off): `u_buffer.hold_full[2]` inverted, `u_parser.item_new` stuck at 1 and `u_window.next_write` stuck at 1. The unit benches kill all three, and `make unit` fails if one of them stops doing so. The specification (section Verification) gives the checks and the known weaknesses.
- The axi_slave unit bench no longer reaches the SLVERR that the slave gives an access already handed to `csr` when the core goes down before the answer, and its core-reset sweep uses one lag of the late master and leaves out falls on a clock edge (specification, Verification).
- Repeated code, which a shared Tcl file would end, at the cost of a change to flow inputs and so a new build: `scripts/check_margins.tcl` and `scripts/check_layout.tcl` repeat ten lines that read the files and one corner's Liberty; `flow/eco.tcl` and `scripts/check_layout.tcl` walk from a clock net up to its clock gate in the same 17 lines; `flow/clock_tree.tcl` and `scripts/clock_power.tcl` find a buffer's or gate's clock output in the same 10 lines.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, IHP SG13G2 in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (the own checks), KLayout with its Python module in `$PYTHON_EXE`, and ImageMagick's `convert`. `make model` also needs Debian's `rumur`, which it installs when missing. `.ci/run` installs the Debian packages it uses and checks for the rest.

## Test command

```
make ci
```

This runs the lock comparison, `signoff run --only lock,design,bench,coverage` and the mutants, every unit bench with the buffer latency self-test, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the hand-off checks.

## Build

| Target | What it does |
|---|---|
| `make bench` | design, testbench and coverage checks of the sign-off command |
| `make unit` | unit benches under `tests/`, and the survivor mutants on their unit benches |
| `make model` | both Murphi models (outside CI) |
| `make setup synth floorplan place cts grt route eco finish` | the flow stage by stage, one database per stage under `build/flow` (or `FLOW_WORK`); `eco` repairs the routed database against extracted parasitics, one session a round (`flow/eco.tcl`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff`, then the Liberty arcs checked against the block at each corner, and the models against the block on sign-off's parasitics of their corner |
| `make handoff-latency` | the clock latency table of the integration notes, from the models under `build/handoff` |
| `make own-checks own-checks-selftest` | the project's own checks on the final files (scan, four-state, layout and clock-tree budgets, withdrawn macro, TopMetal2, clock-pin slew constraints, the trunk's rule, and slew and capacitance margins at each corner and mode), and each one failing on its planted fault |
| `make density-fill IN=... OUT=...` | metal density fill on a copy of a GDS (`IN` defaults to the flow's final GDS), outside the flow and the test command |
| `make signoff` | the whole flow, the hand-off, the own checks and `signoff run` on the final files; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars and compares the run's figures with that record (the command takes the two flags only in separate runs) |

Each stage depends on a digest of its inputs (`flow/stamp.sh`), so a stage is redone when the content of a script, a setting or the stage before it changes, never for a new date alone. Inputs are named in the digest relative to the build folder, so a folder copied under another name keeps its stages. `build/` is not in the repository, and may be a link to a cache folder made by hand. Every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `tests/` | unit benches, the chunk-buffer bench, `cases/` and `fixtures/` |
| `model/` | Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, setup script and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
