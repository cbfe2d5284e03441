# Zephyr-ITP

Zephyr-ITP is the indirect-branch target predictor of the server core. It accepts one lookup per 800 MHz core cycle from two SMT threads, predicts returns from a per-thread 32-entry return-address stack and indirect jumps and calls from six tagged tables and a base table in sixteen SRAM macros, repairs its key state from per-branch checkpoints, and trains from an 8-entry retire queue. It is one flat block, `itp`, implemented on the ASAP7 kit with the project's own Yosys and OpenROAD Tcl flow.

![routed block](runs/final.png)

The picture is the finished block of the release run below (runs/release-eco-global-route.rst).

Release 1.0 is commit 73fcad4 (tag `v1.0`). The current release run lays out the RTL frozen at 92913d5 with the floorplan of 6e983d6. It started as `make finish THREADS=10 CPUS=0-9` in a clean clone of commit c4037b8, which ran synthesis to placement. That clone was brought to c3af454 for the clock tree stage and the stages after it, which ran with THREADS=12 CPUS=0-11, and to fe3e6cf for the ECO stage. The fix stage, the finish and `make signoff THREADS=12 CPUS=0-11` ran in a clean clone of a4e06da with that build folder copied in, so every stage whose inputs were unchanged was kept. That clone held `flow/eco.tcl` of fe3e6cf, which differs from later commits only in the comment that f15d5e7 corrected, so `make` at the head repeats the ECO stage and the stages after it with the same commands. The run routed 45,366 instances with 16 macros to a GDS with no routing fault. The finish stage reads +1.6 ps of setup at SS on the extraction. The full sign-off (`signoff run signoff/itp.toml -j 12 --record` inside `make signoff`) ended in SIGNOFF PASS, with 27 checks passed and lock, frozen, antenna, rebuilt, levels, faults and record not applicable, and its figures are in `runs/signoff.csv`: +4.5 ps of setup at SS and +4.6 ps of hold at FF, with no pin over the slew or capacitance limit. The floorplan check passes, with a core of 135.216 um by 203.04 um (height over width 1.502). The block is not signed off, because three of the project's own checks fail on it: correlation_rc, correlation_paths and stage_slack_cts, each on the pending list with its figure. The clock tree also misses two targets of the specification (Targets and results below). A second ECO round on the extraction of the first round's route is left out of `make finish`.

## Targets and results

Each figure names its run. The release run is the run above. Figures before extraction are the flow's own timing at SS for setup and FF for hold, with 5% derates, 40 ps setup uncertainty and the 10% derate of the typical-only SRAM views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, call-heavy mix | 1 lookup per cycle | 1.000 | sign-off bench, release run |
| Throughput, server mix | 1 lookup per cycle | 1.000 in the sign-off bench's 2,000-cycle server window; in 10,000-cycle windows on the RTL of 94b67dd, 9,999 lookups on seed 2 and 10,000 on the other eleven seeds | sign-off bench, release run; runs/throughput.rst |
| Latency without contention | at most 5 cycles | 4 cycles | sign-off bench, release run |
| Core clock 800 MHz, setup at SS | slack not negative | -11.6 ps at the clock tree, -11.9 ps at global routing, +4.19 ps on the extraction of the ECO route, +1.6 ps at the finish stage, +4.5 ps after extraction (sign-off, `u_retire.head[2]` to the address pins of table 6's bank 0), +133.7 ps at TT and +168.4 ps at FF | release run, sign-off `slack` |
| Hold | slack not negative | +2.2 ps at global routing, +7.87 ps in mode func on the extraction of the ECO route before the fix stage, +4.6 ps at FF after extraction in mode func (`scan_in[3]` to the SI pin of `pred_target[30]`), +14.1 ps at TT and +21.1 ps at SS, and +4.2 ps at FF in mode shift | release run, sign-off `slack` |
| Routing | no overflow, no DRC, signals on M2 to M7 | no overflow, 0 faults after 5 router passes, and 0 after the fourth attempt of the ECO route and the second of the fix stage's route | release run, sign-off `routing` |
| Slew and capacitance limits | none over | none over at any corner (13 of 13 items) | release run, sign-off `electrical` |
| Clock tree | clock-pin slew at TT within 60 ps, port registers within 62.5 ps of the mean | 13 of 13 clock items passed | release run, sign-off `clocks` |
| Clock insertion at SS | clk mean at most 400 ps, 5% and 95% points within 40 ps of the mean, hclk within 25 ps of clk, SRAMs 30 to 70 ps early | clk mean 365.1 ps, 5% to 95% from 345.6 to 396.4 ps, hclk mean 338.4 ps (26.7 ps early, a miss), SRAM clock pins 26.5 to 64.7 ps before the clk mean (mean 45.5 ps; `tables[1].u_table.u_bank_1.u_sram` at 26.5 ps misses the 30 ps end) | release run, finish log on the extraction |
| Placed instances | about 48,000 | 45,366 after routing (5.5% under) | release run |
| Die area | at most 29,508 um2 | 28,934 um2 (die 139.536 x 207.36 um, core 135.216 x 203.04 um) | release run, floorplan |
| Utilization | 56% at the floorplan | 55.7% at the floorplan, 62.2% after routing | release run, floorplan check and finish log |
| SLVT share | at most 32% of cells | 10.6% of the 41,063 standard cells (9.6% with taps, endcaps and fill counted) | release run, SLVT check and final report |
| DRC | clean | passed (the kit's deck) | release run, sign-off `drc` |
| LVS | clean | passed (metal and vias traced to the cells' pins) | release run, sign-off `lvs` |
| Equivalence of final and synthesized netlists | proved | proved (scan_en = 0) | release run, sign-off `equiv` |
| Gate-level simulation | every run passes | 24 of 24 items passed on the synthesized and final netlists | release run, sign-off `gatesim` |
| Power | reported | 82.0 mW at TT on the workload run | release run, sign-off `power` |
| IR drop | at most 2% | 0.79% on VDD (5.52 mV) and 0.77% on VSS, static | release run, sign-off `ir` |
| Coverage | 90% of lines and branches | 100% of lines (596) and 100% of branches (207) | release run, sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | release run, sign-off `mutants` |
| Scan chains | 8, within 5% | 8 chains of 965 or 966 flops (7,723 scan flops) with one lockup latch, every chain shifting through the routed netlist | release run, `make signoff`; CI on the placed design |
| Hand-off views | built and checked | built, 30 of 30 view checks passed (`make views`, each corner's model in a session of its own) | release run |
| correlation_rc, correlation_paths, stage_slack_cts, stage_new_failures | see section Sign-off | stage_new_failures passes (0 endpoints); three fail: M2 R 45.9% over OpenRCX, 279 of 1,000 paths beyond 5% (largest +39.4%), 56 of 400 endpoints beyond 30 ps (largest +133.7 ps); on the pending list | release run, `make signoff` |
| Floorplan check | 56% within 1 point, 3:2 within 1%, and the other items of section Sign-off | passes: utilisation 55.73%, height over width 1.502, and every other item | release run, `make signoff` |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off on the placed design, the floorplan, scan, four-state and SLVT checks, and the scan shift of the placed netlist, each own check with its negative case |
| `make global_route` | synthesis, floorplan, global placement with scan stitching, placement, the clock tree, hold repair in mode shift and global routing, each stage restarting from the last checkpoint whose inputs changed |
| `make finish` | detailed routing to the end, its OpenRCX extraction, the ECO stage (repair on that extraction in rounds, each timed with the changed nets on their global route, then a route of the nets that the repair changed, every other net keeping its wires), the fix stage on the extraction of the ECO route (a buffer on every net still over the slew or capacitance limit and on every port left without its buffer, hold repair in mode func and then in mode shift, and a route of the changed nets), the final database, netlist, DEF and SPEF, and the GDS |
| `make second_eco` | a second ECO round on the extraction of the first round's route, which `make finish` leaves out; it last ran at commit 7f5532f (runs/release-repair-rounds.rst) |
| `make signoff` | every stage, then `scripts/signoff.sh`: the sign-off run `signoff run signoff/itp.toml --record` and the project's own checks on the finished block |
| `make views` | the hand-off views of the signed-off database in `build/views`, each checked (doc/integration.rst) |
| `make signoff-cases` | the negative cases of the views and of the correlation and stage checks, which need the routed block |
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
| per-layer R and C of the set-up against OpenRCX on the routed signal nets (correlation_rc) | `scripts/check_correlation_rc.py` | within 10% |
| 1,000 worst path delays at SS in func, global-route estimate against extraction (correlation_paths) | `scripts/check_correlation_paths.py` | within 5% |
| 200 worst endpoints after the clock tree against sign-off (stage_slack_cts) | `scripts/check_stage_slack.py` | within 30 ps |
| endpoints that fail at sign-off but were clean at the clock tree (stage_new_failures) | `scripts/check_stage_new_failures.py` | none |

The floorplan, scan, four-state and SLVT checks have negative cases that CI runs (`scripts/*_fails.sh` with `tests/cases/`). The correlation and stage checks and the views need a routed and signed-off block, which CI does not build, so their negative cases run in `make signoff-cases` instead and are not part of CI. The block is flat, with no hardened partition, so the sign-off's timing of the whole layout is already the flat timing and no separate flat-timing script is needed. What fails stands in `signoff/pending` with its figure and cause, the project's own checks under their keys.

## RTL freeze

The RTL is frozen at commit 92913d5 (`rtl/`, `models/` and `itp_pkg`'s six tagged tables), the last commit that changed it. Two changes came after the freeze at 94b67dd. Commit b4dffeb makes the checkpoint keep the top stack entry S[sp], which a return followed by a call on the wrong path overwrites, and the repair write it back at the checkpoint's stack pointer, with a mispredicted call's push at sp + 1 at the same edge (bench run `stack_repair`). Commit 92913d5 compares both banks' words with the tag before the bank select, which took the bank select off the worst setup path of the release run of 862602e. The reference model of commit 7d15685 follows the changed specification, and the design review's findings on both commits are in the design review document. At the freeze the floorplan takes 4,749.5 um2 of synthesized standard cells (ABC's buffers left out) and 10,553.7 um2 of macros. At 56% that gives a core of 135.216 um by 203.04 um and a die of 139.536 um by 207.36 um (28,934 um2), with a blocked channel of 13.25 um under the checkpoint macros whose rows the floorplan cuts (commit 6e983d6).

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

- Serial buffer chains: the electrical repair at placement strung the loads of high-fan-out nets on chains of up to 42 buffers, which gave the worst paths of three release runs (the stack pointer, the core reset and the retire queue's head pointer). A fan-out limit of 24 at placement (commit 862602e) leaves no chain longer than 9 (runs/flow-release-fanout.rst).
- Port buffers: repairs before the fix stage removed the port buffer of `scan_in[4]` in the release runs of 03563b0 and bafcda7, and those of `scan_in[4]` and `scan_in[5]` in the current release run, and the fix stage puts them back. The placement stage could mark every port buffer as not to be touched, as it does for the scan outputs' buffers, which needs a new run from the placement.
- Global-route estimate: in the release run the global route read -11.9 ps of setup, but on the same netlist its estimate was more than 5% slower than the extraction on 156 of its 1,000 worst paths (runs/release-repair-rounds.rst), and the ECO stage's repair of what the extraction shows then moves correlation_paths further.
- The fix stage and its session in mode shift repeat the ECO stage's legalisation steps. The three stages share the route script since commit f65e221.
- The resend and ready synchronisers keep the 400 ps crossing bound that only the request and acknowledge synchronisers need (design review, DR11).
- Training rate: the sign-off bench's server window of 2,000 cycles holds one lookup per cycle on twelve seeds (0.37 to 0.42 training retires per cycle). In windows of 10,000 cycles on the RTL of 94b67dd it held on every seed up to 0.35 training retires per cycle, and the server mix itself (0.40) lost one lookup on seed 2 of twelve (runs/throughput.rst, section "Training rate on the RTL of 94b67dd"). Above 0.45 the losses grow, and the retire queue caps training near 0.6 per cycle.
- ECO stage: it still reads the SDC before the extraction, so its port budgets count from another register than the sign-off's, and the fix stage repairs the hold that this leaves (runs/release-eco-global-route.rst). Its route of the changed nets gave back 36.3 ps of the +40.50 ps that their global route showed, and stopped three times on scan enable pins without an access point (DRT-1231) before the fourth attempt routed them.
- Clock tree targets: on the release block the hclk mean is 26.7 ps ahead of the clk mean at SS, against 25 ps, and the clock pin of `tables[1].u_table.u_bank_1.u_sram` is 26.5 ps ahead of the clk mean, against 30 to 70 ps (finish log on the extraction). The clock tree stage of c3af454 built that tree, and no later stage changes it. The sign-off's `clocks` check does not hold these two targets.
- The correlation and stage checks miss their targets on the kit's M2 and M3 resistance, which the set-up may not lower, and on the timing change between the stages.
