Release run with the ECO timed on the global route
==================================================

This run continues the release clone of runs/release-repair-rounds.rst, a clean clone of commit c4037b8 whose stages up to the detailed route's extraction ran at commit c3af454 with THREADS=12 on cores 0 to 11. The RTL is the one frozen at commit 92913d5 and the floorplan that of commit 6e983d6. The clone was brought to commit cc4890b and then to fe3e6cf, each time with `make eco THREADS=12 CPUS=0-11`, and then to the head of main for `make signoff THREADS=12 CPUS=0-11`. Every stage before the ECO stage was kept, because its inputs were unchanged.

Why the ECO route gave back 92 ps
---------------------------------

The ECO stage of commit f65e221 repaired the extraction to +39.24 ps, and the extraction of its route read -52.84 ps at the address pins of `tables[0].u_table.u_bank_0.u_sram`. The netlist that it wrote was timed again in sessions of one thread, with the 825 changed nets on a global route of their own and every other net on the detailed route's extraction:

===================================================================  ======================
Parasitics of the changed nets (every other net on the extraction)   Worst setup slack, SS
===================================================================  ======================
placement estimate, as the repair saw them                           +39.24 ps
global route, merged into the extraction                             -11.51 ps
their detailed route, extracted                                      -52.84 ps
===================================================================  ======================

The path runs from `u_retire.head[2]$_SDFFE_PP0P_` through five buffer nets of 13 to 24 loads, four of which span 85 to 145 um (half perimeter), so most of its delay is wire. On the global route the wire into `fanout11515/A` took 50.6 ps and on the route 63.3 ps, and the one into `_57814_/A` 61.2 ps and 75.0 ps. The wires into `_58398_/A` and `clone13184/B` added 5.4 ps and 9.6 ps.

The changed nets of over 5 fF were compared by their total resistance and capacitance in the SPEF files of the same netlist (medians):

=======================================  ===========  ===========  ====
Comparison                               Resistance   Capacitance  Nets
=======================================  ===========  ===========  ====
global route against placement estimate  1.145        1.100        184
extraction against global route          1.04         1.02         195
=======================================  ===========  ===========  ====

The factors of commit fe3e6cf, 1.24 for resistance and 1.13 for capacitance, came from a first comparison in which the placement estimate was written from the netlist of the third round of commit cc4890b and matched to the global route's nets by name (1.18 and 1.11), with 1.05 taken for the extraction's resistance between its median of 1.04 and its mean of 1.06. The matched figures above give 1.19 and 1.12. The release run used 1.24 and 1.13.

A first attempt to time the changed nets read two SPEF files for each corner, the extraction and then the global route's nets. The second file replaced the first, so every other net lost its wires (the clock arrived at `u_retire.head[2]` after 300 ps against 400 ps). The flow therefore merges the global route's nets into a copy of the extraction and reads one file for each corner.

ECO stage
---------

Commit cc4890b repairs in rounds: after each repair it legalises, routes the changed nets globally, times them on that route merged into the extraction, and repairs again while the worst setup slack misses the aim of 40 ps, for at most three rounds. Its rounds did not converge, since every net that a repair touches drops back to the placement estimate. The stage was stopped in its route.

Commit fe3e6cf also gives the repair's placement estimate 1.24 times the signal wire resistance and 1.13 times its capacitance, the ratios above. Three variants were run first on the same routed database and extraction, in sessions of one thread that stopped before the route:

================================================  ============  ============  ============  ============  ============
Variant                                           Round 1       Round 1, on   Round 2, on   Round 3, on   Changed nets
                                                  repair        global route  global route  global route
================================================  ============  ============  ============  ============  ============
kit's estimate, aim 40 ps (commit cc4890b)        +39.24 ps     -11.51 ps     -8.12 ps      -17.92 ps     882
kit's estimate, aim 10 ps                         +12.35 ps     +8.27 ps      +11.82 ps     stopped       627
estimate x1.24 R, x1.13 C, aim 20 ps              +19.86 ps     +16.11 ps     +20.03 ps     stopped       687
estimate x1.24 R, x1.13 C, aim 40 ps              +29.72 ps     +40.36 ps     +40.50 ps     stopped       976
================================================  ============  ============  ============  ============  ============

The last variant is commit fe3e6cf, and the release stage at 12 threads gave the same figures. Its first round found 29 slew violations (32 buffers), 266 setup endpoints under the aim (26 buffers, 190 cells resized of which 136 to the faster threshold voltage, 12 pin swaps) and 254 hold endpoints (249 buffers). The second round found nothing under the setup aim and put in one hold buffer.

The route of the 976 changed nets stopped on a pin without an access point (DRT-1231) in three attempts, on the scan enables of `keys[1].u_key.stack[1428]$_DFF_P_`, `keys[0].u_key.stack[882]$_DFF_P_` and `seed_working[119]$_SDFF_PN0_`, and the fourth attempt, with the wires of those three nets removed, ended with no fault. The stage took 5,606 s. The extraction of the route read +4.19 ps of setup at SS and +7.87 ps of hold at FF, so the route gave back 36.3 ps of the +40.50 ps that the global route showed.

Fix stage and the sign-off's hold
---------------------------------

The fix stage of fe3e6cf put back the port buffers of `scan_in[4]` and `scan_in[5]`, found 11 hold endpoints and routed its 26 changed nets on the second attempt (2,664 s). The finish stage read +4.5 ps of setup at SS and counted 45,116 instances. `make signoff THREADS=12 CPUS=0-11` then failed the sign-off's slack check on hold alone, with setup met at every corner:

==============  =========  ===================  ==================================================================
Mode, corner    Hold       Endpoints under 0    Worst path
==============  =========  ===================  ==================================================================
func, FF        -6.4 ps    21 of 16,537         `retire_target[8]` to `u_retire.update_target[6]$_DFF_P_/D`
shift, FF       -7.7 ps    30 of 16,536         `retire_target[8]` to `u_retire.update_target[6]$_DFF_P_/D`
shift, TT       -0.5 ps    2 of 16,536          `scan_in[3]` to `pred_target[30]$_DFF_P_/SI`
==============  =========  ===================  ==================================================================

The sign-off was stopped after that verdict, before its bench, gate-level and power checks, and the project's own checks did not run on this block.

The input budgets count from the clock arrival at a reference register that the SDC picks from the parasitics in the session when it is read. The ECO and fix stages read the SDC before the extraction, and the sign-off after it. On the final netlist with the ECO's extraction, `retire_target[8]` reads +10.1 ps at FF with the SDC read first (its input delay counts from 223.0 ps) and -6.9 ps with the SDC read last (206.0 ps). Mode func does not time the scan inputs, since it holds `scan_en` at 0, and the flow repairs hold in mode shift only before the global route.

Commit a4e06da reads the SDC after the extraction in the fix stage and adds a session that repairs hold in mode shift (`flow/shift_fixes.tcl`) before the route of the changed nets. The ECO stage still reads the SDC first, because changing it would repeat that stage. It ran in a clean clone of a4e06da with the release clone's build folder copied in, so every stage before the fix stage was kept, and with `flow/eco.tcl` of fe3e6cf, which differs from a4e06da only in the comment corrected by f15d5e7. On the ECO's extraction the func session found 177 hold endpoints (worst -6.91 ps) and put in 193 hold buffers and the two port buffers, and the shift session found 64 endpoints (worst -0.48 ps) and put in 68 hold buffers, each to +10 ps.
The route of the changed nets stopped once on the scan enable of `keys[1].u_key.stack[1428]$_DFF_P_` and ended with no fault on the second attempt (2,625 s for the stage). The finish stage read +1.6 ps of setup at SS on its extraction, 2.9 ps less than before the hold buffers, and counted 45,366 instances (45,350 cells, of them 4,287 taps and endcaps, 7,728 flops and 8,664 buffers).

Sign-off and the project's checks
---------------------------------

`make signoff THREADS=12 CPUS=0-11` on this block:

==============================================  ======================================================================
Item                                            Result
==============================================  ======================================================================
sign-off verdict                                SIGNOFF PASS, 27 checks passed, 7 not applicable
setup at SS, TT, FF (mode func)                 +4.5 ps, +133.7 ps, +168.4 ps; worst `u_retire.head[2]` to
                                                `tables[6].u_table.u_bank_0.u_sram/addr_in[1]`
hold at FF, TT, SS (mode func)                  +4.6 ps, +14.1 ps, +21.1 ps; worst `scan_in[3]` to the SI pin of
                                                `pred_target[30]`
hold at FF and TT (mode shift)                  +4.2 ps and +12.8 ps
floorplan check                                 passes, utilisation 55.73%, core 135.22 um by 203.04 um (1.502)
correlation_rc                                  fails, M2 R +45.92% and M3 R +14.19% over OpenRCX
correlation_paths                               fails, 279 of 1,000 paths beyond 5%, mean +3.96%, largest +39.39%
stage_slack_cts                                 fails, 56 of 400 endpoints beyond 30 ps (55 setup, 1 hold), largest
                                                +133.7 ps at `u_resolve.u_data_gate.u_cell/ENA`
stage_new_failures                              passes, 0 endpoints
==============================================  ======================================================================

The floorplan check, correlation_rc, correlation_paths, stage_slack_cts and stage_new_failures were first run by hand in the clone with the commands of `scripts/signoff.sh`, on cores 12 to 14, once the sign-off had written its SPEF files, and `make signoff` ran them again after the sign-off.

stage_slack_cts is two endpoints under the 58 listed for the block of 862602e, and its hold half is down to 1 of 200. correlation_paths is worse than the 121 read on the ECO route's extraction of the run of 7f5532f, since this ECO stage repaired 266 endpoints to +40 ps on the global route of its changed nets, with a heavier estimate, and made more of the global route's worst paths faster than its estimate.

The finish log puts the hclk mean 26.7 ps ahead of the clk mean at SS (target 25 ps) and the clock pin of `tables[1].u_table.u_bank_1.u_sram` 26.5 ps ahead of the clk mean (target 30 to 70 ps). The clock tree comes from the clock tree stage of c3af454 and is the same in the release clone's block of fe3e6cf.

The sign-off's other figures: 82.0 mW at TT on the workload run, static IR drop 0.79% on VDD and 0.77% on VSS, 24 of 24 gate-level items, every chain shifting through the routed netlist, and an SLVT share of 10.6% of the standard cells. `make views` built the hand-off views of this block and passed all 30 of its checks.
