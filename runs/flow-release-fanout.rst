Release run with unit reset copies, free banks for training and fan-out trees
==============================================================================

The release run of commit 03563b0 (runs/flow-release-keep.rst) ended at -45.9 ps of setup at SS, on a path from the single core reset register through twenty slew buffers in series. Its server-mix window read 0.975 lookups per cycle. This run takes four changes:

=========  ==================================================================================================
Commit     Change
=========  ==================================================================================================
79b14ae    Each unit takes a kept register copy of the core reset (16 copies), and `pred_valid` is gated by the
           ready reset. Synthesis: 39,290 cells, 15,635.9 um2 with the macros.
9a905f0    The ECO stage's setup repair removes no buffer, and the nets that still break the slew or
           capacitance limit on the extraction after the repair lose their wires.
94b67dd    Lookups of kinds 1 and 3 read no table, so a direct call or a return leaves every bank free for
           training writes (runs/throughput.rst, fifth attempt).
862602e    The placement stage sets a fan-out limit of 24 ahead of its electrical repair.
=========  ==================================================================================================

Serial buffer chains
--------------------

A clone of 9a905f0 (reset copies only) read +20.3 ps at the clock tree (total 0), against -12.3 ps at 03563b0, and -144.7 ps at global routing. A clone of 94b67dd then read -58.7 ps at placement and -155.6 ps at the clock tree (total -37,724.6 ps), with every SRAM address of every table failing. Its worst path, timed on `clock_tree.odb` with placement parasitics, ran from the retire queue's head pointer through 37 buffers in series, each driving one load and the next buffer::

   u_retire.head[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)        536.3
   load_slew13201/Y (BUFx6f_ASAP7_75t_SL)                       560.6
   ...  35 more BUFx12f_ASAP7_75t_SL, 16 to 22 ps each
   load_slew13140/Y (BUFx12f_ASAP7_75t_SL)                     1156.2
   ...
   tables[0].u_table.u_bank_1.u_sram/addr_in[0] (fakeram_256x64)  1676.2
   slack (VIOLATED)                                            -178.3

This is the pattern of the stack pointer at 1c2af35 and of the core reset at 03563b0: `repair_design` mends the slew of a high-fan-out net by buffers along its Steiner tree, and on a net spread over the die those form a chain. Counted on the placed databases, with a buffer's depth being the number of buffers from the first non-buffer driver:

==========================================  ==============  =============  ==============
Placed database                             Longest chain   Buffers at     Buffers at
                                                            depth 8 or     depth 15 or
                                                            more           more
==========================================  ==============  =============  ==============
03563b0 release run                         31              448            179
94b67dd clone                               42              389            158
03563b0 trial with a fan-out limit of 24    9               44             0
862602e release run                         9               14             0
==========================================  ==============  =============  ==============

The fan-out limit makes `repair_design` build a tree on every net of more than 24 loads before it mends slew. The two clones were stopped before detailed routing.

Release run
-----------

`make finish THREADS=14 CPUS=0-13` ran in a clean clone of commit 862602e:

==============  ===========  ===========  ===========  ============  ==========================================
Stage           Time         Setup (ps)   Hold (ps)    Instances     Notes
==============  ===========  ===========  ===========  ============  ==========================================
synthesis       60 s                                   39,609 cells  15,649.2 um2 with the macros
floorplan       18 s                                                 core 135.648 x 205.2 um, 55.5%
global place    218 s
placement       129 s        +19.5        not timed    41,799        longest buffer chain 9
clock tree      1,004 s      +6.6         +8.0         45,135        2,152 hold buffers
shift hold      46 s                      -32.0, +8.0                191 hold buffers in mode shift
global route    708 s        -34.2        +0.5         46,274        347 hold buffers, no overflow
==============  ===========  ===========  ===========  ============  ==========================================

Detailed routing ran six passes in 4,815 s on 14 threads and left no fault:

=====  =================  ==========
Pass   Faults after it    Time
=====  =================  ==========
0      18,605             13.9 min
1      4,444              19.2 min
2      3,859              18.2 min
3      200                15.3 min
4      37                 8.6 min
5      0                  2.9 min
=====  =================  ==========

The OpenRCX extraction took 85 s.

ECO stage
---------

The ECO stage read the extraction and repaired it::

   before the eco
   worst slack max -40.24
   worst slack min -12.62
   after the repair
   worst slack max 10.13
   worst slack min 10.00

`repair_design` mended 146 slew and 6 capacitance violations (77 buffers, 28 cells resized), `repair_timing -setup` worked on 94 endpoints without removing a buffer (1 buffer inserted, 25 cells resized, 2 pin swaps), and `repair_timing -hold` put 238 hold buffers on 282 endpoints. After the repair 54 nets still broke the slew or capacitance limit on the extraction, and their wires were removed with those of the changed nets, 778 nets in all.

The route of the changed nets ended without a fault in eight passes and 63.2 minutes (4,920, 712, 607, 18, 8, 5, 5 and 0 faults), with no DRT-1231. The ECO stage took 4,112 s in all.

Timing after the ECO route
--------------------------

The finish stage read -20.4 ps at SS on the extraction of the ECO route (total -88.7 ps, 13 endpoints, 46,590 instances), where the repair had left +10.1 ps. `signoff run signoff/itp.toml --only slack,clocks,electrical,routing -D stage=eco` on the same database gave the same setup figure, +5.9 ps of hold, clocks 13 of 13 and routing 6 of 6:

========================  =================  =================  ===================
Figure                    Release run of     Release run of     Release run of
                          1c2af35            03563b0            862602e
========================  =================  =================  ===================
setup at SS               -71.3 ps           -45.9 ps           -20.4 ps
setup, total              -1,599.4 ps        -156.7 ps          -88.7 ps
failing endpoints         not counted        8                  13
hold                      -6.4 ps            +9.1 ps            +5.9 ps
slew pins at SS           not counted        101                28
capacitance pins          not counted        5                  0
scan_in port buffers      passed             one missing        passed
instances                 48,336             47,230             46,590
========================  =================  =================  ===================

The worst path now runs through logic, not buffers in series. It starts at `table_index[62]`, passes about 25 levels of logic and five fan-out buffers of the key unit's history loop, and ends at `index_fold[54]`, which is clocked through the history clock gate. The 28 slew pins are all at SS, the worst on the scan-enable pins of the prediction queue's entry clock gates (375.6 ps against 320 ps). Neither was traced further in this run.

Sign-off
--------

The clone was brought to commit 5cc351d, which adds the reference model of 9b2b206, documents and the pending rows of the figures above, and `make signoff THREADS=14 CPUS=0-13` went on from there with every stage up to date. The full sign-off started at 20:42 and ended in SIGNOFF OPEN after 3,702 s, with 25 checks passed (gatesim 22 of 22, power 82.1 mW, IR, goals, coverage and mutants among them) and slack and electrical open with every failed item on the pending list. It wrote its figures to `runs/signoff.csv`. The project's own routed-block checks that follow it in `make signoff` were stopped at the end of the session and give no result, and the views were not built.
