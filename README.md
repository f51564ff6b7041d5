# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run r25](runs/r25_route.png)

The block is **not signed off**. Run r25 builds the project's own clock tree (copies of each clock gate as leaf drivers, a trunk through the centre SRAM rows, delay balancing) and gives **SIGNOFF PASS** on its files (29 checks, both modes, slow, typical and fast corners): setup +0.129 ns, hold +0.002 ns at the fast corner, clock-pin slew 130 ps, DRC and LVS clean, IR drop 0.04%. The project's own layout check misses the `clk` skew budget (0.656 ns against 0.35 ns at the slow corner). The latest pass of the flow from an empty folder, runs r26 and r28 (commits 2ecd095 and 612ccdb, whose stages up to detailed routing are the same), found the scan chains fixed but tried a repair of the routed tree that made skew and insertion worse and left two SRAM outputs over their capacitance limit; both are taken out or fixed in the current commit, which has not yet run end to end (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS +0.129 ns, extracted (worst: `u_window.w2_match_copy[2]` to `u_window.w3_state[2]`) | r25, sign-off check `slack` |
| Hold, every corner | 0 ns or better | met at the slow, typical and fast corners in both modes (worst +0.051 ns slow, +0.0023 ns fast) | r25, sign-off check `slack` |
| Slew, capacitance, fanout | the kit's limits | no pin over, both modes, every corner | r25, sign-off check `electrical` |
| Clock-pin slew | at most 150 ps at the typical corner | worst 130.43 ps, no pin over | r25, sign-off check `clocks` |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations after each repair round, the router's own rules clean on the final files | r25, sign-off check `routing` |
| DRC and LVS | clean, no waiver | the kit's decks clean (density not checked by the command), LVS clean with the three SRAM masters as black boxes | r25, sign-off checks `drc`, `lvs` |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (b846ca0) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (b846ca0) |
| Buffer read, request to registered data out of the bank select | at most 5 cycles | 5 cycles at the ports of the block (`FIGURE buffer_read_cycles`), and exactly 5 on every bank in the chunk-buffer bench | bench `workload`, chunk-buffer bench (352e7ea) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (b846ca0) |
| Cells | about 30,000 | 43,573 logic cells in the synthesized netlist without buffers and ties (52,925 with them) | r25, sign-off check `size` |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um (3,954,017 um2, within the goal of at most 3,954,020 um2), 64.2% of the core at the end (cells and macros) | r07, r25 `make own-checks` |
| Withdrawn 1024x64 macro | no instance | none in the synthesized netlist, the final netlist or the GDS | r25, `make own-checks` |
| Scan | full scan, 8 chains | 7 core chains of 1,597 to 1,598 flops, 1 AXI chain of 82, shifted through on the final netlist (1,854 shift cycles) | r25, `make own-checks` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | bench target (b846ca0) |
| Static IR drop | at most 3% per rail | 0.038% on VDD, 0.032% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r25, sign-off check `ir` |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r25, `make own-checks` |
| Power | (no limit given) | 76.1 mW (35.6 mW of it in the clock tree) on the sustained workload at the typical corner | r25, sign-off check `power` |
| Clock tree | the project's budgets of 2.5 ns insertion and 0.35 ns skew | `clk` insertion 2.293 ns, skew **0.656 ns** at the slow corner and 0.303 ns at the fast one, offsets within 0.04 ns of the stated +0.25, +0.15 and -0.25 ns; `axi_clk` insertion 2.183 ns, skew 0.094 ns. Run r28 read skew 0.658 ns and insertion 2.588 ns after a repair round that delayed half the leaves (taken out at f4fdecf) | r25, `make own-checks` |
| Four-state check | no control output unknown after reset | 14 control outputs known in each of 700 cycles after reset (r25 had `scan_out[3]` unknown, fixed at 975fb56) | r28, `make own-checks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists; it measures the buffer read latency at the ports and fails on a six-cycle buffer), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS, and the hand-off views with a check of the Liberty models against the block at each corner. `runs/signoff.csv` holds the figures of run r25.

Run r25 (record in `runs/r25_own_tree_signoff.rst`) is the first run of the project's own clock tree (`flow/clock_tree.tcl`, described in the specification's clock-tree section) and of the flow at 15 threads, and the last one to give SIGNOFF PASS. Its repair rounds were finished by hand with the next commit's script, so it is not one commit from end to end.

Runs r26 and r28 are the latest pass from an empty folder. Run r26 (`runs/r26_empty_folder_route.rst`) ran `make signoff` of 2ecd095 from a fresh clone and an empty build folder and was stopped once detailed routing had written its database (1 h 29 min at 15 threads, with trials beside it). Commit 612ccdb changed only the repair stage, so run r28 (`runs/r28_clock_rounds_signoff.rst`) ran `make signoff` of 612ccdb in a copy of that folder, and make reused every stage up to detailed routing: repair 1 h 6 min, fill to GDS 5 min, hand-off 6 min, own checks 7 min, sign-off 1 h 18 min. Counting both, synthesis to the last verdict took about 4 h 12 min. Its findings:

- Counting the leaf wire twice (975fb56) left no clock pin over the slew limit once routed (r25: 113), and the scan chains' new ends (975fb56) fixed `scan_out[3]`: the four-state check passes.
- The repair stage's clock round of 612ccdb, which delayed every leaf more than 0.26 ns early, made skew worse (0.436 to 0.693 ns as the repair session reads it) and took insertion over its budget (2.588 ns). Its cells came out later than sized, more so the farther they were legalized from their leaf, and two trials on the routed databases of r25 and r26 (runs r27 and r29) showed the same. Commit f4fdecf takes the clock rounds out.
- Two SRAM data outputs of `u_links.u_link.u_sram` drove up to 81 fF against the 64 fF limit, which the repair rounds had left since they did not buffer a macro's output. Commit f4fdecf puts that buffer beside the macro edge; on r28's last repair database one round cleared all five misses with setup (+0.063 ns) and hold (+0.003 ns at the fast corner) unchanged.
- Sign-off gave SIGNOFF FAIL with 28 checks passed and `electrical` failed on those SRAM outputs: setup +0.123 ns, hold +0.003 ns at the fast corner, clock-pin slew 101 ps, DRC and LVS clean, IR drop 0.06%, power 100.5 mW on the workload (59.7 mW in the clock tree, against 35.6 mW in r25).

The current commit has not been run from an empty folder. Its flow is r26's up to detailed routing and r28's repair rounds without the clock round, plus the SRAM output buffers.

Open:

- Skew of `clk` at the slow corner: 0.656 ns (r25) against the project's 0.35 ns (`signoff/pending`). On r26's routed database, before any repair, the layout check reads 0.416 ns. The tree's balance leaves a leaf up to one step (0.17 ns) short, routing adds detours that the placement estimate does not see, and delay added after routing (runs r27 to r29) made it worse. Two more balance passes on a global route of the placed tree (run r30, not in the flow) took the routed skew from 0.416 to 0.354 ns before any repair, 4 ps over the budget, with insertion 2.359 ns; they leave the SRAM clock pins spread over 0.381 ns and setup 0.125 ns short after global routing, which the next run has to settle first. The designs tried so far are in runs r21, r22, r25 and r27 to r30.
- Insertion of `clk` was 2.293 ns in r25; r26's tree has one more level in band A (2.622 ns against 2.431 ns on placement estimates), which leaves about 0.3 ns of the 2.5 ns budget.
- Detailed routing took 50 min in r26 against 30 min in r25, with 44% more clock gate copies and a trial beside it; Metal2 and Metal3 still carry nine tenths of the wire (36% and 39% used at global routing, Metal4 and Metal5 8% and 6%).
- The clock trunk crosses the SRAM rows through the 40 um channel between `u_link` and `u_bank1` with double width and spacing, but signal wires share the channel, and the repair rounds take the double width off (the router's connectivity check failed on it, DRT-0206).
- Hold at the fast corner is met by 2.3 ps (r25) and 2.9 ps (r28).
- The hand-off's Liberty models are timed on the nominal extraction, while sign-off reads the capacitance 12% high at the slow corner and 12% low at the fast one. In r28 the slow model's `clk` latency is 0.12 ns shorter than sign-off's reading for that reason (integration notes, Clock latency).
- A reserve of routing resources over the logic bands alone could not be tried, since the global router's region adjustment multiplied the resources instead (run r23).
- The cell count is about 43,600 logic cells against a planned 30,000, with `NUM_ASSOC` already at the lowest accepted value, 16.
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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff`, then the Liberty arcs checked against the block at each corner |
| `make own-checks own-checks-selftest` | the project's own checks on the final files, and each one failing on its planted fault |
| `make signoff` | the whole flow, the hand-off, the own checks and `signoff run` on the final files; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
