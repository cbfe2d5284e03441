Placement at seven tables
=========================

The trial netlist at `NUM_TAGGED_TABLES` = 7 was built from a clean checkout of commit 916adde with `make clock_tree THREADS=3`, through synthesis, floorplan, global placement with scan stitching, placement repair and the clock tree. The layout picture in `runs/placed.png` is of its placed database, without the supply mesh.

The outline is 142.56 um wide and 213.84 um high (3:2 with the long edge west), and the floorplan puts 5,074 um2 of cells and 11,958 um2 of macros in 30,485 um2 of core, 55.9% against the specification's 56% (floorplan check in CI, commit fdd6640). Eighteen macros stand in the four columns, R0 or MY, with no cell in the nine channels under 14 um. The eight scan chains hold 1,013 or 1,014 of the 8,107 scan flops each.

=========================  ==========================  =========================
Figure                     After placement             After the clock tree
=========================  ==========================  =========================
instances                  44,123                      48,331
taps and endcaps           4,911                       4,911
buffers                    4,013                       8,218
cell area                  6,446.7 um2                 6,955.9 um2
utilisation                60.4%                       62.0%
SLVT share of cells        9.9%                        9.7%
worst setup slack (SS)     +24.2 ps                    +5.1 ps
total negative slack       0                           0
worst hold slack (FF)      not timed                   -105.0 ps, not repaired
=========================  ==========================  =========================

Setup slack is the flow's own estimate from placement, at the slow corner with 40 ps uncertainty, 5% derates and the 10% derate of the typical-only SRAM views, with the clock ideal after placement and propagated after the tree. It is not a sign-off figure. Setup in `func` at SS is met after placement, within the 5% (62 ps) that the trial netlist may miss by.

The worst setup paths after placement, grouped by the unit that launches them and the unit that captures them (`itp` is the top's own registers, which hold the fetch request and the prediction output):

==============================  =============  ===========
Start to end                    Worst slack    Endpoints
==============================  =============  ===========
itp to itp                      +24.2 ps       598
keys[0] to u_retire             +27.0 ps       28
u_retire to tables[0]           +27.5 ps       73
keys[1] to keys[1]              +27.5 ps       20
u_retire to tables[2]           +31.7 ps       72
==============================  =============  ===========

After the tree, hold repair stopped after 102 buffers (`RSZ-0064 Unable to repair all hold checks within margin`) with the worst hold slack at -105 ps on a scan input of the thread-0 stack top (`keys[0].u_key.stack_top[16]/SI`). Hold is therefore open. The clock tree record (runs/flow-clock-tree.rst) gives the causes found at eight tables, where the reworked tree and scan order met hold with 3,531 buffers.
