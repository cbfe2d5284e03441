# Zephyr-ITP

Zephyr-ITP is the indirect-branch target predictor of the server core. It accepts one lookup per 800 MHz core cycle from two SMT threads, predicts returns from a per-thread 32-entry return-address stack and indirect jumps and calls from seven tagged tables and a base table in eighteen SRAM macros, repairs its key state from per-branch checkpoints, and trains from an 8-entry retire queue. It is one flat block, `itp`, implemented on the ASAP7 kit with the project's own Yosys and OpenROAD Tcl flow.

![routed block](runs/final.png)

The block is not signed off. The release run (`make signoff` in a clean clone, runs/flow-release.rst) took it from the committed files through routing to a GDS, and its sign-off run ended in SIGNOFF FAIL, with 23 checks passed and routing, slack, clocks, electrical and record failed. The release clone held no pending list yet, and every failed item now has its row. The misses stand in `signoff/pending`: setup at SS after extraction (-71.4 ps), hold at FF (-7.4 ps), hold in scan shift mode, slew and capacitance limits after extraction, clock-pin slew and port-register skew, and 14 M4 spacing faults where two stacked SRAM macros meet. LVS, DRC, equivalence, gate-level simulation, crossings, the bench, coverage and mutants pass, and so do the project's own checks on the routed block (scan shift, four-state, floorplan and SLVT).

## Targets and results

Each figure names the run that measured it. Figures before extraction are the flow's own timing at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% derates, 40 ps setup uncertainty and the 10% derate of the typical-only SRAM views. They are estimates, not sign-off figures. The release run is `make signoff` in a clean clone (runs/flow-release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.000 | sign-off bench, release run and CI run on commit 294225f |
| Latency without contention | at most 5 cycles | 4 cycles | sign-off bench, release run and CI run on commit 294225f |
| Core clock 800 MHz, setup at SS | slack not negative | -12.5 ps at global routing, -71.4 ps after extraction (276 endpoints) | release run, sign-off `slack` |
| Hold at FF, mode func | slack not negative | -4.1 ps at global routing, -7.4 ps after extraction (22 endpoints) | release run, sign-off `slack` |
| Hold, mode shift | slack not negative | -183.8 ps at SS, -128.1 ps at FF | release run, sign-off `slack` |
| Routing | no overflow, no DRC, signals on M2 to M7 | no overflow, 14 M4 spacing faults after detailed routing | release run |
| DRC | clean | the kit's deck passed on 66 of 330 windows; the router's own check left 14 M4 spacing faults | release run, sign-off `drc` and `routing` |
| LVS | clean | passed (metal and vias traced to the cells' pins) | release run, sign-off `lvs` |
| Gate-level simulation | every run passes | 22 of 22 on the synthesized and routed netlists, from three random starts and all ones | release run, sign-off `gatesim` |
| Clock tree | clock-pin slew at TT within 60 ps, port registers within 62.5 ps of the mean | 76.4 ps on 4 of 8,110 pins; one port register 99.1 ps early at SS | release run, sign-off `clocks` |
| Equivalence of final and synthesized netlists | proved | proved (scan_en = 0) | release run, sign-off `equiv` |
| Placed instances | about 48,000 | 49,668 after routing (sign-off counts 34,983 cells in the synthesized netlist) | release run |
| Power | reported | 90.7 mW on the workload run (SRAMs from their Liberty only) | release run, sign-off `power` |
| IR drop | at most 2% | passed | release run, sign-off `ir` |
| Utilization | 56% at the floorplan | 55.9% at the floorplan, 62.8% after routing | release run |
| SLVT share | at most 32% of cells | 10.3% of the standard cells after routing | release run, SLVT check |
| Scan chains | 8, within 5% | 8 chains of 1,013 or 1,014 flops, one lockup latch | release run, floorplan check |
| Scan shift | every chain shifts | 8 of 8 chains of the routed netlist, 1,079 or 1,080 bits each | release run, scan shift check |
| Coverage | 90% of lines and branches | 586 of 586 lines, 205 of 205 branches | CI run on commit 294225f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI run on commit 294225f |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off on the placed design, the floorplan, scan, four-state and SLVT checks, and the scan shift of the placed netlist, each own check with its negative case |
| `make global_route` | synthesis, floorplan, global placement with scan stitching, placement, the clock tree and global routing, each stage restarting from the last checkpoint whose inputs changed |
| `make finish` | detailed routing with fill, the final database, netlist, DEF and SPEF, and the GDS |
| `make signoff` | every stage, then `scripts/signoff.sh`: the sign-off run `signoff run signoff/itp.toml` and the project's own checks on the finished block |
| `make picture` | the pictures of the placement and of the finished layout in `runs/` |

`THREADS` (8 by default) sets the thread count of every tool and pins the run to as many cores, because the placer and router give the same result only at the same thread count.

The project needs the tools of this machine: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off). `build/` holds every generated file and is rebuilt by make from the committed files.

## Sign-off

`make signoff` runs the sign-off with every check in both modes (`func` and `shift`) at every corner, and then the project's own checks, which cover what the sign-off leaves to the project:

| Check | Script | Limit |
|---|---|---|
| scan shift of the routed netlist through every chain | `scripts/check_scan_shift.sh` | every bit known and right at each `scan_out` |
| four-state run in Icarus after reset | `scripts/check_four_state.sh` | no control output unknown |
| utilization at the floorplan, outline, macro orientation, keep-outs, pin sides, routing layers and chain balance | `scripts/check_floorplan.tcl` | 56% within 1 point, 3:2, R0 or MY, no cell in a channel under 14 um, 8 chains within 5% |
| SLVT share of the standard cells | `scripts/check_slvt.tcl` | at most 32% |

Each own check has a negative case that CI runs (`scripts/*_fails.sh` with `tests/cases/`). The block is flat, with no hardened partition, so the sign-off's timing of the whole layout is already the flat timing and no separate flat-timing script is needed. What fails stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit fdd6640 (`rtl/`, `models/` and `itp_pkg`'s seven tagged tables), the last commit that changed it. Later changes need a reason from a report, a review or a failing test. At the freeze the floorplan takes 5,078 um2 of synthesized standard cells (ABC's buffers left out; Yosys reports 17,235 um2 with the macros' Liberty area) and 11,958 um2 of macros (their LEF outlines). At 56% utilization that gives a core of 142.56 um by 213.84 um (30,485 um2) and a die of 146.88 um by 218.16 um (32,043 um2).

## Contents

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchroniser wrappers |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the technology set-up generator and one script per flow stage |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks that the sign-off does not make, with their negative cases |
| `tests/cases/` | the broken copies that the negative cases make |
| `doc/` | the specification, the interface specification, the verification plan, the design review and the integration notes |
| `runs/` | the run table, the records of the runs that decided something, and the layout pictures |

## Open work

- Setup and hold after extraction: an ECO stage on the routed database is written but was not run in this release, so the last misses are open (`signoff/pending`).
- Shift-mode hold: the `clk` tree reaches its registers about 250 ps after the `hclk` tree, which shift mode times as one clock. The two trees need balancing in shift, or the flow must repair hold in mode shift too.
- The 14 M4 spacing faults lie where the top pin (`read_data[0]`) of a lower SRAM meets the macro stacked on it. The floorplan needs a gap between stacked macros.
- The SRAM clocks were meant to be tapped about 50 ps early. With the deeper tree they are clocked from 354 to 482 ps at SS against a registers' mean of 412 ps, so the taps are not early yet.
- `retire_ready` leaves through the core reset's buffer chain (20 buffers from `keys[0].u_key.reset`), a port path that missed setup by up to 52.6 ps at the clock tree. A reset copy of its own for the readies would need an RTL change after the freeze, with that report as its reason.
- The sign-off records no figures yet (`runs/signoff.csv`), because no full run has passed.
