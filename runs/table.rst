Run table
=========

Figures are the flow's own reports at the slow corner for setup and the fast corner for hold, before extraction. From the clock tree on, runs 14 and later read the tree's global routes, and the overflow column is that of global routing. Runs 19 and 26 give the sign-off's setup at SS and hold at FF after extraction, and the detailed router's own DRC count. Run 29 gives the ECO stage's own timing after its repair, on the OpenRCX extraction of a first route of three passes. Run 30 gives the finish stage's own timing on the extraction of the second route, with the sign-off's hold at FF. Run 31 repeats the ECO repair on the finished block of run 30, and its route was stopped before it ended. Runs 35 and 42 give the finish stage's setup on the extraction of the ECO route, with the sign-off's hold from `signoff run --only slack`. Runs 36 to 38 were stopped before detailed routing. Runs 43 and 44 give the ECO rounds' own timing after their repair, and runs 45 and 46 the finish stage's setup with the sign-off's hold from `signoff run --only slack`, for the second and the first round. Runs 47 and 48 are a scratch clone with the bank select taken off the hit path in `rtl/itp_table.sv`, not committed. Run 49 stopped at placement on tap cells in a blocked channel. Runs 52 and 54 give the ECO and fix stages' own timing after their repair, run 53 the finish stage's setup with the hold of `signoff run --only slack,clocks,electrical,routing`, and run 55 the finish stage's setup with the sign-off's hold. Runs 59 to 61 give each ECO route's setup and hold on an extraction of that route, before any fix stage; run 59's route ended on 4,148 faults. Run 62 gives the timing of the third ECO round of commit cc4890b with its changed nets on their global route, and that stage was stopped in its route. Run 63 gives the ECO route's setup and hold on the extraction that the fix stage reads, run 64 the fix stage's own timing after its repair, and run 65 the finish stage's setup; that block failed the sign-off's hold (run record). Runs 66 and 67 are a clean clone of a4e06da with the build folder of runs 63 to 65 copied in: run 66 gives the fix stage's own timing after its shift session, and run 67 the finish stage's setup with the sign-off's hold at FF.

===  ============================  ======  ============  ========  =========  =========  ==========  ==========  ===========  ===========================
Run  Commit                        Tables  Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow    DRC         Instances    Record
===  ============================  ======  ============  ========  =========  =========  ==========  ==========  ===========  ===========================
1    3930aca, flow 188288a         6       placement     +27.2     0          not timed  not routed  not routed  41,680       runs/sizing.rst
2    3930aca, flow 188288a         7       placement     +32.1     0          not timed  not routed  not routed  44,196       runs/sizing.rst
3    3930aca, flow 188288a         8       placement     -42.1     -42.1      not timed  not routed  not routed  45,838       runs/sizing.rst
4    ef7891a, tree in development  8       clock tree    -32.1     -136.1     -95.6      not routed  not routed  60,970       runs/flow-clock-tree.rst
5    ef7891a, tree in development  8       clock tree    +12.2     0          +3.6       not routed  not routed  51,395       runs/flow-clock-tree.rst
6    ef7891a, tree in development  6       clock tree    -81.5     -1,775.7   +8.0       not routed  not routed  45,872       runs/sizing.rst
7    ef7891a, tree in development  7       clock tree    +5.1      0          -105.0     not routed  not routed  48,331       runs/sizing.rst
8    916adde (clean checkout)      7       placement     +24.2     0          not timed  not routed  not routed  44,123       runs/placement.rst
9    916adde (clean checkout)      7       clock tree    +5.1      0          -105.0     not routed  not routed  48,331       runs/placement.rst
10   6dcaf41, raw global route     7       global route  -369.3    -61,429.8  -185.1     0           not routed  47,683       runs/clock-tree-routing.rst
11   trial a, no repair            7       global route  -382.4    not read   -320.4     0           not routed  not counted  runs/clock-tree-routing.rst
12   trial b, no repair            7       global route  -178.0    not read   -160.5     0           not routed  not counted  runs/clock-tree-routing.rst
13   trial c, no repair            7       global route  -107.6    not read   -86.2      0           not routed  not counted  runs/clock-tree-routing.rst
14   2263b32                       7       clock tree    -40.2     -72.0      +8.0       0           not routed  49,010       runs/clock-tree-routing.rst
15   2263b32                       7       global route  -378.5    -94,180.6  not read   0           not routed  49,658       runs/clock-tree-routing.rst
16   9deef74, 3 threads            7       global route  -16.9     -213.7     -5.1       0           not routed  49,462       runs/clock-tree-routing.rst
17   f97159e (clean checkout)      7       clock tree    -52.6     -99.5      +8.0       0           not routed  48,884       runs/flow-release.rst
18   f97159e (clean checkout)      7       global route  -12.5     -117.5     -4.1       0           not routed  49,668       runs/flow-release.rst
19   bd28596, clone of f97159e     7       finish        -71.4     -4,849.1   -7.4       0           14          49,668       runs/flow-release.rst
20   bd28596 placement, trial      7       clock tree    -52.6     -153.2     +8.0       0           not routed  not counted  runs/clock-balance.rst
21   bd28596 placement, trial      7       global route  -15.2     -73.1      -8.8       0           not routed  not counted  runs/clock-balance.rst
22   449b6d0 (clean checkout)      6       clock tree    -27.8     -27.8      +8.0       0           not routed  46,475       runs/flow-release-six.rst
23   449b6d0 (clean checkout)      6       global route  -20.0     -465.5     -3.1       0           not routed  47,616       runs/flow-release-six.rst
24   fef85a3 (clean checkout)      6       clock tree    -34.2     -34.2      +8.0       0           not routed  46,294       runs/flow-release-six.rst
25   fef85a3 (clean checkout)      6       global route  -20.0     -506.6     +2.2       0           not routed  47,600       runs/flow-release-six.rst
26   374264a, clone of fef85a3     6       finish        -53.8     -1,442.1   -8.7       0           0           47,600       runs/flow-release-six.rst
27   1c2af35 (clean checkout)      6       clock tree    -49.2     -49.2      +8.0       0           not routed  46,420       runs/flow-release-eco.rst
28   1c2af35 (clean checkout)      6       global route  -32.9     -56.7      +1.4       0           not routed  47,564       runs/flow-release-eco.rst
29   1c2af35 (clean checkout)      6       ECO repair    +2.2      0          +10.0      0           not routed  not counted  runs/flow-release-eco.rst
30   1c2af35 (clean checkout)      6       finish        -71.3     -1,599.4   -6.4       0           0           48,336       runs/flow-release-eco.rst
31   1c2af35 finish, trial         6       ECO repair    +10.1     0          +10.0      0           not routed  not counted  runs/flow-release-keep.rst
32   03563b0 (clean checkout)      6       clock tree    -12.3     -128.2     +8.0       0           not routed  45,589       runs/flow-release-keep.rst
33   03563b0 (clean checkout)      6       global route  -53.5     -1,113.7   +2.9       0           not routed  46,860       runs/flow-release-keep.rst
34   926d458, clone of 03563b0     6       ECO repair    -3.3      not read   +10.0      0           not routed  not counted  runs/flow-release-keep.rst
35   926d458, clone of 03563b0     6       finish        -45.9     -156.7     +9.1       0           0           47,230       runs/flow-release-keep.rst
36   9a905f0 (clean checkout)      6       clock tree    +20.3     0          not read   0           not routed  45,310       runs/flow-release-fanout.rst
37   9a905f0 (clean checkout)      6       global route  -144.7    -11,092.7  not read   0           not routed  47,019       runs/flow-release-fanout.rst
38   94b67dd (clean checkout)      6       clock tree    -155.6    -37,724.6  not read   not routed  not routed  45,698       runs/flow-release-fanout.rst
39   862602e (clean checkout)      6       clock tree    +6.6      0          +8.0       0           not routed  45,135       runs/flow-release-fanout.rst
40   862602e (clean checkout)      6       global route  -34.2     -588.0     +0.5       0           not routed  46,274       runs/flow-release-fanout.rst
41   862602e (clean checkout)      6       ECO repair    +10.1     not read   +10.0      0           not routed  not counted  runs/flow-release-fanout.rst
42   862602e (clean checkout)      6       finish        -20.4     -88.7      +5.9       0           0           46,590       runs/flow-release-fanout.rst
43   7629b16, clone of 862602e     6       ECO repair    +10.1     not read   +10.0      0           not routed  not counted  runs/eco-two-rounds.rst
44   7629b16, clone of 862602e     6       second ECO    +10.5     not read   +10.0      0           not routed  not counted  runs/eco-two-rounds.rst
45   7629b16, clone of 862602e     6       finish        -21.9     -98.4      +9.0       0           0           46,652       runs/eco-two-rounds.rst
46   72cb276, clone of 862602e     6       finish        -20.0     -60.5      +7.2       0           0           46,590       runs/eco-two-rounds.rst
47   trial on 7629b16, RTL change  6       clock tree    +8.6      0          +8.0       not routed  not routed  45,550       runs/eco-two-rounds.rst
48   trial on 7629b16, RTL change  6       global route  -16.9     -73.4      +3.8       0           not routed  47,013       runs/eco-two-rounds.rst
49   bafcda7 (clean checkout)      6       placement     stopped   not read   not timed  not routed  not routed  not counted  runs/release-stack-repair.rst
50   97734b1, clone of bafcda7     6       clock tree    -0.4      -0.4       +8.0       not routed  not routed  43,465       runs/release-stack-repair.rst
51   97734b1, clone of bafcda7     6       global route  -54.6     -988.5     +2.9       0           not routed  44,545       runs/release-stack-repair.rst
52   629dd31, clone of bafcda7     6       ECO repair    +27.6     not read   +10.0      0           not routed  not counted  runs/release-stack-repair.rst
53   629dd31, clone of bafcda7     6       finish        +7.0      0          +8.7       0           0           44,836       runs/release-stack-repair.rst
54   853ffb4, clone of bafcda7     6       fix stage     +7.0      not read   +10.0      0           not routed  not counted  runs/release-stack-repair.rst
55   853ffb4, clone of bafcda7     6       finish        +7.1      0          +9.9       0           0           44,857       runs/release-stack-repair.rst
56   c4037b8 (clean checkout)      6       placement     +30.6     0          not timed  not routed  not routed  40,376       runs/release-repair-rounds.rst
57   c3af454, clone of c4037b8     6       clock tree    -11.6     -27.0      -3.4       0           not routed  43,971       runs/release-repair-rounds.rst
58   c3af454, clone of c4037b8     6       global route  -11.9     -108.2     +2.2       0           not routed  44,795       runs/release-repair-rounds.rst
59   c3af454, clone of c4037b8     6       ECO route     -52.6     not read   +8.0       0           4,148       not counted  runs/release-repair-rounds.rst
60   f65e221, clone of c4037b8     6       ECO route     -52.8     not read   +8.0       0           0           not counted  runs/release-repair-rounds.rst
61   7f5532f, clone of c4037b8     6       second ECO    -51.0     not read   -6.4       0           0           not counted  runs/release-repair-rounds.rst
62   cc4890b, clone of c4037b8     6       ECO rounds    -17.9     not read   +10.0      0           not routed  not counted  runs/release-eco-global-route.rst
63   fe3e6cf, clone of c4037b8     6       ECO route     +4.2      not read   +7.9       0           0           not counted  runs/release-eco-global-route.rst
64   fe3e6cf, clone of c4037b8     6       fix stage     +4.2      not read   +10.0      0           0           not counted  runs/release-eco-global-route.rst
65   fe3e6cf, clone of c4037b8     6       finish        +4.5      0          not read   0           0           45,116       runs/release-eco-global-route.rst
66   a4e06da, copied build         6       fix stage     +4.2      not read   +10.0      0           0           not counted  runs/release-eco-global-route.rst
67   a4e06da, copied build         6       finish        +1.6      0          +4.6       0           0           45,366       runs/release-eco-global-route.rst
===  ============================  ======  ============  ========  =========  =========  ==========  ==========  ===========  ===========================

Mutants from CI's own run on a clean checkout of commit fdd6640 at seven tables (`signoff run signoff/itp.toml --only lock,design,bench,mutants`, 1,482 s for mutants on 4 cores) were 29 of 30 caught over all modules and 19 of 20 in control logic, with two survivors. The run on commit 107f208, which adds the `force` run and a repeated repair to the `repair` run, catches both (`signoff run signoff/itp.toml -j 4 --only bench,mutants`, 1,687 s for the bench and 1,739 s for mutants, the two checks running side by side on 4 cores).

==========  ==========================================================================  ==============  ===================
Mutant      Change                                                                      fdd6640         107f208
==========  ==========================================================================  ==============  ===================
16          `u_fetch_stage.stage_a_valid` stuck at 1 at pin `we_in` of the checkpoint   survived        caught by `repair`
            stack bank, which also writes the bank in the repair's read cycle
107         'write_wanted && write_force' stuck at 0 in the `lookup_taken` term of      survived        caught by `force`
            table 3, so a forced write no longer marks the lookup's table as a miss
all         drawn over all modules                                                      29 of 30        30 of 30
control     drawn in control logic                                                      19 of 20        20 of 20
==========  ==========================================================================  ==============  ===================

On 107f208 the draw also held one proved equivalent in each set (25, `lookup_taken` of table 2 stuck at 0 in its bank-0 port, and 94, `lookup_valid` stuck at 1 in `lookup_taken` of table 7) and three set aside by rule without proof (4 and 11, a bank chip enable of table 2 stuck at 1, and 9, a stack entry clock gate's SE pin stuck at 0). These were replaced by further draws and are not survivors.

Mutant 16 writes slot x of the repaired thread with the stack pointer and next entry that the key registers hold in the repair's read cycle. The read is taken before the write, so the first repair is right, and only a later repair of the same slot restores the wrong state. No run resolved one slot twice. The `repair` run now mispredicts a jump that is followed by two calls, then resolves the same slot again by a flush or a second mispredict, and the return after it shows the restored stack pointer.

Mutant 107 lets the lookup read the row that the forced write takes, before the write. The model accepted any word of an entry with a pending write, or a miss, so the old word passed. The `force` run trains one entry at the same index in every table and then has both threads look it up in every cycle, so the bank is never idle and each write or debug read can only be forced. Exactly one lookup of the window must then see the table as a miss, checked for every table and for both kinds of access.

Each fault was also applied to a copy of the RTL from commit 107f208 outside the repository and the bench was run on that copy with Verilator 5.046 (`verilator --binary --timing` over the copy's RTL, `tb/`, the two SRAM models and a behavioural model of the clock-gate cell, then `bench +test=NAME +period_ns=1.25` for each of the eleven runs). The unmutated RTL passes all eleven runs in the same build. The sign-off bench check gives the same verdict on whole copies of the repository at 107f208 with each edit applied (`signoff run signoff/itp.toml -j 2 --only bench` from the copy's root): 14 of 15 items pass, and the one failing item is `run/test=repair` for mutant 16 and `run/test=force` for mutant 107, with the messages below.

==========  ========================================================================  ========================================================================
Mutant      Edit in the copy                                                          Result
==========  ========================================================================  ========================================================================
16          `itp_checkpoint.sv`, stack bank `.write_enable(write_valid)` to           `repair` fails: "lookup thread 0 slot 5 kind 3 pc 07f6bb2127dc accepted
            `.write_enable(1'b1)`                                                     in cycle 4409: table 1 index 016, expected 0bb", other ten runs pass
107         `itp_retire.sv`, `(write_forced && !write_bank_idle)` to                  `force` fails: "training write of table 3: 0 lookups accepted in cycles
            `(write_forced && !write_bank_idle && k != 3)` in `lookup_taken[k]`       3494 to 3511 see the table as a miss, expected 1", other ten runs pass
==========  ========================================================================  ========================================================================
