# Biarritz-SEQ

Biarritz-SEQ is the SCTP chunk unbundler and multi-stream sequencer of a signaling-probe ASIC, on IHP SG13G2 at 117 MHz. It takes the tapped SIGTRAN traffic of two full-duplex Gigabit Ethernet links as a 64-bit packet stream, drops duplicate DATA chunks with a 256-TSN window per association direction, reassembles fragmented user messages in a 512-cell chunk buffer, and hands each stream's messages to the host DMA in SSN order. It is one flat block of standard cells and nine SRAM macros (four 512x64 buffer banks, since the 1024x64 macro was withdrawn), built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run r12](runs/r12_route.png)

The design is **not signed off**. The RTL is frozen. Run r12 was built from an empty build folder and the whole sign-off command ran on its final files: 24 checks passed, among them LVS, antennas, equivalence, gate-level simulation, power and IR drop, and DRC and routing found nothing (they failed only on their pending rows, which had nothing left to cover and are removed). Setup, hold, slew, capacitance and clock-pin slew are open. r12's final files have no repair after routing: the repair round ran inside the router's session, and the router crashed there. The repair is now a flow stage of its own (`make eco`, `flow/eco.tcl`), whose rounds stay off until their antenna step works. See Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.55 ns | WNS -0.741 ns, extracted, no repair after routing, 58 of 23,412 endpoints, TNS -23.73 ns | r12, sign-off check `slack` |
| Hold, every corner | 0 ns or better | -0.230 ns at the slow corner, -0.131 ns at the typical and -0.101 ns at the fast one (bank 2 SRAM address), -0.200 ns in shift, no repair after routing | r12, sign-off check `slack` |
| Routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, the router's own rules clean on the final files | r12, sign-off check `routing` |
| DRC and LVS | clean, no waiver | the kit's decks clean (density not checked by the command), LVS clean with the three SRAM masters as black boxes | r12, sign-off checks `drc`, `lvs` |
| Ingress rate, chunks of 40 bytes or more | at least 7,400 Mb/s | 7,485 Mb/s | bench `workload` (b846ca0) |
| Ingress rate, 20-byte chunks | at least 4,600 Mb/s | 4,692 Mb/s | bench `small_chunks` (b846ca0) |
| Buffer read, request to bank-select register | at most 5 cycles | exactly 5 cycles | chunk-buffer bench (b846ca0) |
| Window update | one cycle | one cycle (W2), no stall for back-to-back chunks | window unit test (b846ca0) |
| Message latency, idle block | at most 40 cycles | 35 cycles (55 for the arming message, bound 56) | bench `workload` (b846ca0) |
| Cells | about 30,000 | 42,075 after synthesis without ABC buffers (r08 added 4,214 clock-tree cells and 1,614 hold cells) | r08 |
| Outline | about 1.6:1, 56% at the start | core 2,488.32 x 1,553.58 um, die 2,508.48 x 1,576.26 um, 64.1% of the core at the end (cells and macros) | r07, r12 `make own-checks` |
| Withdrawn 1024x64 macro | no instance | none in either netlist or the GDS (`make own-checks`) | r12 |
| Scan | full scan, 8 chains | 7 core chains of 1,596 to 1,597 flops, 1 AXI chain of 82, shifted through on the final netlist (1,853 shift cycles) | r12, `make own-checks` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 96.8% of branches | bench target (b846ca0) |
| Static IR drop | at most 3% per rail | 0.07% on VDD, 0.10% on VSS at the typical corner (estimate: fed over the block's TopMetal1 pins, chip grid not modelled) | r12, sign-off check `ir` |
| Metal stack | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS, signal routing on Metal2 to Metal5 | r12, `make own-checks` |
| Clock tree | (no limit given) | `clk` insertion 4.415 ns, skew 2.369 ns at the slow corner, against the project's budgets of 2.5 and 0.35 ns; clock-pin slew 199 ps at the typical corner on 7 pins, against sign-off's 150 ps | r12, `make own-checks`, sign-off check `clocks` |

Run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit b846ca0, the last commit that changes `rtl/`. The outline is fixed from the area measured on that RTL at 56% utilization and 1.6:1: core 2,488.32 x 1,553.58 um and die 2,508.48 x 1,576.26 um (`BIARRITZ_CORE_SIZE` in `flow/config.mk`). From here on an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

## Status

Closed: the specification, interface and integration documents, the review table, the two Murphi models, the RTL at full size (frozen), the top-level testbench with its reference model (twelve runs, all passing on RTL and on both netlists, and the mutants catch 28 of 30 and 19 of 20 in control logic), coverage, the unit and chunk-buffer benches, constraints for both modes, the flow to a routed GDS, and the hand-off views. On run r12's final files the sign-off checks of placement, macros, grid, antennas, routing, DRC, LVS, equivalence, crossings, structure, gate-level simulation, power and IR drop pass (routing and DRC after their stale pending rows were removed), and `runs/signoff.csv` holds its figures. The project's own checks pass on r12 but for its clock-tree budgets.

Run r12 was built from commit 09a0b2a with `make finish FLOW_WORK=build/flow_r12`. Its route stage ran the repair round inside the router's session, as runs r10 and r11 did, and the router crashed there (signal 11 in its pin access) after the repair had moved 285 cells. The routed database that the round had saved before its repair was then taken to GDS by hand with the flow's own fill, finish and GDS steps, and `make signoff FLOW_WORK=build/flow_r12 SIGNOFF_ARGS=--record` ran on it. The run record says what was done by hand.

From the next commit on, the router's session runs nothing of the project's own, and the repair is a stage of its own, `eco`, one session a round on a new extraction. A round was run by hand on r12's routed database: it changed 810 nets and routed clean in six iterations, but its antenna repair then stopped the router (DRT-0352, congested guides), with congestion allowed for that step or not, and so did antenna diodes put in before routing. The rounds are off (`ECO_ROUNDS = 0`) until one has been run through, and the stage now extracts and reports the routed database only. Run by hand on r12's routed database, the stage as committed wrote a routed database identical, byte for byte, to the one r12's final files were made from; the whole flow at the current commit has not been run end to end.

Open (each with its figure in `signoff/pending`):

- Setup -0.741 ns on 58 endpoints (the window's W2 to W3 paths) and hold -0.230 ns at the slow corner (bank 2 SRAM address) on r12's files, which have no repair after routing. The repair stage's rounds need their antenna step to work before they can run (see above).
- Slew on 35 pins and capacitance on 21 pins at the slow corner, and clock-pin slew of 199 ps on 7 pins at the typical corner (limit 150 ps), all in run r12.
- The clock tree misses the project's own insertion and skew budgets (clk 4.415 ns and 2.369 ns at the slow corner, against 2.5 and 0.35 ns). The latest pins are the ten registers of the egress descriptor clock gate, whose registers lie on both sides of an SRAM strip, so that moving the gate to their centre left it at the strip's edge.
- The repair rounds judge hold at the fast corner only, while sign-off finds the worst hold at the slow corner (SRAM address pins); the hold repair itself works on both corners that the flow loads.
- `flow/stamp.sh` puts each input's path into the digest, and the build folder is part of that path, so a stage folder copied under another name is built again from synthesis.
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
| `make setup synth floorplan place cts grt route eco finish` | the flow stage by stage, one database per stage under `build/flow` (or `FLOW_WORK`); `eco` repairs the routed database against extracted parasitics, one session a round (`flow/eco.tcl`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | constraint checks on the placed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and pin order files under `build/handoff` |
| `make own-checks own-checks-selftest` | the project's own checks on the final files, and each one failing on its planted fault |
| `make signoff` | the whole flow, the hand-off, the own checks and `signoff run` on the final files; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Each stage depends on a digest of its inputs (`flow/stamp.sh`), so a stage is redone when the content of a script, a setting or the stage before it changes, never for a new date alone. The digest also holds each input's path, which names the build folder, so a copied folder is built again from synthesis. `build/` is not in the repository, and may be a link to a cache folder made by hand. Every result is rebuilt from committed files.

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
