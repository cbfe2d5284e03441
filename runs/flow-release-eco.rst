Release run with the ECO stage
==============================

`make signoff THREADS=8 CPUS=0-7` ran in a clean clone of commit 1c2af35 on cores 0 to 7. The flow is that of the release run at six tables (runs/flow-release-six.rst) with three changes: the ECO stage now belongs to the chain and routes every net again after its repair, a port buffer stands on each `scan_out`, and the clock tree stage moves the registers that the tree builder leaves on trunk nets to the nearest buffer. The RTL is that of the freeze. The stages up to global routing gave the same figures as an earlier start of the same flow at commit e3d412e, which a machine stop ended in detailed routing.

Stages
------

==============  ===========  ===========  ===========  ============  ==========================================
Stage           Time         Setup (ps)   Hold (ps)    Instances     Notes
==============  ===========  ===========  ===========  ============  ==========================================
synthesis       64 s                                   39,627 cells  15,638.3 um2 with the macros
floorplan       18 s                                                 core 135.648 x 205.2 um, 55.4%
global place    127 s
placement       214 s        +24.1        not timed    42,314
clock tree      952 s        -49.2        +8.0         46,420        2,883 hold buffers, 7 registers moved
shift hold      39 s                      -39.2, +8.0                386 hold buffers in mode shift
global route    876 s        -32.9        +1.4         47,564        457 hold buffers, no overflow
detail route    6,599 s                                47,564        3 router passes, 4,627 faults left
eco             10,802 s     -50.4, +2.2  -6.4, +10.0  48,336        on the first route's extraction
finish          91 s         -71.3                     48,336        on the second route's extraction
==============  ===========  ===========  ===========  ============  ==========================================

The eco row gives the worst slack on the first route's extraction before and after the repair, at SS for setup and FF for hold in mode func. The finish row is the finish stage's own report at SS on the OpenRCX extraction of the second route (total negative slack -1,599.4 ps). The instance counts include 4,286 taps and end caps and no fill.

ECO stage
---------

The first detailed route stops after three passes (`-droute_end_iter 2`), since its wires serve only the extraction. The ECO stage read it as follows::

   before the eco
   worst slack max -50.45
   worst slack min -6.45

It repaired 167 slew and 10 capacitance violations (52 buffers, 34 cells resized), setup on 275 endpoints (23 buffers, 56 cells resized, 3 clones, 29 pin swaps) and hold on 408 endpoints with 695 hold buffers, which took the worst setup slack from +10.1 ps back to +2.2 ps::

   after the repair
   worst slack max 2.20
   worst slack min 10.01

Legalisation moved 861 new and resized cells by at most 17.7 um, with every other cell locked. Every signal and clock wire was then removed and the block routed again: global routing without overflow (31.7% of the resources on M2 to M7), 58,560 fill cells, and a second detailed route.

The second route went as the first did for three passes and then kept falling, so the fresh guides serve it:

=====  =================  ==========
Pass   Faults after it    Time
=====  =================  ==========
0      26,848             about 20 min
1      5,354              about 40 min
2      4,567              about 35 min
3      316
4      53                 10.6 min
5      8                  15.5 min
6      5                  6.7 min
7      5                  5.7 min
8      0                  18.8 min
=====  =================  ==========

The five faults of passes 6 and 7 were on M2 and V3 (three end-of-line keep-outs, one end-of-line spacing and one cut spacing). Passes 6 and 7 ran on about one thread. The stubborn-tile pass 8 cleared them, and the router's DRC report of the stage is empty.

Timing after the second route
-----------------------------

The repair did not survive the second route. The finish stage read -71.3 ps at SS where the ECO stage had left +2.2 ps on the first route's extraction. The worst path at the finish and the worst path on the first route before the repair run through the same buffers::

   first route, before the repair   keys[0].u_key.stack_pointer[3] -> stack_fold[4]    -50.4 ps
   second route                     keys[0].u_key.stack_pointer[3] -> stack_fold[13]   -71.3 ps

On both, `stack_pointer[3]` drives a chain of one BUFx6f and thirteen BUFx12f (`load_slew14094` to `wire14061`, 331 ps on the first route and 321 ps on the second) that the global-route stage's `repair_design` built in series, followed by an inverter and four BUFx24 in series on the inverted bit's fan-out of about 150 pins (`load_slew13493` to `load_slew13490`, 304 ps and 311 ps). The repair mended the ends of these paths on the first route's wires, but the chain itself stayed, and the second route, from new guides, lengthened the fan-out's wires (`wire13492` 115.5 ps to 129.7 ps) and the launch clock (400.8 ps to 411.3 ps at the leaf). A repair on one route's wires followed by a new global route therefore cannot close setup here. The cause to fix is the serial slew chain on the stack pointer's fan-out, which the plan names as a risk, and the route after the repair should keep the first route's guides.

Sign-off
--------

`make signoff` then ran the sign-off on the finished block with the clone's pending list of commit 1c2af35 (4,318 s at `-j 8`)::

   SIGNOFF FAIL itp (not signed off): 17 passed; failed: slack, clocks, electrical; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing (no fault), DRC, LVS, equivalence, rtl and macros passed with the checks below. The open checks are those of the server-mix throughput, as at fef85a3.

============  ==========================================================================================
Check         Result
============  ==========================================================================================
placement     passed
size          passed
structure     passed
design        passed
parasitics    passed
corners       passed
grid          passed
lvs           passed
crossings     passed
equiv         passed (scan_en = 0)
constrained   passed
exceptions    passed
sdc           passed
clocks        13 of 14 items passed; the clock-pin slew that the pending row holds now passes
electrical    1 of 14 items passed; 226 pins over the slew limit at SS (worst 951 ps at `_40202_/B`),
              157 at TT, 222 at FF, 8 over the capacitance limit; the `scan_out` port buffers now pass
slack         35 of 39 items passed; setup -71.3 ps at SS (148 endpoints), output setup -34.6 ps at
              `pred_target[15]`, hold -6.4 ps at FF in func and in shift (1 endpoint each)
============  ==========================================================================================

Two pending rows no longer had anything under them (the clock-pin slew and the `scan_out` port buffers), which the sign-off counts as a failure, and the output path of `pred_target[15]` had no row, so the verdict cannot be better than SIGNOFF FAIL. The pending list on main was brought to this run's figures afterwards (commit d5e9c73). The trunk registers that the clock tree stage moves cleared the 135.3 ps clock-pin slew of the prediction queue's leaf, and the port buffers of placement cleared the `scan_out` ports. The slew and capacitance misses follow the setup miss: the ECO stage repaired them on the first route, and the second route brought others.

What was not done
-----------------

The run wrote its figures to `runs/signoff.csv` (`--record`; setup -0.071 ns, hold -0.006 ns). Of the project's own checks that `scripts/signoff.sh` runs after it, scan shift (8 of 8 chains of the routed netlist), four-state, floorplan (55.43%, 16 macros, 12 stacked pairs at the gap) and SLVT (10.9%) passed, and correlation_rc failed as its pending row says (M2 R +46.47%, M3 R +14.05%). The correlation_paths and the two stage checks had not ended when the working session closed. The views, the negative cases of `make signoff-cases` and a new layout picture were not made. The figures of the README's targets table stay those of the release of fef85a3 except where a row names this run.
