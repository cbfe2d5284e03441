Release run with the cut rows and the repair rounds
===================================================

This run lays out the RTL frozen at commit 92913d5 with the floorplan of commit 6e983d6, which cuts the rows under a blocked channel, and with the stage changes of commit c3af454, which came from the measurements below. `make finish THREADS=10 CPUS=0-9` started in a clean clone of commit c4037b8 and ran synthesis, the floorplan, global placement and placement. The clone was then brought to commit c3af454 while the clock tree stage was running, that stage was stopped, and `make finish THREADS=12 CPUS=0-11` ran the clock tree stage and the stages after it, keeping the four earlier stages, whose inputs were unchanged. The fix stage was stopped after the ECO route failed (section ECO stage). The clone was brought to commit f65e221 for the ECO stage, whose fix stage was stopped as well, and to commit 7f5532f for a second ECO round. No fix stage, finish or sign-off ran on this layout.

Why the two figures rose
------------------------

The release block of bafcda7 (runs/release-stack-repair.rst) was timed again at each stage that the two checks compare, in sessions of one thread with scratch scripts that load each stage's database and parasitics as the checks do. The clock tree figures are those of `scripts/check_stage_timing.tcl`, the global route figures those of the global route role of `scripts/check_correlation_paths.tcl` (a new global route of `global_route.odb` and its estimate), and the routed and ECO figures those of the sign-off role of the same two scripts on `routed.odb` with `routed.spef` and on `eco.odb` with `eco.spef`.

The 1,000 worst paths of the global route estimate, timed on each later extraction:

=====================================================  ===================  ===========  ===========
Extraction                                             Beyond 5%            Mean         Largest
=====================================================  ===================  ===========  ===========
detailed route, before the ECO stage                   76                   +1.17%       +9.37%
ECO route                                              337                  +4.16%       +15.76%
finish stage, its own extraction                       334                  +4.15%       +15.76%
sign-off SPEF at SS (the check's figure)               334                  +4.15%       +15.76%
=====================================================  ===================  ===========  ===========

The estimate of the global route is within 5% of the detailed route's extraction on 924 of the 1,000 paths. The ECO stage then repaired 367 endpoints to +40.6 ps, its margin of 10 ps plus the route allowance of 30 ps of commit 629dd31, starting from -48.2 ps on the extraction. Its changes made 258 more of these paths faster than the estimate by over 5%. The global route stage had repaired to +10.6 ps, but its own route after the repair read -54.6 ps, so the ECO stage had that much to repair.

The 200 worst endpoints of the clock tree on each side, against each later stage (stage_slack_cts counts both sides):

=====================================================  ===================  ===================
Later stage                                            Setup beyond 30 ps   Hold beyond 30 ps
=====================================================  ===================  ===================
global route estimate                                  48                   108
detailed route extraction                              101                  66
ECO route extraction                                   82                   90
sign-off SPEF (the check's figure)                     82                   86
=====================================================  ===================  ===================

Of the 86 hold endpoints, 79 had already moved by more than 30 ps at the global route, and the global route stage's hold repair buffered 446 endpoints. The clock tree stage had repaired hold to +8.0 ps in its own session, but the check read -26.6 ps on the same database. The stage had routed the tree globally and read those parasitics before it put buffers ahead of the early clock gates, moved the SRAM taps and repaired, so 1,468 nets had changed since that route. The check times those nets on the placement estimate. On `u_pred_queue.entry[0].meta[106]$_DFF_P_/D` the launch clock's buffers `clkbuf_2_2_1_clk_regs` and `clkbuf_3_4_0_clk_regs` took 11.2 ps each on that estimate against 20.5 ps and 19.6 ps on the route, and the hold slack read -17.7 ps against +11.9 ps. Reading the SDC after the parasitics, so that the port budgets take their reference register from the routed tree, changed the count from 86 to 97. The order is not the cause.

Of the 82 setup endpoints, 60 are SRAM address and write data pins and 10 are the gate enables of the stack entries. The gate enables moved at the global route. On `keys[1].u_key.stack_entry[16].u_gate.u_cell/ENA` the clock tree had `keys[1].u_key.reset$_DFF_P_/QN` driving 23.7 fF at 233 ps of slew and `fanout10764` driving 15 loads at 258 ps, with 42.1 ps of slack. The global route stage's slew repair, with its margin of 15%, put `wire14705` after the flop and split the loads of `fanout10764`, and the path arrived 137 ps sooner (181.4 ps of slack). The SRAM pins moved from the global route to the extraction. On `tables[6].u_table.u_bank_0.u_sram/wd_in[11]` the slack was 34.7 ps on the estimate and 75.4 ps on the extraction of the same netlist. The launch clock arrived 21.6 ps sooner on the extraction, the data path was 33.6 ps shorter and the SRAM's clock arrived 13.6 ps sooner. That is the estimate's per-layer RC against OpenRCX, the cause of the correlation_rc miss, which is not among the changes since the block of 862602e.

So the ECO stage's aim of commit 629dd31 moves correlation_paths, through the setup that the global route stage left to it. The new stack entry enables of commit b4dffeb moved 10 setup endpoints through the slew repair of the global route. The hold half of stage_slack_cts comes from the clock tree stage's parasitics, not from any of the four changes. The fix stage's route moved neither figure by more than 3 paths or 4 endpoints (ECO route against sign-off above). The bank compare of commit 92913d5 was not timed apart.

Commit c3af454 changes three stages:

- The clock tree stage routes the adjusted tree globally again before its repair and repairs slew and capacitance with the global route's margins before setup and hold. After the repair it routes once more and writes the parasitics of the netlist that it saves.
- The global route stage repairs and routes in two rounds.
- The fix stage keeps the ECO's route when it has nothing to add.

Stages
------

==============================  ===============  ===============  ===========  ===========
Stage                           Setup (ps)       TNS (ps)         Hold (ps)    Instances
==============================  ===============  ===============  ===========  ===========
placement                       +30.6            0                not timed    40,376
clock tree                      -11.6            -27.0            -3.39        43,971
global route                    -11.9            -108.2           +2.19        44,795
extraction of the route         -46.55           not read         -1.96        not counted
ECO repair, on that extraction  +39.24           not read         +10.03       not counted
ECO route, on its extraction    -52.84           not read         +8.04        not counted
==============================  ===============  ===============  ===========  ===========

Setup is at SS and hold at FF, on each stage's own parasitics. The clock tree now reads its figures on its own last route, where the stage of bafcda7 read -0.4 ps and +8.0 ps on parasitics that predated its repair. The floorplan gave a core of 135.216 um by 203.04 um (height over width 1.502) in a die of 139.536 um by 207.36 um (28,934 um2).

The clock tree's slew repair found 243 slew and 4 capacitance violations and its setup repair 1,101 endpoints under its margin, and it put in 2,138 hold buffers. The first round of the global route found 57 slew violations (187 in the run of bafcda7), 49 setup endpoints and 313 hold endpoints, and the second round 48, 19 and 51. The clock tree check now keeps every net of the stage's parasitics (40,911 kept, 0 changed since extraction, against 1,468 dropped before).

Measured on this run with the same scratch scripts as above:

==================================================  ==================================  ==================================
Figure                                              Release run of bafcda7              This run
==================================================  ==================================  ==================================
clock tree to global route, 200 worst a side        48 setup, 108 hold beyond 30 ps     35 setup, 2 hold beyond 30 ps
clock tree to detailed route extraction             101 setup, 66 hold beyond 30 ps     64 setup, 0 hold beyond 30 ps
1,000 worst global route paths on that extraction   76 beyond 5%, largest +9.37%        156 beyond 5%, largest +19.86%
ECO repair                                          367 setup endpoints                 265 setup endpoints
clock tree to ECO route extraction                  82 setup, 90 hold beyond 30 ps      77 setup, 1 hold beyond 30 ps
1,000 worst global route paths on that extraction   337 beyond 5%, largest +15.76%      121 beyond 5%, largest +19.17%
==================================================  ==================================  ==================================

The hold half of stage_slack_cts is gone before the ECO stage. On the ECO route's extraction the two checks' figures would be 78 of 400 endpoints (77 setup, 1 hold) and 121 of 1,000 paths, against 168 and 334 on the block of bafcda7, and still above the 58 and 59 listed for the block of 862602e. These are the flow's extraction and the flow's Liberty; the fix stage, the finish and the sign-off's SPEF were not timed this way. The setup half and correlation_paths are therefore not mended. On the same netlist the global route's estimate is slower than the extraction on 156 of its 1,000 worst paths. Most of them start at `u_retire.head[2]` (43), `table_index[62]` (37), `checkpoint_thread` (32) and `table_index[53]` (30), long fan-outs across the macro columns. The estimate's resistance is 46% above OpenRCX on M2 and 14% on M3 (correlation_rc on the block of bafcda7), but its share in these paths was not measured. The largest, `pred_ready` into a clock gate of the prediction queue, reads 240.2 ps on the estimate and 200.4 ps on the extraction.

ECO stage
---------

The first ECO stage of this run (commit c3af454) repaired 265 endpoints to +39.24 ps and 254 hold endpoints. Its route of 825 changed nets stopped on `keys[1].u_key.stack[1428]$_DFF_P_/SE` without an access point (DRT-1231) at the start of its first pass, and again on `keys[0].u_key.stack[882]$_DFF_P_/SE` at 80% of the first pass of the second attempt, with 4,148 faults. The third attempt ran in the same session and ended all 16 passes on exactly 4,148 faults (1,950 shorts, 1,106 end-of-line keep-outs, 634 spacing faults) spread over the block, so it had started from the second attempt's partial work. The fix stage was stopped. Commit f65e221 routes in sessions of their own, each from the database written before the route. The ECO stage ran again with it: the first two attempts stopped on the same two pins, and the third ended with no fault after 6 passes (3,489 s for the stage).

The extraction of that route read -52.84 ps of setup, against +39.24 ps after the repair. The worst endpoints are the address pins of `tables[0].u_table.u_bank_0.u_sram` (-45.6 to -52.8 ps) and of `tables[2].u_table.u_bank_0.u_sram`. Their path from `u_retire.head[2]$_SDFFE_PP0P_` runs through a fan-out tree that the ECO rebuilt (`fanout11513` to `fanout11517`, `clone13184`), timed by the repair on the placement estimate. On the route `fanout11515` (`BUFx4f`, 29.6 fF) took 121.4 ps and `clone13184` (`OR3x2`, 9.6 fF) 112.3 ps. The route of the changed nets therefore gave back 92 ps where the ECO allows 30 ps, so this layout does not meet setup and is not a release.

A second round (`make second_eco` at commit 7f5532f, outside `make finish`) then repaired that extraction. It found 296 endpoints under its aim, reached +40.0 ps and, after 13 hold buffers, +27.92 ps. Its route of 123 changed nets stopped once on `keys[1].u_key.stack[1428]$_DFF_P_/SE` and ended with no fault on the second attempt (2,463 s for the stage). An extraction of that route by `flow/extract.tcl` in a session of its own read -50.96 ps of setup and -6.38 ps of hold. The worst endpoints are the same address pins of table 0's bank 0 (-41.2 to -51.0 ps). On `addr_in[2]` the rebuilt `fanout11515`, now a `BUFx5`, still takes 119.7 ps into 31.7 fF, and `_60587_` (`OR3x2`, 7.6 fF) takes 124.6 ps. The nets of this fan-out route far slower than the repair's placement estimate of them, in both rounds.

The fix stage, the finish and `make signoff` were not run on this layout. Its floorplan check, its correlation and stage figures on the sign-off's SPEF, and its sign-off verdict are therefore not known.

CI passed 12 of 12 on a clean clone of commit c3af454 (`env -i` with an empty HOME, THREADS=3 on cores 12 to 14, 93 minutes, most of it the bench), with the floorplan check's outline at 1.502 on the placed design.
