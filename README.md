# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run r08](runs/r08_final.png)

The design is **not signed off**. The RTL is frozen, and the first full pass (run r08) reached a routed GDS with no router violations and ran the sign-off command on it. Timing after routing misses setup by 1.7 ns and hold by 0.48 ns, with no repair after detailed routing yet. See Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS -1.703 ns after routing, extracted, 214 of 23,412 endpoints (+0.021 ns after the tree) | r08, sign-off run |
| Hold, fast corner | 0 ns or better | -0.476 ns after routing, 112 endpoints (+0.022 ns after the tree) | r08, sign-off run |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations after 21 iterations | r08 |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (b846ca0) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (b846ca0) |
| Buffer read, request to bank-select register | at most 5 cycles | exactly 5 cycles | chunk-buffer bench (b846ca0) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (b846ca0) |
| Cells | about 30,000 | 42,075 after synthesis without ABC buffers, 4,214 clock-tree cells and 1,614 hold cells added (1,228 after the tree, 386 in global routing) | r08 |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um, 64% after the tree | r07, r08 |
| Withdrawn 1024x64 macro | no instance | none in either netlist or the GDS (`make own-checks`) | r08 |
| Scan | full scan, 8 chains | 7 core chains of 1,596 to 1,597 flops, 1 AXI chain of 82, shifted through on the final netlist | r08 |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | bench target (b846ca0) |
| Static IR drop | at most 3% per rail | 0.08% on VDD, 0.10% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r08, sign-off run |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r08 |
| Clock tree | (no limit given) | `clk` insertion 3.37 ns, skew 1.26 ns at the slow corner, against the project's budgets of 2.5 and 0.35 ns | r08, `make own-checks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists, and the mutants catch 28 of 30 and 19 of 20 in control logic), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS, and on run r08 the sign-off checks of placement, macros, grid, antennas, routing, LVS, equivalence, crossings, structure, power and IR drop, the project's own checks but the clock-tree budgets, and the hand-off views.

Open (each with its figure in `signoff/pending`):

- Setup (-1.703 ns) and hold (-0.476 ns) after routing, slew, capacitance and fanout on the routed nets, and clock-pin slew and port-register skew. The flow repairs nothing after detailed routing yet: an ECO stage on the routed database is the next work. `test_mode` is held by case analysis in the flow SDC and so was never buffered (17 ns of slew); it needs a false path in its place.
- The clock tree misses the project's own insertion and skew budgets.
- DRC of run r08: 1,309 markers of M5.b (Metal5 shapes 0.18 um apart, against 0.21) at the TopMetal1 straps all over the core, between the power grid's own Metal5 shapes, so `flow/pdn.tcl` needs a fix. The front-end, well and other extra decks that reported found nothing, and one extra deck had not reported at landing. `runs/signoff.csv` has not been recorded.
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
