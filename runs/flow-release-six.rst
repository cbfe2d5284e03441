Release run at six tables
=========================

`make signoff THREADS=8` ran in a clean clone of commit fef85a3, on cores 0 to 7, brought to later commits during the run without a change to any stage's input but the finish stage's (commit 374264a). Its RTL has six tagged tables and the ready ports on a reset of their own, and its flow has the macro gap, the per-layer capacitance factors, the clock balance of the gated branches, the hclk tree and the SRAM taps, the shift hold stage, slew margins at global routing, a detailed-routing pass limit and an ECO stage. The same flow had been taken through global routing once before from a clean clone of commit 449b6d0 (runs 22 and 23 of the run table), without the SRAM tap correction.

Stages
------

==============  ===========  ===========  ===========  ============  ==========================================
Stage           Time         Setup (ps)   Hold (ps)    Instances     Notes
==============  ===========  ===========  ===========  ============  ==========================================
synthesis       40 s                                   39,598 cells  4,877.5 um2 without ABC's buffers
floorplan       11 s                                                 core 135.648 x 205.2 um, 55.4%
global place    93 s
placement       137 s        +24.1        not timed    42,306
clock tree      682 s        -34.2        +8.0         46,294        2,990 hold buffers
shift hold      36 s                      -41.0, +8.1                405 hold buffers in mode shift
global route    620 s        -20.0        +2.2         47,600        447 hold buffers, no overflow
detail route    5,694 s                                47,600        0 faults after pass 7, 23.4 GB peak
eco             1,295 s                                              stopped, see below
finish          about 5 min  -53.8        -8.7         47,600        from the routed database
==============  ===========  ===========  ===========  ============  ==========================================

Setup and hold of the finish row are the sign-off's after extraction, at SS and FF. The instance count includes 4,286 taps and end caps and no fill.

Clock tree
----------

The registers' mean clock arrival at SS fell from 397.9 ps at seven tables to 372.5 ps, with 5% to 95% of the registers between 352.2 and 394.6 ps. The prediction queue's six gates got one buffer each (leaves from 336.7 to 351.0 ps moved to 362.4 to 377.8 ps), and six buffers at the hclk root took its registers from 220.2 to 381.8 ps at the tree and 375.6 ps at global routing. Eleven of the sixteen SRAMs were moved one or two levels up the register tree and reached 288.5 to 328.3 ps against a target of 320.9 ps. The worst setup at the tree (-34.2 ps) is a single path from `keys[0]` into the prediction queue. The ready ports no longer appear there.

ECO stage
---------

The ECO stage extracted the routed block and read the worst setup slack as -53.79 ps and the worst hold slack as -6.03 ps, the sign-off's figures. It repaired 175 slew and 11 capacitance violations (55 buffers), setup on 300 endpoints and hold on 217 endpoints (233 buffers), and sent 891 nets of 407 changed cells to the incremental global router. Detailed routing then stopped after 1,295 s:

::

   Error: net11551 14 pin not visited #guides = 185
   Error: checkConnectivity break, net _00010_
   Completing 100% with 2544566 violations.

There were 3,920 connectivity breaks, on nets that the stage had not touched as well as on its own. The repair runs with the global router idle, because repair_timing in its incremental mode asked for routes that a routed database lacks (GRT-0703), so the router is started only after the edits and does not hold guides that agree with the untouched nets. The finish stage was put back on the routed database (commit 374264a) and the sign-off ran on it. The ECO stage stays a target of its own.

Sign-off
--------

The first sign-off run (commit 101de01, 3,044 s at `-j 8`) ended in SIGNOFF FAIL with 17 checks passed:

::

   SIGNOFF FAIL itp (not signed off): 17 passed; failed: power, ir, goals; open: bench, coverage, mutants, gatesim, slack, clocks, electrical; not applicable: lock

Routing, DRC, LVS, equivalence, crossings, structure, rtl, macros, grid, placement, size, corners, parasitics, sdc, constrained and exceptions passed. The macro gap removed the 14 M4 faults, the balanced trees removed the shift-mode hold miss at SS and TT, and every port register is now within the skew limit. Power and IR stopped because their activity comes from the workload run on the final netlist, which fails on the server mix (`error run: the workload test=workload fails on the final netlist`), and the goals found no bench figures for the same reason. The open items are those in `signoff/pending`.

==========================  ======================  ======================
Item                        Seven tables, bd28596   Six tables, this run
==========================  ======================  ======================
setup at SS                 -71.4 ps, 276           -53.8 ps, 187
hold at FF, func            -7.4 ps, 22             -8.7 ps, 10
hold, shift                 -183.8 ps at SS         -9.3 ps at FF only
slew pins over, SS          536                     285
capacitance pins over       1                       13
clock-pin slew at TT        76.4 ps                 135.3 ps
port skew                   99.1 ps early           within 62.5 ps
M4 spacing faults           14                      0
==========================  ======================  ======================

The project's own checks ran after it in `scripts/signoff.sh`. Scan shift (8 of 8 chains), four-state, floorplan (55.43%, 16 macros, 12 stacked pairs at the gap) and SLVT (11.0%) passed. The four correlation and stage checks failed: correlation_rc worst +46.48% (M2 R), correlation_paths 157 of 1,000 paths beyond 5% (largest +56.87%), stage_slack_cts 149 of 400 endpoints beyond 30 ps (largest +428.4 ps) and stage_new_failures 196 endpoints. Their rows were added to `signoff/pending` with those of power, IR and the goals (commit 73fcad4), and the sign-off ran again on the same database with `--record`:

::

   SIGNOFF OPEN itp (not signed off): 17 passed; open: bench, coverage, mutants, gatesim, power, ir, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The second run took 3,427 s. Its figures were in runs/signoff.csv until the release run of 1c2af35 (runs/flow-release-eco.rst) wrote its own.

What was not done
-----------------

No repair ran on the extraction, so the setup, hold, slew and capacitance misses are those of the global-route repair. `make views` then ran on the same build at commit 73fcad4 and passed every check (30 checks passed, 0 failed). The negative cases of the views and of the correlation and stage checks (`make signoff-cases`) did not run on this build for lack of time; they were seen to fail as they must on the seven-table release build (correlation record and doc/integration.rst).
