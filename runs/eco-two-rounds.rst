ECO in two rounds
=================

The release run of commit 862602e (Release run with unit reset copies, free banks for training and fan-out trees) ended at -20.4 ps of setup at SS on 13 endpoints and with 28 pins over the 320 ps slew limit at SS. This record covers commit 7629b16, which changes only the ECO stage, run on the routed database of that release run. The clone of the release run was brought to 7629b16 and `make finish THREADS=12 CPUS=0-11` went on from there. Every stage up to the detailed route was up to date, and the extraction stage ran again on the same routed database and gave the same figures (-40.24 ps setup, -12.62 ps hold).

Slew on the scan enables
------------------------

The 28 slew pins were the scan enables of the prediction queue. One `BUFx2` at (25, 176) drove 21 flops beside it and three clock gates at (68, 97), 120 um away::

   Net net13797
    Wire capacitance: 24.489   (extraction of the detailed route)
    Wire capacitance: 26.162   (extraction after the ECO route)
   Driver pins
    fanout13797/Y output (BUFx2_ASAP7_75t_L) (25, 176)
   Load pins
    u_pred_queue.entry[4].u_gate.u_cell/SE input (ICGx1_ASAP7_75t_L) (68, 97)
    ...

On the extraction of the detailed route the clock gates' SE pins read 358 ps. The ECO's `repair_design` left the net alone, the stage removed its wires as one of 54 nets still over the limit, and the new route read 375.6 ps. `repair_design` judges such a net on its own Steiner estimate, which puts it under the limit. The ECO stage now gives every buffer or inverter of less than six times the unit drive on such a net the six-times cell of its threshold voltage. In this run that took 20 drivers, `fanout13797` among them, from `BUFx2`, `BUFx4f` and `INVx2` to `BUFx6f` and `INVx6`.

Second round
------------

The first round's repair ended at +10.1 ps and the route of its changed nets gave that back. Commit 7629b16 therefore also ran the ECO script a second time, on the extraction of the first round's route:

==================================  ===============  ===============
Step                                First round      Second round
==================================  ===============  ===============
setup on the input's extraction     -40.24 ps        -19.96 ps
hold on the input's extraction      -12.62 ps        +5.34 ps
slew violations repaired            146 (77 buffers)  12 (4 buffers)
setup endpoints repaired            94               23
hold buffers                        238              58
setup, hold after the repair        +10.13, +10.00   +10.52, +10.00
nets still over a limit             54               0
nets routed again                   798              158
detailed route passes               6                5
stage time                          4,456 s          3,888 s
==================================  ===============  ===============

The sign-off's slack, clocks, electrical and routing checks (`signoff run --only`) judged both databases:

==========================  ===================  ===================
Check                       First round          Second round
==========================  ===================  ===================
setup at SS                 -20.0 ps, 12         -21.9 ps, 13
                            endpoints, -60.5 ps  endpoints, -98.4 ps
                            in all               in all
hold                        +7.2 ps              +9.0 ps
pins over the slew limit    0                    0
clocks, routing             pass                 pass
==========================  ===================  ===================

The second round cost 65 minutes and ended 1.9 ps below the first, so `make finish` takes the first round, and the second stays a stage of its own (`make second_eco`). The slew pins are gone after the first round.

Sign-off of the release block
-----------------------------

The clone was brought to commit 72cb276, whose `make finish` takes the first round again, and `make signoff THREADS=12 CPUS=0-11` went on with every stage up to the ECO up to date. The finish stage wrote 46,590 instances and read -20.0 ps of setup (-60.5 ps in all). The sign-off run ended::

   PASS  electrical   13 of 13 items passed, 145 s
   OPEN  slack        38 of 39 items passed, 148 s
   PASS  bench        15 of 15 items passed, 3322 s
   PASS  mutants      2 of 2 items passed, 3439 s
   PASS  gatesim      22 of 22 items passed, 3644 s
   SIGNOFF OPEN itp (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in `runs/signoff.csv`: setup -19.96 ps, hold +7.24 ps, power 82.1 mW. The project's own checks that follow in `make signoff` gave 5 passed and 4 failed:

=======================================  ======  ===========================================================
Check                                    Result  Figure
=======================================  ======  ===========================================================
scan shift through the routed netlist    pass    8 chains, 2,018 shift edges, every bit right
four-state outputs after reset           pass    no unknown control output
floorplan, outline, pins and chains      pass    55.5%, chains of 976 and 977 flops
SLVT share                               pass    10.4% of the cells that the check counts
correlation_rc                           fail    M2 R 46.7% and M3 R 14.1% above OpenRCX
correlation_paths                        fail    59 of 1,000 paths beyond 5%, largest +40.4%
stage_slack_cts                          fail    58 of 400 endpoints beyond 30 ps, largest +125.8 ps
stage_new_failures                       fail    12 endpoints, the 12 setup misses
=======================================  ======  ===========================================================

The four failures stand on the pending list. `make views` then built the hand-off views from this database and the sign-off's SPEF, each corner's timing model in a session of its own, and every view check passed once the sign-off's report was written (a first check, run while the sign-off was still going, failed on the missing report). `make signoff-cases` ran the negative cases of the views and of the correlation and stage checks on this block, and each check failed on its broken input as it must (7 of 7 view cases, correlation_rc, correlation_paths, and stage_slack_cts and stage_new_failures with 200 and 4,566 misses on the broken SPEF against 35 and 12 on the real one).

Why the repair does not hold
----------------------------

The worst path of both rounds is the same: from `table_index[62]`, the bank select of the last table, through its fan-out to the word multiplexers, the tag compare and the longest-match select, into `index_fold[54]` of the key unit. `repair_timing` resizes cells on it, and every net that a resized or new cell touches loses its extracted parasitics and is timed on the placement estimate. On the second round's database the path reads +46.9 ps on that estimate and -21.9 ps on its extraction. The nets along it:

=================  ======================  ===========  ===========
Driver             Cell                    Estimate     Extraction
=================  ======================  ===========  ===========
load_slew13133     BUFx6f_ASAP7_75t_L      6.21 fF      7.85 fF
fanout13131        BUFx4f_ASAP7_75t_SL     10.63 fF     13.80 fF
_59820_            INVx4_ASAP7_75t_SL      6.70 fF      8.14 fF
fanout12653        BUFx4f_ASAP7_75t_SL     7.28 fF      8.77 fF
fanout12652        BUFx6f_ASAP7_75t_L      8.51 fF      11.71 fF
_59856_            AND4x2_ASAP7_75t_SL     5.90 fF      7.04 fF
_59892_            NAND3x1_ASAP7_75t_L     3.81 fF      4.28 fF
fanout11209        BUFx5_ASAP7_75t_SL      6.56 fF      7.97 fF
fanout11191        BUFx6f_ASAP7_75t_SL     9.23 fF      13.48 fF
fanout11111        BUFx4f_ASAP7_75t_L      8.27 fF      11.18 fF
_60596_            AO21x2_ASAP7_75t_SL     12.12 fF     16.91 fF
_60598_            AO32x2_ASAP7_75t_SL     5.07 fF      5.37 fF
load_slew10972     BUFx12f_ASAP7_75t_L     6.02 fF      5.72 fF
_51090_            OA211x2_ASAP7_75t_SL    7.49 fF      7.92 fF
=================  ======================  ===========  ===========

The per-layer capacitance of the set-up is within 9% of OpenRCX (correlation record), so the difference is wire length: the routes of these nets of 8 to 24 loads run 12% to 46% longer than their Steiner trees. The repair sees a gain that the route takes back, and a further round on the same terms repeats that. The wire capacitances were read in a scratch OpenROAD session on the second round's final database, once with `estimate_parasitics -placement` and once with its SPEF.

Next attempts at the cause
--------------------------

Two changes were judged and neither was run to sign-off:

1. The ECO repair should time the nets that it touches on wires of the routed length, for example by scaling the estimate's wire capacitance and resistance in the ECO session by the ratio measured above. That needs another run of the ECO stage (about 75 minutes at 12 threads) and was not tried.
2. The RTL can take the bank select off the hit path. Each tagged table compares the tag and confidence of both banks' words, and the bank select then picks one hit bit, in place of first multiplexing the 64-bit word. In a scratch clone of 7629b16 (`rtl/itp_table.sv` only, not committed) synthesis gave 15,675.9 um2 against 15,649.2 um2. Timed on the synthesized netlists at SS with ideal clocks and no wires, the worst path from a `table_index` register to `index_fold` arrives at 657.6 ps against 820.9 ps, with the bank select's fan-out at 39 against 55. The clone's clock tree stage read +8.6 ps (45,550 instances) against +6.6 ps for the release run, both repaired to a margin of 20 ps. At global routing, run at 3 threads, it read -16.9 ps with -73.4 ps in all, hold +3.8 ps and no overflow, against -34.2 ps and -588.0 ps for the release run. Its endpoints in the top level, where `table_index` lies, read -5.2 ps (3 failing) against -21.1 ps (9 failing), and the worst endpoints moved to the prediction queue's inputs (-16.9 ps) and the key unit (-11.7 ps). The clone has 47,013 instances at global routing against 46,274. It was not routed.

The change to the RTL would move the RTL freeze, and it needs the bench, coverage, mutants, a design review and a full release run, which did not fit in this session.
