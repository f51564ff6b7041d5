# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout, run r03](runs/r03_place.png)

The design is **not signed off**. The flow reaches global placement. Clock tree, routing, GDS and the full sign-off run come next (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | placed WNS -0.359 ns, TNS -2.48 ns (stage target -0.43 ns) | r03 (33945df) |
| AXI clock, related to the core clock | 17.1 ns | placed WNS +2.09 ns | r03 |
| Hold, fast corner | 0 ns or better | -0.287 ns before hold repair | r03 |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (33945df) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (33945df) |
| Buffer read, request to bank-select register | at most 5 cycles | exactly 5 cycles | chunk-buffer bench (6fa503f) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (8e7b4cc) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (33945df) |
| Cells | about 30,000 | 42,076 at 16 associations (61,707 at 24) | r03, r01 |
| Outline | about 1.6:1 at 56% | core 2,487.4 x 1,553.6 um at 56% | r03 |
| Withdrawn 1024x64 macro | no instance | none in the synthesized netlist | r03 |
| Scan | full scan, 8 chains | 7 core chains of 1,595 to 1,596 flops, 1 AXI chain of 82 | r03 |
| Static IR drop | at most 3% per rail | not analysed | |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | grid on Metal1, Metal5 and TopMetal1, signal routing set to Metal2 to Metal5, no GDS yet | r03 |

Run records are in [runs/](runs/runs.rst).

## Status

Closed: the specification and interface documents, the review table, the two Murphi models, the RTL of every unit at full size, the top-level testbench with its reference model (all twelve runs pass, and the mutants catch 28 of 30 and 19 of 20 in control logic), the chunk-buffer bench, constraints for both modes, and the flow through global placement with its floorplan and constraint checks. Placed slack is within the 5% stage target.

Open:

- Placed setup slack is -0.359 ns, within the stage target of -0.43 ns but not yet positive. The worst paths are in the window's one-cycle update.
- The cell count is 42,076 against a planned 30,000, with `NUM_ASSOC` already at the lowest accepted value, 16.
- Clock tree, routing, GDS, hand-off views and the full sign-off run are not built yet, so `signoff/pending` lists every check that needs them.
- IR drop, coverage and the gate-level runs have not been run.
- The RTL is not frozen yet. Known weaknesses and the three surviving mutants are listed in the specification, section Verification.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, IHP SG13G2 in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout and ImageMagick's `convert`. `make model` also needs Debian's `rumur`, which it installs when missing. `.ci/run` installs the Debian packages it uses and checks for the rest.

## Test command

```
make ci
```

This runs the lock comparison, `signoff run --only lock,design,bench` and the mutants, every unit bench, the flow through global placement with its checks, and `signoff run --early` on the placed database.

## Build

| Target | What it does |
|---|---|
| `make bench` | design and testbench checks of the sign-off command |
| `make unit` | unit benches under `tests/` |
| `make model` | both Murphi models (outside CI) |
| `make setup synth floorplan place` | the flow stage by stage, databases under `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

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
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
