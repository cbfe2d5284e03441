Throughput under training
=========================

The workload run measured 1.000 lookups per cycle on its call-heavy mix, while 0.882 was measured earlier on a mix in which more than half of the retires train the tables. The requirements hold throughput at one lookup per cycle with the threads alternating, for any table count. This record gives the cause of the drop, the second window that the workload run now measures, and the training rate up to which one lookup per cycle holds. Figures are at six tagged tables unless marked otherwise.

Cause
-----

The fetch port loses cycles to the slot limit, and the slot limit is reached because training writes hold back retires. Credits and `pred_ready` play no part. In every window below `pred_ready` is held high, no thread ran out of credits, and every cycle without a lookup fell while a thread had 63 slots in use.

1. The retire queue serves one update at a time. The head is popped only when every table it writes has been granted (`pop` in `rtl/itp_retire.sv`, line 180).
2. A training write is granted only when the lookup in stage A reads the other bank of that table (`write_bank_idle`, line 336, used by `write_grant` on line 339). With a lookup in every cycle and the bank bit of each index spread evenly, a write is expected to wait two cycles, and an update that also allocates 8/3 cycles for the later of its two tables. The scheduler therefore drains at most about one update every two cycles while the fetch port is full.
3. When more than six updates are held, `retire_ready` falls (line 264).
4. The retire port takes at most one update per cycle, which is also the lookup rate, so a retire refused while one is waiting is a slot that is never given back. Once a thread holds 63 slots, `slot_available` in `rtl/itp_fetch_stage.sv` (line 172) is low and `fetch_ready` falls through `ready_choice` (line 179). From then on the lookup rate equals the rate at which the retire queue drains.

A probe in a scratch copy of the bench read the RTL's own signals in the server window below. The retire queue held six or more updates in 106 of 2,000 cycles, `slot_available` was low in 52 and 48 cycles for threads 0 and 1, and neither thread's credit count reached zero.

The free slots hide the loss for a long time. From a drained state a thread has 63 slots to lose, so a window that starts drained reads 1.000 until about 126 retires have been refused, which at the server mix takes several thousand cycles. A window of 1,500 cycles after 1,500 cycles of warm-up from a drained state read 1.000 on the server mix with 26 retires refused, while the same mix measured 0.984 after 20,000 cycles of warm-up.

Mixes and the second window
---------------------------

Both windows have both threads requesting in every cycle, `pred_ready` high and no resolve. Every transferred prediction is retired in order, one per cycle at most, as the oldest of either thread, and a retire is marked as a mispredict when the prediction missed or gave the wrong target.

============  ==============  ============  ==============  =======  =====  ===================
Mix           Indirect jumps  Direct calls  Indirect calls  Returns  Sites  Retires that train
============  ==============  ============  ==============  =======  =====  ===================
call-heavy    10%             40%           10%             40%      24     20%, drawn per site
server        30%             25%           10%             35%      20     40%, exact
============  ==============  ============  ==============  =======  =====  ===================

The call-heavy mix draws each site's kind at random, so the share seen in its window depends on the draw (89 of 1,194 retires trained, 0.074 per cycle). The server mix sets the kinds by site position, so its shares are exact for every draw. Its calls and returns balance, and its indirect branches (jumps and indirect calls) are 40% of lookups.

The server window starts after each thread holds 60 slots, with retires held off until then, so a refused retire reaches the slot limit within a few cycles and the window reads the sustained rate. The window is 2,000 cycles long and follows 500 cycles of warm-up. It prints `FIGURE lookups_per_cycle_indirect` and fails below 1.0.

Results
-------

The bench at commit 21a9798 on the RTL of commit 2b2819b, from `taskset -c 11-12 signoff run signoff/itp.toml --only bench -j 2 --out build/signoff-bench6`:

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
`lookups_per_cycle` (call-heavy)   1.000        1.000
`max_latency_cycles`               4            4
`lookups_per_cycle_indirect`       not run      0.975, fails
=================================  ===========  ===========

The workload run prints for the server window::

    window of 2000 cycles after 500 of warm-up from 60 slots in use: 1950 lookups, 1950 retires
    (0.975 per cycle), 789 of kinds 0 and 2 (0.395 per cycle, 271 mispredicted), retire_ready low
    under a retire in 50 cycles, 50 cycles without a lookup, 50 of them at the slot limit
    FIGURE lookups_per_cycle_indirect 0.975
    BENCH FAIL cycle 8546: 0.975 lookups per cycle on the server mix

The training rate was swept in a scratch copy of the bench, with the server mix's shares given by plusargs and calls balancing returns, on the RTL of commit a1ae2dc with `NUM_TAGGED_TABLES` set to 6. That RTL differs from commit 2b2819b only in the ready reset, which releases in the same cycle as the core reset. Each row is a window of 10,000 cycles after the same start from 60 slots per thread, for three seeds, so 10,000 lookups is one per cycle. The training rate is the number of retires of kinds 0 and 2 per cycle seen in the window.

==============  ================  ========================  ===================
Indirect jumps  Training retires  Lookups in the window     Retires refused
and calls       per cycle         (seeds 1, 2, 3)           (seeds 1, 2, 3)
==============  ================  ========================  ===================
5%, 5%          0.092 to 0.106    10,000, 10,000, 10,000    0, 0, 0
10%, 5%         0.150 to 0.154    10,000, 10,000, 10,000    0, 0, 0
15%, 5%         0.203 to 0.205    10,000, 9,991, 10,000     0, 13, 4
20%, 5%         0.244 to 0.250    9,949, 9,998, 9,996       51, 6, 4
20%, 10%        0.294 to 0.304    9,985, 9,895, 9,959       19, 107, 41
25%, 5%         0.297 to 0.307    9,989, 9,944, 9,962       13, 56, 42
25%, 10%        0.345 to 0.348    9,849, 9,860, 9,871       151, 140, 133
30%, 10%        0.386 to 0.393    9,789, 9,593, 9,742       211, 407, 258
==============  ================  ========================  ===================

The server window depends on the draw of sites and targets. With `+seed=5` and `+seed=9` the sign-off bench's own binary gives 0.937 and 0.989 lookups per cycle. The same window at seven tables, on the scratch bench with the package of commit a1ae2dc left at 7, gives 0.989, 0.979 and 0.975 for seeds 1, 5 and 9, so the shortfall does not come from the change of table count.

Windows of 2,000 cycles at higher shares gave 0.902 lookups per cycle at 0.490 training retires per cycle and 0.857 at 0.497, where the queue's drain rate caps the training rate near one update every two cycles.

One lookup per cycle held in every seed up to 0.15 training retires per cycle, with about one retire in seven training. At 0.20 one seed lost 9 lookups and the others had already refused retires, and a refused retire is never made up, so 0.15 is the highest rate measured to hold.

Write buffer per table
----------------------

The second attempt gave every table a write buffer of one entry (valid, bank, row, the entry fields and a wait counter of its own). The head handed each of its writes to the table's buffer when that buffer was empty or granted in the same cycle, and popped once both were handed over. Each buffer then wrote its table under the existing rules (the idle bank, forced after 16 cycles, the same priority order). The change was made in a scratch copy of `rtl/itp_retire.sv` on the RTL of commit 2b2819b and was not committed.

The bench (`taskset -c 8-11 signoff run signoff/itp.toml --only bench -j 4 --out build/signoff-r8-buffers`) passed every run but the workload run, which printed::

    window of 2000 cycles after 500 of warm-up from 60 slots in use: 1941 lookups, 1941 retires
    (0.971 per cycle), 790 of kinds 0 and 2 (0.395 per cycle, 165 mispredicted), retire_ready low
    under a retire in 59 cycles, 59 cycles without a lookup, 59 of them at the slot limit
    FIGURE lookups_per_cycle_indirect 0.971

================================================  ===========  ===============
Figure                                            Commit       Write buffers
                                                  2b2819b
================================================  ===========  ===============
`lookups_per_cycle_indirect`, bench seed          0.975        0.971, fails
the same window, `+seed=5`                        0.937        0.990
the same window, `+seed=9`                        0.989        0.996
synthesised area with the macros (um2)            15,638.3     15,905.2
standard cells                                    39,611       41,453
================================================  ===========  ===============

The buffers let writes to different tables drain side by side, but a table still takes at most one write in each cycle in which the lookup reads its other bank, about one every two cycles. The server mix sends most of its writes to few tables, so the queue still fills on the bench's seed. The 267 um2 of cells are also above what the fixed outline leaves, so the change was not taken. Which table binds was not measured.

Write buffer per bank
---------------------

The third attempt gave each table a buffer for each of its two banks, so that a table can take a write in every cycle in which the lookup leaves a bank with a waiting write idle. A row lies in one bank, so writes to a row stay in acceptance order. Each buffer keeps the 16-cycle forced write, and where both buffers of a table are forced in one cycle bank 0 goes first. It was made in a scratch clone and not committed. A probe in a scratch copy of the bench read the RTL's own signals in the server window, and its window line matched the sign-off bench's on both RTLs.

======================================================  ===============  ===============
Server window (2,000 cycles)                            RTL of 2b2819b   Bank buffers
======================================================  ===============  ===============
lookups                                                 1,950            1,980
cycles with 6 or more updates held                      106              54
base table writes (bank 0, bank 1)                      789 (468, 321)   791 (299, 492)
table 1 writes                                          268              233
table 2 writes                                          2                2
tables 3 to 6 writes                                    0                0
cycles in which the head waited on the base table       771              373
======================================================  ===============  ===============

Every training retire of the window writes the base table (0.395 writes per cycle), and table 1 takes the allocations, so the base table binds, and its writes fall unevenly on its banks. The rows that are trained are the rows that are looked up, so the bank with the most writes is probably also the bank that the lookups read most. The lookups of each bank were not counted.

The bench (`taskset -c 12-14 signoff run signoff/itp.toml --only bench -j 3 --out build/signoff-r8c`) passed every run but the workload run:

=================================  ==========  =============  =============
Server window                      Commit      One buffer     Bank buffers
                                   2b2819b     per table      
=================================  ==========  =============  =============
bench seed                         0.975       0.971          0.990, fails
`+seed=5`                          0.937       0.990          0.995
`+seed=9`                          0.989       0.996          0.999
synthesised area, macros included  15,638.3    15,905.2       16,298.2
standard cells                     39,611      41,453         45,258
=================================  ==========  =============  =============

The bank buffers add 660 um2 of cells, about two and a half times what the fixed outline leaves, and their write data follows the late stage-A bank select, which was not timed. The change was not taken.

No write on a settled entry
---------------------------

The fourth attempt changes the training rule instead of the drain. The provider write is left out when the update is not a mispredict, the metadata's confidence is 3 and, for a tagged provider, the metadata's useful bit of that table is set, because the write would only restore the fields that the lookup read. Such an update writes no table and leaves the retire queue in the cycle after it reaches the head. The specification text, the reference model (`accept_retire` in `tb/itp_model.sv`, which then opens no bank window for the skipped write) and the RTL (`provider_settled` in `rtl/itp_retire.sv`, which clears the provider's bit of `update_tables`) were changed in scratch clones of commit 1c2af35, the model and the RTL separately from the rule's text, and were not committed.

Unlike the first attempt, the rule keeps whatever the entry holds at the retire, even when another update or a region replacement has changed it since the lookup. With the model following the rule, the bench (`taskset -c 12-14 signoff run signoff/itp.toml --only bench -j 3 --out build/signoff-both`, 1,331 s) passed 13 of 15 items. The `force` run failed, because its step in which a correct retire rewrites the entry that every lookup reads retires a saturated entry, which now writes nothing::

    BENCH FAIL cycle 820: training write of table 6: 0 lookups accepted in cycles 761 to 778 see the
    table as a miss, expected 1

The workload run passed its call-heavy window (1.000 lookups per cycle, 4 cycles of latency) and failed the server window::

    window of 2000 cycles after 500 of warm-up from 60 slots in use: 1988 lookups, 1988 retires
    (0.994 per cycle), 754 of kinds 0 and 2 (0.377 per cycle, 179 mispredicted), retire_ready low
    under a retire in 12 cycles, 12 cycles without a lookup, 12 of them at the slot limit
    FIGURE lookups_per_cycle_indirect 0.994

=================================  ==========  =============  =============  =================
Server window                      Commit      One buffer     Bank buffers   No write on a
                                   2b2819b     per table                     settled entry
=================================  ==========  =============  =============  =================
bench seed                         0.975       0.971          0.990          0.994, fails
`+seed=5`                          0.937       0.990          0.995          0.999
`+seed=9`                          0.989       0.996          0.999          0.995
synthesised area, macros included  15,638.3    15,905.2       16,298.2       15,659.1
standard cells                     39,611      41,453         45,258         39,795
=================================  ==========  =============  =============  =================

The seeds 5 and 9 were run with the bench binary of that build (`+test=workload +seed=5`). The rule costs 21 um2 of cells. It removes most correct retires' writes, but the mispredicts of the window (179 to 272 of them) still write the provider and allocate. Which of the remaining writes hold the queue was not measured. Combined with the bank buffers it may reach one lookup per cycle, at the bank buffers' area, which the outline does not leave. The `force` run would also need a new step with a retire that writes. The change was not taken.

No table read for direct calls and returns
------------------------------------------

The fifth attempt, which was taken, removes the cause of item 2 above instead of draining faster. A direct call or a return takes nothing from the tables. Its prediction comes from the stack or is a miss, and its retire trains nothing. Yet each of these lookups read one bank of every table and held it against training writes. At commit 94b67dd only lookups of kinds 0 and 2 read the tables, and a lookup of kind 1 or 3 leaves both banks of every table free, so in the server mix (60% direct calls and returns) a training write finds its bank free in most cycles. A lookup of kind 1 or 3 now reads every table as a miss, so its metadata carries zero hit and useful bits, confidence zero and provider 0, which its retire never uses. The specification's sections Prediction, Metadata and Scheduling of training writes give the rule, and the design review's findings TR1 to TR6 on the change were taken into the specification, the interface specification, the integration notes and the reference model.

A probe in a scratch clone, with the model changed only to let kinds 1 and 3 miss, passed every run and read 1.000 on the server window. The reference model of commit 9b2b206 then holds kinds 1 and 3 to a miss in every table, and the `force` run gained steps in which returns of the other thread leave the bank idle in every other cycle, so that a training write and a debug read must go ahead unforced and no lookup may see a miss. The bench (`signoff run signoff/itp.toml --only bench -j 3` on RTL 94b67dd with the bench of 9b2b206, 1,279 s) passed all eleven runs:

=================================  ===========  ===============  ===================
Figure                             Commit       No write on a    No table read for
                                   2b2819b      settled entry    kinds 1 and 3
=================================  ===========  ===============  ===================
`lookups_per_cycle` (call-heavy)   1.000        1.000            1.000
`max_latency_cycles`               4            4                4
server window, bench seed          0.975        0.994            1.000
server window, `+seed=5`           0.937        0.999            1.000
server window, `+seed=9`           0.989        0.995            1.000
synthesised area, macros included  15,638.3     15,659.1         15,649.2
=================================  ===========  ===============  ===================

The server window printed::

    window of 2000 cycles after 500 of warm-up from 60 slots in use: 2000 lookups, 2000 retires
    (1.000 per cycle), 829 of kinds 0 and 2 (0.414 per cycle, 271 mispredicted), retire_ready low
    under a retire in 0 cycles, 0 cycles without a lookup, 0 of them at the slot limit
    FIGURE lookups_per_cycle_indirect 1.000

Seeds 1 to 12 all gave 1.000, at 0.372 to 0.416 training retires per cycle (verification plan, section Results). Two faults applied to scratch copies of the RTL were caught: with kinds 1 and 3 reading the tables again ten of the eleven runs failed on their metadata, and with the write scheduler still holding the bank for them the `force` run failed in its new step and the workload run fell back to 0.975. The synthesised area is 13.3 um2 above that of 79b14ae, and the floorplan keeps the outline of 03563b0 at 55.5%.

Training rate on the RTL of 94b67dd
-----------------------------------

The sweep was repeated on the RTL of commit 94b67dd with the bench of commit 9b2b206, in a scratch copy of the bench that was not committed. In that copy the workload run reads the server window's shares from `+jump_percent`, `+direct_call_percent` and `+indirect_call_percent`, with returns taking the rest, and the window length from `+window_cycles`, and prints the shares before the window. The run is otherwise the committed one, so every window starts after 500 cycles of warm-up from 60 slots in use per thread. The copy was built with `taskset -c 14 signoff run signoff/itp.toml --only bench -j 1` (15 of 15 items passed, 1,480 s), and each row was run from its binary for seeds 1, 2 and 3 as::

    bench +verilator+seed+1 +test=workload +seed=N +jump_percent=J +direct_call_percent=D +indirect_call_percent=C +window_cycles=10000 +period_ns=1.25

The server mix gives each of its 20 sites a kind by position, so every share moves in steps of 5%. Calls balance returns in every row except those whose indirect jumps take an odd multiple of 5%, where returns take 5% more than calls.

The scratch bench was checked against the committed one. The committed bench, built the same way in a clone of commit 7629b16 (15 of 15 items passed, 1,900 s), gave 1.000 lookups per cycle on seeds 1 to 12 at 0.372 to 0.416 training retires per cycle. With the server mix's shares and the window left at 2,000 cycles, the scratch binary printed the same lines as the committed binary on all twelve seeds, apart from its line of shares and the simulator's closing report.

Each row below is a window of 10,000 cycles, so 10,000 lookups is one per cycle. The training rate is the count of retires of kinds 0 and 2 over the window length, and a refused retire is a cycle in which `retire_ready` was low under a retire.

==========================  ==================  ==========================  =====================
Indirect jumps, direct      Training retires    Lookups in the window       Retires refused
calls, indirect calls,      per cycle           (seeds 1, 2, 3)             (seeds 1, 2, 3)
returns
==========================  ==================  ==========================  =====================
5%, 40%, 5%, 50%            0.097 to 0.104      10,000, 10,000, 10,000      0, 0, 0
10%, 40%, 5%, 45%           0.147 to 0.153      10,000, 10,000, 10,000      0, 0, 0
15%, 35%, 5%, 45%           0.198 to 0.209      10,000, 10,000, 10,000      0, 0, 0
20%, 35%, 5%, 40%           0.244 to 0.257      10,000, 10,000, 10,000      0, 0, 0
20%, 30%, 10%, 40%          0.294 to 0.309      10,000, 10,000, 10,000      0, 2, 0
25%, 30%, 5%, 40%           0.297 to 0.312      10,000, 10,000, 10,000      0, 0, 0
25%, 25%, 10%, 40%          0.350 to 0.354      10,000, 10,000, 10,000      0, 0, 0
30%, 30%, 5%, 35%           0.343 to 0.356      10,000, 10,000, 10,000      0, 0, 0
20%, 25%, 15%, 40%          0.351 to 0.357      10,000, 10,000, 10,000      0, 0, 0
30%, 25%, 10%, 35%          0.402 to 0.409      10,000, 9,999, 10,000       0, 4, 1
35%, 25%, 5%, 35%           0.399 to 0.410      10,000, 10,000, 10,000      0, 0, 1
25%, 20%, 15%, 40%          0.399 to 0.407      10,000, 10,000, 10,000      0, 1, 0
20%, 20%, 20%, 40%          0.393 to 0.404      10,000, 10,000, 10,000      0, 2, 0
35%, 20%, 10%, 35%          0.447 to 0.455      10,000, 10,000, 9,998       0, 0, 2
40%, 25%, 5%, 30%           0.449 to 0.455      9,992, 9,997, 9,994         12, 7, 6
30%, 20%, 15%, 35%          0.448 to 0.452      10,000, 9,999, 10,000       0, 4, 0
40%, 20%, 10%, 30%          0.489 to 0.496      9,950, 9,986, 9,992         54, 14, 8
45%, 15%, 10%, 30%          0.539 to 0.547      9,953, 9,856, 9,943         50, 144, 61
50%, 15%, 10%, 25%          0.575 to 0.592      9,616, 9,843, 9,786         383, 157, 214
55%, 10%, 10%, 25%          0.600 to 0.622      9,415, 9,288, 9,615         585, 712, 385
60%, 10%, 10%, 20%          0.623 to 0.637      8,838, 9,059, 8,938         1,162, 941, 1,062
65%, 5%, 10%, 20%           0.610 to 0.642      8,180, 8,124, 8,630         1,820, 1,876, 1,370
70%, 5%, 10%, 15%           0.625 to 0.642      7,816, 7,765, 8,022         2,183, 2,235, 1,978
75%, 0%, 10%, 15%           0.628 to 0.636      7,450, 7,517, 7,376         2,550, 2,483, 2,625
80%, 0%, 10%, 10%           0.593 to 0.637      6,608, 6,935, 7,062         3,393, 3,064, 2,938
90%, 0%, 5%, 5%             0.605 to 0.630      6,639, 6,346, 6,598         3,361, 3,653, 3,402
100%, 0%, 0%, 0%            0.603 to 0.639      6,035, 6,291, 6,394         3,966, 3,708, 3,606
==========================  ==================  ==========================  =====================

Every window held 10,000 lookups up to 0.35 training retires per cycle, and the three rows with 35% indirect branches refused no retire. The row of 25% indirect jumps and 10% indirect calls was also run on seeds 4 to 12, and every one of them held 10,000 lookups with no retire refused, at 0.343 to 0.355 training retires per cycle. One lookup per cycle therefore held on every seed up to 0.35 training retires per cycle. Below that rate one window, at 0.307, refused two retires and still lost no lookup, because a thread that starts from 60 slots can absorb a few refused retires before it reaches 63.

At 0.40, the rate of the server mix, 11 of the 12 windows held. The server mix lost one lookup on seed 2, which the run prints as 1.000 after rounding, so the bench's check failed::

    window of 10000 cycles after 500 of warm-up from 60 slots in use: 9999 lookups, 9996 retires
    (1.000 per cycle), 4017 of kinds 0 and 2 (0.402 per cycle, 975 mispredicted), retire_ready low
    under a retire in 4 cycles, 1 cycles without a lookup, 1 of them at the slot limit
    BENCH FAIL cycle 16546: 1.000 lookups per cycle on the server mix

The server mix was also run on seeds 4 to 12, which held 10,000 lookups at 0.395 to 0.405 training retires per cycle with 0 to 3 retires refused. The sign-off bench's window of 2,000 cycles reads 1.000 on all twelve seeds, but over 10,000 cycles the server mix lies at the edge, with one lookup lost in 120,000.

At 0.45 five of the nine windows lost 1 to 8 lookups, and from 0.49 on every window lost lookups, 8 to 144 of them up to 0.55. From 65% indirect branches on, the training rate stops rising and stays between 0.593 and 0.642 per cycle while the lookups fall, so the queue's drain rate caps it there. With indirect jumps only, every retire trains and the window gave 6,035 to 6,394 lookups. That drain is faster than the one update every two cycles estimated under Cause, because a cycle without a lookup leaves both banks of every table idle.

On the RTL of commit a1ae2dc the first lookups were lost at 0.20 training retires per cycle, and 211 to 407 of them at 0.39. On the RTL of 94b67dd every row of that sweep up to 25% indirect jumps and 10% indirect calls holds every lookup, and the server mix's row loses one lookup on one seed.

Open items
----------

The sweep was not repeated at five, seven or eight tables. Windows longer than 10,000 cycles were not run, and most rows have three seeds only, so a rare loss below 0.40 training retires per cycle is not ruled out. The sign-off bench does not see the server mix's loss on seed 2, because its window is 2,000 cycles long. Which table and bank hold the queue above 0.40 was not measured on the RTL of 94b67dd.
