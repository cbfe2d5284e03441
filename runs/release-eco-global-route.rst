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
