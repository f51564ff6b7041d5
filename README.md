# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, runs r33 and r34 (release 1.0)](runs/r33_route.png)

Run r33 took commit f026f91 from a fresh clone and an empty build folder through the flow, the hand-off views and every own check, and the sign-off command, run with `--record` on its files, gave **SIGNOFF PASS** (29 checks, both modes, slow, typical and fast corners): setup +0.163 ns, hold +0.0024 ns at the fast corner, no slew, capacitance or clock-pin slew miss, DRC and LVS clean, IR drop 0.042%. The project's own checks all pass, the clock-tree budgets of the layout check at both corners among them, and `signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit 43358b9, signed off by run r34 ([r34: release 1.0](runs/r34_release.rst)): `make signoff SIGNOFF_ARGS=--release` built from a fresh clone and an empty build folder at 15 threads, which gave **SIGNOFF PASS** with the release bars applied (30 checks passed, nothing pending, every figure within 2% of `runs/signoff.csv`). The flow part ran in the clone before it was fast-forwarded from f026f91 to the release commit, which adds only the record and a document, and make redid no stage after that. Every own check passed, and r34's layout and figures equal those of run r33, so the table below holds for the release. Releases are listed by commit, with the runs that signed them off, in the [releases table](runs/releases.rst).

Closed at the release: every target of the specification in the table below, with the buffer read latency unchanged at five cycles on the new memory release, the project's clock-tree budgets at both corners, no instance of the withdrawn 1024x64 macro in either netlist or the GDS, DRC and LVS clean, and the hand-off views. `make handoff` wrote them from r34's final database under `build/handoff`: the GDS, the LEF abstract, Liberty models at the slow, typical and fast corners (one session a corner, each checked against the block on 12 arcs within 0.002 ns), the netlist, the SPEF, the SDC of the functional and shift modes, and the pin order files of the west, east and south edges. They equal r33's byte for byte apart from write dates, and `doc/integration.rst` gives their figures.

Still open, each with its figure and cause in Status below: hold at the fast corner met by only 2.4 ps, a slew 0.45% and a capacitance 1.5% under their limits at SRAM pins, the clock-tree skew 0.016 ns under its budget, Liberty models timed on the nominal extraction, and no density fill (and no density check). The release DRC ran 590 of the kit's rules, leaving out its extra rules as the command does for a release of over 10,000 cells; r33's sign-off ran all 862 on an equal GDS and passed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS +0.163 ns, extracted (worst: `u_queues.pointer_upper[2]` to `u_queues.pick_group_flags[5]`) | r33 (f026f91), sign-off check `slack` |
| Hold, every corner | 0 ns or better | met at the slow, typical and fast corners in both modes (worst +0.069 ns slow, +0.024 ns typical, +0.0024 ns fast) | r33, sign-off check `slack` |
| Slew, capacitance, fanout | the kit's limits | no pin over, both modes, every corner (closest: 0.5925 ns against 0.5952 ns of slew at an SRAM address pin, 63.01 fF against 64 fF at an SRAM output) | r33, sign-off check `electrical` |
| Clock-pin slew | at most 150 ps at the typical corner | worst 104.8 ps, no pin over | r33, sign-off check `clocks` |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations after each repair round, the router's own rules clean on the final files | r33, sign-off check `routing` |
| DRC and LVS | clean, no waiver | the kit's decks clean (density not checked by the command), LVS clean with the three SRAM masters as black boxes | r33, sign-off checks `drc`, `lvs` |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | r33, bench `workload` |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | r33, bench `small_chunks` |
| Buffer read, request to registered data out of the bank select | at most 5 cycles | 5 cycles at the ports of the block (`FIGURE buffer_read_cycles`), and exactly 5 on every bank in the chunk-buffer bench | r33, bench `workload`; chunk-buffer bench (352e7ea) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | r33, bench `workload` |
| Cells | 43,573 logic cells at `NUM_ASSOC` 16, the corrected estimate in the specification (section Units), which replaces the plan's 30,000 | 43,573 logic cells in the synthesized netlist without buffers and ties (52,925 with them) | r33, sign-off check `size` |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um (3,954,017 um2, within the goal of at most 3,954,020 um2), 66.5% of the core at the end (cells and macros) | r07, r33 `make own-checks` |
| Withdrawn 1024x64 macro | no instance | none in the synthesized netlist, the final netlist or the GDS | r33, `make own-checks` |
| Scan | full scan, 8 chains | 7 core chains of 1,597 to 1,598 flops, 1 AXI chain of 82, shifted through on the final netlist (1,854 shift cycles) | r33, `make own-checks` |
| Four-state check | no control output unknown after reset | 14 control outputs known in each of 700 cycles after reset | r33, `make own-checks` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | r33, sign-off check `coverage` |
| Static IR drop | at most 3% per rail | 0.042% on VDD, 0.025% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r33, sign-off check `ir` |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r33, `make own-checks` |
| Power | (no limit given) | 91.6 mW (50.8 mW of it in the clock tree) on the sustained workload at the typical corner | r33, sign-off check `power` |
| Clock tree | the project's budgets of 2.5 ns insertion and 0.35 ns skew | `clk` insertion 2.372 ns, skew 0.334 ns at the slow corner and 0.138 ns at the fast one; offsets +0.187, +0.083 and -0.231 ns against the stated +0.25, +0.15 and -0.25 ns (each within 0.10 ns), SRAM clock pins spread over 0.327 ns; `axi_clk` insertion 2.304 ns, skew 0.106 ns. The sign-off command's own `clock_skew_ns` figure, on which it sets no limit and which is not measured as the budget is (the budget leaves out the offset groups), reads 0.419 ns (r31: 0.476 ns) | r33, `make own-checks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists; it measures the buffer read latency at the ports and fails on a six-cycle buffer), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS, the clock-tree budgets, the size estimate (43,573 logic cells at `NUM_ASSOC` 16, split by unit in the specification), and the hand-off views with a check of the Liberty models against the block at each corner. `runs/signoff.csv` holds the figures of run r33.

Run r33 (record in `runs/r33_balanced_tree_signoff.rst`) is `make signoff` of commit f026f91 from a fresh clone and an empty build folder, at 15 threads with nothing beside it. The flow, hand-off and own checks took 1 h 59 min (detailed routing with its antenna rounds 53 min, three repair rounds 29 min). Its sign-off step stopped at once, since the sign-off command takes `--record` and `--release` only in separate runs, and the command was then run with `--record` on r33's files. The tree stage balances the SRAM clock pins as leaves at their offset and makes two passes on a global route of the placed tree, which brought the slow-corner skew from 0.403 ns (run r31) to 0.334 ns for 2,610 more delay cells, 5.6 mW of clock power and 1.4% of cell area.

Open:

- Hold at the fast corner is met by 2.4 ps (r33), on a path from `u_buffer.g_bank[3].access_data[23]` to `u_buffer.u_bank3.u_sram/A_DIN[23]`. A chip's flat timing can read hold 4 to 6 ps worse than the block alone.
- Two electrical figures sit close to their limits in r33: an address pin of `u_assembler.u_desc.u_sram` at 0.5925 ns of slew (0.5952 ns, 0.45% under) and an output of `u_window.u_bitmap_lo.u_sram` at 63.01 fF (64 fF, 1.5% under).
- The clock-tree margins are small at the slow corner: skew 0.016 ns under its budget, the SRAM clock pins spread over 0.327 ns against 0.35 ns.
- Metal2 and Metal3 carry about four fifths of the wire (r33: 1.36 and 2.39 m of 4.78 m), and the router's first pass leaves about 63,000 violations.
- The clock trunk crosses the SRAM rows through the 40 um channel between `u_link` and `u_bank1` with double width and spacing, but signal wires share the channel, and the repair rounds take the double width off (the router's connectivity check failed on it, DRT-0206).
- The release's Liberty models (r34) are timed on the nominal extraction, while sign-off reads the capacitance 12% high at the slow corner and 12% low at the fast one, so their `clk` latency is 0.065 ns early at the slow corner. `make handoff` now writes each model at its corner's capacitance and checks it against the block as sign-off reads it. Trial r36 did so on r34's final database (run record r36), but the release views are not rewritten.
- A reserve of routing resources over the logic bands alone could not be tried, since the global router's region adjustment multiplied the resources instead (run r23).
- The GDS has no density fill, and the sign-off command's DRC does not check density.
- Known weaknesses and the three surviving mutants are listed in the specification, section Verification.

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
| `make unit` | unit benches under `tests/` |
| `make model` | both Murphi models (outside CI) |
| `make setup synth floorplan place cts grt route eco finish` | the flow stage by stage, one database per stage under `build/flow` (or `FLOW_WORK`); `eco` repairs the routed database against extracted parasitics, one session a round (`flow/eco.tcl`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff`, then the Liberty arcs checked against the block at each corner, and the models against the block on sign-off's parasitics of their corner |
| `make handoff-latency` | the clock latency table of the integration notes, from the models under `build/handoff` |
| `make own-checks own-checks-selftest` | the project's own checks on the final files, and each one failing on its planted fault |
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
