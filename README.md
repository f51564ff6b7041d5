# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run r10](runs/r10_final.png)

The design is **not signed off**. The RTL is frozen. The first full pass (run r08) reached a routed GDS and ran the whole sign-off command on it. Its misses led to the flow of run r10: the power grid's Metal5 stripes centred between the rails, a soft blockage over the pocket below the link SRAM, clock-tree buffers for loads across the SRAM strips, estimates at sign-off's corners, and repair against extracted parasitics after detailed routing. Run r10 meets hold everywhere and misses setup by 1.31 ns on 120 endpoints after one repair round, and that round lost the router's minimum-area patches (58,092 DRC markers). See Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS -1.309 ns after routing and one repair round, extracted, 120 of 23,412 endpoints, TNS -34.67 ns | r10, sign-off check `slack` |
| Hold, every corner | 0 ns or better | +0.002 ns after routing, extracted | r10, sign-off check `slack` |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations after the repair round | r10 |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (b846ca0) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (b846ca0) |
| Buffer read, request to bank-select register | at most 5 cycles | exactly 5 cycles | chunk-buffer bench (b846ca0) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (b846ca0) |
| Cells | about 30,000 | 42,075 after synthesis without ABC buffers (r08 added 4,214 clock-tree cells and 1,614 hold cells) | r08 |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um, 64.6% of the core at the end (cells and macros) | r07, r10 `make own-checks` |
| Withdrawn 1024x64 macro | no instance | none in either netlist or the GDS (`make own-checks`) | r10 |
| Scan | full scan, 8 chains | 7 core chains of 1,596 to 1,597 flops, 1 AXI chain of 82, shifted through on the final netlist (1,853 shift cycles) | r10, `make own-checks` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | bench target (b846ca0) |
| Static IR drop | at most 3% per rail | 0.08% on VDD, 0.10% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r08, sign-off run |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r10, `make own-checks` |
| Clock tree | (no limit given) | `clk` insertion 3.56 ns, skew 1.32 ns at the slow corner, against the project's budgets of 2.5 and 0.35 ns; clock-pin slew 270 ps at the typical corner on 19 pins, against sign-off's 150 ps | r10, `make own-checks`, sign-off check `clocks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists, and the mutants catch 28 of 30 and 19 of 20 in control logic), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS with repair after routing, and the hand-off views. On run r08 the sign-off checks of placement, macros, grid, antennas, routing, LVS, equivalence, crossings, structure, power and IR drop passed. On run r10, hold passes at every corner and mode, port-register skew and fanout pass, and the project's own checks pass but for the clock-tree budgets.

Run r10 was built from commit c3b2b60. The next commit bounds `test_mode` in the flow SDC like the resets, in place of a false path, because the false path left the clock gates' test pins unconstrained and the placement check in CI rejected it. `make` at the current commit builds run r11, which was also taken to GDS: setup -1.166 ns on 147 endpoints, hold -0.001 ns on one scan input, and a clock tree with ten late egress registers (insertion up to 4.42 ns). The table above gives r10, on which more checks were run.

Open (each with its figure in `signoff/pending`):

- Setup after routing: -1.309 ns on 120 endpoints of run r10, after one round of repair against the extraction. The round made some nets that it only estimated (one `buf_1` it added drives 345 fF as routed). The repair is to be repeated on each new extraction until nothing is left.
- Slew on 49 pins, capacitance on 53 pins, and clock-pin slew of 270 ps on 19 pins at the typical corner (limit 150 ps), all in run r10.
- The clock tree misses the project's own insertion and skew budgets (clk 3.56 ns and 1.32 ns at the slow corner, against 2.5 and 0.35 ns).
- DRC of run r10: the power-grid fix cleared r08's 1,309 M5.b markers, but the main deck finds 8 M2.b markers, and the maximum rule set 58,092 minimum-area markers on Metal2 to Metal4. The wires written after the repair round have lost the router's minimum-area patches: a probe showed that `extract_parasitics` removes them from the wires it extracts, and the round extracts inside the router's session. The round must extract a copy in a separate process instead, which is the next change. Run r11 uses the same repair round, and its DRC was not run. The other sign-off checks were not run on r10, and `runs/signoff.csv` has not been recorded.
- The cell count is 42,075 against a planned 30,000, with `NUM_ASSOC` already at the lowest accepted value, 16.
- Known weaknesses and the three surviving mutants are listed in the specification, section Verification.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, IHP SG13G2 in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (the own checks), KLayout with its Python module in `$PYTHON_EXE`, and ImageMagick's `convert`. `make model` also needs Debian's `rumur`, which it installs when missing. `.ci/run` installs the Debian packages it uses and checks for the rest.

## Test command

```
make ci
```

This runs the lock comparison, `signoff run --only lock,design,bench,coverage` and the mutants, every unit bench, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-test of the hand-off check.

## Build

| Target | What it does |
|---|---|
| `make bench` | design, testbench and coverage checks of the sign-off command |
| `make unit` | unit benches under `tests/` |
| `make model` | both Murphi models (outside CI) |
| `make setup synth floorplan place cts grt route finish` | the flow stage by stage, one database per stage under `build/flow` (or `FLOW_WORK`); `route` includes the repair against extracted parasitics (`flow/eco.tcl`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff` |
| `make own-checks own-checks-selftest` | the project's own checks on the final files, and each one failing on its planted fault |
| `make signoff` | the whole flow, the hand-off, the own checks and `signoff run` on the final files; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Each stage depends on a digest of its inputs (`flow/stamp.sh`), so a stage is redone when the content of a script, a setting or the stage before it changes, never for a new date alone. `build/` is not in the repository, and may be a link to a cache folder made by hand. Every result is rebuilt from committed files.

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
