# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout after the clock tree, run r08](runs/r08_cts.png)

The design is **not signed off**. The RTL is frozen, and the first full pass (run r08) has been taken through the clock tree and global routing with timing met after the tree and no routing overflow. See Status for what is open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS +0.021 ns after the tree (placement parasitics), -0.309 ns after global-route repair (the repair's own figure), -0.494 ns placed | r08 |
| Hold, fast corner | 0 ns or better | +0.022 ns after the tree and its repair | r08 |
| Global routing | no overflow | 0 overflow, 23.2% of the resources | r08 |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (b846ca0) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (b846ca0) |
| Buffer read, request to bank-select register | at most 5 cycles | exactly 5 cycles | chunk-buffer bench (6fa503f) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (8e7b4cc) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (b846ca0) |
| Cells | about 30,000 | 42,075 after synthesis without ABC buffers, 4,214 clock-tree cells and 1,614 hold cells added (1,228 after the tree, 386 in global routing) | r08 |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um, 64% after the tree | r07, r08 |
| Withdrawn 1024x64 macro | no instance | none in the synthesized netlist (a text search of it) | r08 |
| Scan | full scan, 8 chains | 7 core chains of 1,596 to 1,597 flops, 1 AXI chain of 82 | r08 |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | bench target (b846ca0) |
| Static IR drop | at most 3% per rail | not analysed | |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | grid on Metal1, Metal5 and TopMetal1, signal routing on Metal2 to Metal5, no GDS yet | r08 |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size, the top-level testbench with its reference model (twelve runs, all passing, and the mutants catch 28 of 30 and 19 of 20 in control logic), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow through the clock tree and global routing, the project's own checks with their self-tests, and the hand-off scripts.

Open:

- Detailed routing, GDS, the hand-off views of the final layout, the full sign-off run and the project's own checks on the final files have not completed yet, so `signoff/pending` lists every check that needs them.
- Setup after global-route repair is -0.309 ns by the repair's own figure, on the window's W3 update. It has not been judged on extracted parasitics yet.
- The cell count is 42,075 against a planned 30,000, with `NUM_ASSOC` already at the lowest accepted value, 16.
- Known weaknesses and the three surviving mutants are listed in the specification, section Verification.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, IHP SG13G2 in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout and ImageMagick's `convert`. `make model` also needs Debian's `rumur`, which it installs when missing. `.ci/run` installs the Debian packages it uses and checks for the rest.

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
| `make setup synth floorplan place cts grt route finish` | the flow stage by stage, one database per stage under `build/flow` (or `FLOW_WORK`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff` |
| `make own-checks own-checks-selftest` | the project's own checks on the final files, and each one failing on its planted fault |
| `make signoff` | the whole flow, the hand-off, the own checks and `signoff run` on the final files |

Each stage depends on a digest of its inputs (`flow/stamp.sh`), so a stage is redone when the content of a script, a setting or the stage before it changes, never for a new date alone. `build/` may be a link to a cache folder. Every result is rebuilt from committed files.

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
