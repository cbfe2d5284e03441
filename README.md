# Zephyr-ITP

Zephyr-ITP is the indirect-branch target predictor of the server core. It accepts one lookup per 800 MHz core cycle from two SMT threads, predicts returns from a per-thread 32-entry return-address stack and indirect jumps and calls from seven tagged tables and a base table in eighteen SRAM macros, repairs its key state from per-branch checkpoints, and trains from an 8-entry retire queue. It is one flat block, `itp`, implemented on the ASAP7 kit with the project's own Yosys and OpenROAD Tcl flow.

![placed block](runs/placed.png)

The block is not signed off. The trial netlist is placed on its designed floorplan with setup met and its clock tree built, and hold repair, routing and the full sign-off are the open work listed below.

## Targets and results

Each figure names the run that measured it. Figures before extraction are the flow's own timing at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 40 ps setup uncertainty and the 10% derate of the typical-only SRAM views. They are estimates, not sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 | testbench `+test=workload`, CI run on commit fdd6640 |
| Latency without contention | at most 5 cycles | 4 cycles | testbench `+test=workload`, CI run on commit fdd6640 |
| Core clock 800 MHz, setup at SS | slack not negative | +24.2 ps after placement, +5.1 ps after the clock tree | runs/placement.rst |
| Hold at FF | slack not negative | -105 ps after the clock tree, open | runs/placement.rst |
| Placed instances | about 48,000 | 48,331 after the tree, without the hold buffers still needed | runs/sizing.rst |
| Utilisation | 56% at the floorplan | 55.9% at the floorplan, 62.0% after the tree | runs/placement.rst |
| SLVT share | at most 32% of cells | 9.7% after the tree | runs/placement.rst |
| Scan chains | 8, within 5% | 8 chains of 1,013 or 1,014 flops | floorplan check, CI run on commit fdd6640 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | CI run on commit fdd6640, runs/table.rst |
| Extracted timing in both modes, IR drop, DRC, LVS, RC and clock-tree correlation | as the specification | not measured | open |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench and mutants, the flow through global placement, the early sign-off on the placed design, and the floorplan, scan, four-state and SLVT checks with their negative cases |
| `make place` | synthesis, floorplan, global placement with scan stitching, and placement, each stage restarting from the last checkpoint whose inputs changed |
| `make clock_tree` | the clock tree with setup and hold repair (hold repair not finished) |
| `signoff run signoff/itp.toml` | the sign-off |

The project needs the tools of this machine: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off). `build/` holds every generated file and is rebuilt by make from the committed files.

## Contents

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchroniser wrappers |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the technology set-up generator and one script per flow stage |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks that the sign-off does not make |
| `doc/` | the specification, the interface specification, the verification plan, the design review and the integration notes |
| `runs/` | the run table and the records of the runs that decided something |

## Open work

- Hold after the clock tree is open at seven tables (-105 ps), and the table count of 7 rests on the two tree runs at 6 and 8 tables that met hold (runs/sizing.rst).
- Routing, fill, GDS and the hand-off views are in development, so overflow, DRC, LVS, IR drop and the correlation targets are not measured yet.
- The full sign-off run, `make signoff` and the pending list of its misses are not done yet. No item of the sign-off beyond lock, design, bench, mutants and the early run has been run on this design.
- Two mutants survive the CI draw and need better tests (runs/table.rst).
- Coverage is not yet in CI. It joins at RTL freeze, which has not been declared.
