Release run with the stack pointer copies and the kept-wire ECO
===============================================================

The release run of commit 1c2af35 (runs/flow-release-eco.rst) repaired setup on the extraction of a short first route, and lost the repair when its second route started from new guides (-71.3 ps at SS). Its worst paths on both routes ran from `keys[0].u_key.stack_pointer[3]` through about 630 ps of buffers in series. This run takes two changes:

=========  ==================================================================================================
Commit     Change
=========  ==================================================================================================
03563b0    The key unit holds four kept copies of the stack pointer, and each selects the stack reads of one
           slice of the address bits (specification, section Units). Synthesis: 39,536 cells, 7,799 flops
           (40 more), 15,654.7 um2 with the macros.
328aff7    Detailed routing runs to the end. The ECO stage repairs on the extraction of that route, removes the
           wires of the nets that the repair changed (new, resized or moved cells, or changed pins), gives every
           net new guides, and routes again; every other net keeps its wires.
=========  ==================================================================================================

Trial on the finished block of 1c2af35
--------------------------------------

Before the change to the ECO stage, its steps ran on the finished database of the release run of 1c2af35 (`final.odb`, second route without faults) with that run's finish-stage SPEF, at four threads on cores 11 to 14. A first attempt started the global router's incremental mode before the repair, after a full global route, and stopped in `repair_timing` with GRT-0703 ("No segment was found in the routing that connects to the pin position"). The second attempt left the global router idle during the repair:

=======================================  ==================================================================
Step                                     Result
=======================================  ==================================================================
slack before the repair                  -71.32 ps setup at SS, -6.38 ps hold at FF
`repair_design`                          158 slew and 5 capacitance violations: 27 buffers, 19 cells resized
`repair_timing -setup`                   278 endpoints: 11 buffers removed, 16 inserted, 129 cells resized,
                                         43 pin swaps, 5 clones
`repair_timing -hold`                    105 endpoints: 111 hold buffers
slack after the repair                   +10.06 ps setup, +10.03 ps hold
legalisation                             287 cells moved, every unchanged cell locked
nets changed                             704, of which 544 had wires that were removed
detailed route, pass 0                   5,388 faults in 43.8 minutes
detailed route, pass 1                   3,087 faults at 70% after 35 minutes, then stopped
=======================================  ==================================================================

The trial was stopped in its second pass because its route and the release run's first route each held about 23 GB of the machine's 47 GB. It shows that the repair closes setup and hold on a converged route's extraction, and that the route after it falls from 5,388 faults without starting over, but not how the slack reads after that route.

Release run
-----------

`make global_route THREADS=8 CPUS=0-7` ran in a clean clone of commit 03563b0 on cores 0 to 7. The clone was then brought to commit 328aff7, which changes only the detailed-route and ECO scripts and a Makefile comment, and `make signoff THREADS=8 CPUS=0-7` went on from there: the stage script compares the content of each stage's inputs, and it found every stage up to global routing up to date.

==============  ===========  ===========  ===========  ============  ==========================================
Stage           Time         Setup (ps)   Hold (ps)    Instances     Notes
==============  ===========  ===========  ===========  ============  ==========================================
synthesis       62 s                                   39,536 cells  15,654.7 um2 with the macros
floorplan       15 s                                                 core 135.648 x 205.2 um, 55.5%
global place    103 s
placement       131 s        +31.9        not timed    41,927
clock tree      797 s        -12.3        +8.0         45,589        2,424 hold buffers, 15 registers moved
shift hold      47 s                      -42.4, +8.0                362 hold buffers in mode shift
global route    664 s        -53.5        +2.9         46,860        466 hold buffers, no overflow
==============  ===========  ===========  ===========  ============  ==========================================

Stage times come from the stamps and logs of the build folder. The clock tree put the registers' mean clock arrival at SS at 352.4 ps, with 5% to 95% of them between 340.8 and 376.4 ps, and `hclk` at 346.8 ps.

The copies removed the stack pointer's paths from the top of the list. At the clock tree the key units' own paths read +26.4 ps (`keys[0]`) and +20.3 ps (`keys[1]`), against -49.2 ps at the tree of 1c2af35, and at global routing +13.0 ps and -34.8 ps. The worst paths now start elsewhere:

====================  ==============  ==============  =============================================================
Start -> end          Clock tree      Global route    Path at global routing
====================  ==============  ==============  =============================================================
itp -> itp            +24.2 ps        -53.5 ps        `checkpoint_thread` to `pred_meta[147]`: eight slew buffers
                                                      in series (`load_slew10414` to `load_slew10403`, 295 ps)
itp -> keys[0]        +28.0 ps        -42.9 ps
u_retire -> tables[0] -12.3 ps        -36.5 ps        `u_retire.head[1]` into the SRAM address, clocked about
                                                      100 ps before the launching register
====================  ==============  ==============  =============================================================

Global routing read -53.5 ps where its own repair had ended at +10.2 ps. The stage repairs on the annotated parasitics of its first global route, legalises, and then routes every net again, and that route reads 63.7 ps worse. A trial on this run's `shift_hold.odb` (cores 11 to 14, four threads) repeated the stage and gave the same figures (-53.45 ps, TNS -1,113.67 ps), then repeated repair, legalisation and the new global route twice more:

======  ===========  ============  ===========
Round   Setup (ps)   TNS (ps)      Hold (ps)
======  ===========  ============  ===========
1       -53.45       -1,113.67     +2.90
2       -9.95        -64.01        +6.44
3       -59.70       -2,916.85     +4.10
======  ===========  ============  ===========

The rounds do not converge: each new route from scratch moves the worst slack by about 50 ps either way. The worst path of round 3 ends in an `AO21x1` driving 30.3 fF with a slew of 339 ps, a net that the repair before it had not seen at that length. The estimate at global routing is therefore a poor judge at this block's size, and the repair that counts is the ECO stage's on the extraction of the detailed route. Detailed routing was started at -53.5 ps for that reason.

A second trial on the same run asked the placement stage's `repair_design` for fan-out trees (`set_max_fanout 24` ahead of it) from the run's `global_place.odb`, and went on through the clock tree and global routing at four threads on cores 11 to 14. It left 167 fewer instances and 232 um2 less cell area at placement (+25.5 ps), and +14.4 ps with 324 fewer instances at the clock tree, against -12.3 ps in the run. At global routing it read -55.0 ps (total -6,565.1 ps), within the spread of the rounds above. It is not in the flow: a gain-based tree (`repair_design -buffer_gain 4.0` before the timing-driven placement) was tried first and buffered 13,100 nets with 10,050 buffers, which the planned size of 48,000 instances cannot take, and the fan-out limit has not been judged after detailed routing.

Detailed routing
----------------

The route ran to the end in ten passes and 9,611 s, with no fault left:

=====  =================  ==========
Pass   Faults after it    Time
=====  =================  ==========
0      23,373             20.8 min
1      4,466              32.2 min
2      3,857              27.4 min
3      174                17.7 min
4      45                 12.9 min
5      21                 14.2 min
6      15                 7.4 min
7      4                  5.5 min
8      4                  5.3 min
9      0                  12.8 min
=====  =================  ==========

Passes 0 to 2 shared the machine's memory with the ECO trial above until it was stopped in pass 1.

ECO stage
---------

The ECO stage read the route's OpenRCX extraction and repaired it::

   before the eco
   worst slack max -57.71
   worst slack min -7.45
   after the repair
   worst slack max -3.28
   worst slack min 10.01

`repair_design` mended 155 slew and 8 capacitance violations (62 buffers, 30 cells resized), `repair_timing -setup` worked on 103 endpoints (19 buffers inserted and 1 removed, 78 cells resized, 14 pin swaps, 3 clones) and ended with RSZ-0062 at -3.28 ps, and `repair_timing -hold` put 287 hold buffers on 305 endpoints. The wires of 974 nets were removed for the route that follows.

The route after that repair read 929,463 faults from 30% of its first pass on, on short pieces of M2 and M3 of nets that the repair had not touched, and it was stopped after 24 minutes. The ECO stage had extracted the route in its own session, and OpenRCX drops the detailed router's patches from the database in memory, which the finish stage already avoids by writing its database before the extraction. The trial above had read a SPEF and had not extracted. Commit c67b77d moves the extraction into a stage of its own that writes only the SPEF, and the ECO stage reads that SPEF for each corner. `make signoff` went on at that commit in the same clone, with every stage up to detailed routing up to date, and repeated the ECO stage from its start.

At commit c67b77d the extraction took 70 s in its own stage, and the ECO stage repeated the same repair with the same figures. Its route then fell from 4,784 faults after pass 0 (17.1 minutes) to 780 after pass 1, and stopped in pass 2 after 2,753 s of the stage::

   [ERROR DRT-1231] Pin u_pred_queue.entry\[0\].meta\[149\]$_DFF_P_/SE does not have access point

The pin is the scan enable of a flop that the repair had not touched, on a net of 68 pins (`net13320`). This is a known trap of detailed routing on a routed block, whose remedy is to remove the wires of the named nets as well and route again. Commit 926d458 does that in the ECO stage for up to three attempts, reading the pins from the stage's log, and removes the wires of this pin's net before the first attempt, since the repair before it is the same in every run. `make signoff` went on at that commit in the same clone.

The route of the changed nets then ended without a fault in seven passes and 73.6 minutes (4,825, 784, 641, 19, 6, 6 and 0 faults; 17.6, 16.0, 8.3, 9.0, 6.5, 2.1 and 14.1 minutes), with no further DRT-1231.

Timing after the ECO route
--------------------------

The finish stage read -45.9 ps at SS (total -156.7 ps, 47,230 instances) on the OpenRCX extraction of the ECO route, where the repair had left -3.3 ps. The kept wires held most of the repair, and the total negative slack is a tenth of that of 1c2af35 (-1,599.4 ps):

====================  ==============  ==============
Start -> end          Endpoints       Worst slack
                      failing
====================  ==============  ==============
keys[0] -> keys[1]    6               -45.9 ps
itp -> itp            2               -26.1 ps
====================  ==============  ==============

The sign-off's timing groups were run on the finished block with the pending list of commit 926d458 (`signoff run signoff/itp.toml -j 8 --only slack,clocks,electrical,routing`, 404 s). Clocks (13 of 13) and routing (6 of 6) passed. Slack gave setup -45.9 ps at SS on 8 of 16,689 endpoints (-0.157 ns in all) and hold +9.1 ps, and the rows for hold in both modes and for the `pred_target[15]` output path had nothing left under them. Electrical gave 101 pins over the slew limit at SS, 70 at TT and 78 at FF (worst 898 ps at `wire16893/A`), 5 over the capacitance limit (worst `_61178_/Y`, 45.2 fF), and `scan_in[4]` without a port buffer. The pending list was brought to these figures in commit 899fd4d.

The worst setup path runs from the core reset's register in the key unit (`keys[0].u_key.reset`, which synthesis shares between both key units) through twenty slew buffers in series (`load_slew12971` to `load_slew12933`, about 540 ps), an inverter and four BUFx24 in series on the reset's fan-out, to `keys[1].u_key.stack_next[18]`. It is the same serial chain on a high-fan-out net as the stack pointer's before the copies, now on the reset. The fix to try next is at that cause: a fan-out tree for such nets before placement, or a reset register for each key unit and slice.

Sign-off
--------

The sign-off ran on the finished block with the pending list of commit 0a4b024 (`signoff run signoff/itp.toml -j 14 --record` on cores 0 to 14, about 2,300 s); `make`, which a watcher script of this run had stopped when its sign-off began, was not used for it::

   SIGNOFF OPEN itp (not signed off): 18 passed; open: bench, coverage, mutants, gatesim, power, ir, slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Placement, size, structure, design, grid, parasitics, equivalence, corners, crossings, LVS, constrained, clocks, exceptions, sdc, routing, macros, rtl and DRC passed. Every open item is on the pending list: the server-mix throughput and the checks that need it, setup at SS, and the slew, capacitance and port-buffer items. `runs/signoff.csv` holds this run's figures (setup -0.046 ns, hold +0.009 ns). The project's own checks on the routed block and the views were not run on it.

With that pending list, `signoff run signoff/itp.toml -j 8 --only slack,electrical` on the same block (102 s) read both groups as open: every failing item stands on a pending row. The layout pictures `runs/placed.png` and `runs/final.png` are from this run (`make picture`).
