Release run: clean checkout to sign-off
=======================================

`make signoff THREADS=8` ran in a fresh clone of commit f97159e with an empty
build folder, on eight cores (0 to 7). The flow of that commit is the one of
9deef74 (runs/clock-tree-routing.rst). Every stage ran from the committed files.
While detailed routing ran, the clone was brought to commit bd28596, whose
changes touch only the testbench, the documents, the sign-off configuration's
GDS path and the floorplan check's scan trace, so no stage ran again. The
finish stage and `scripts/signoff.sh` then ran on cores 0 to 14, with the same
eight threads for the flow and 14 jobs for the sign-off.

Stages
------

=============  ========  ===========  ===========  ==========  ===========  ===============
Stage          Time (s)  Setup (ps)   TNS (ps)     Hold (ps)   Instances    Utilization
=============  ========  ===========  ===========  ==========  ===========  ===============
synthesis      50        not timed    not timed    not timed   41,256       not placed
floorplan      19        not timed    not timed    not timed   not placed   55.9%
global place   137       not timed    not timed    not timed   not counted  not counted
placement      154       +17.6        0            not timed   44,258       60.6%
clock tree     533       -52.6        -99.5        +8.0        48,884       62.6%
global route   505       -12.5        -117.5       -4.1        49,668       62.8%
detail route   10,785    not timed    not timed    not timed   49,668       62.8%
finish         66        -71.4        -4,849.1     not read    49,668       62.8%
=============  ========  ===========  ===========  ==========  ===========  ===============

Setup is at SS and hold at FF, both from the flow's own timing with 5% derates.
From the clock tree on, the figures are on the tree's global routes read back
as annotations, and after global routing on the final global routes. Global
routing ended without overflow, with 618,080 um of wire and 27.6% of the
routing resources in use.

The clock tree at SS reached the `clk` registers from 298.6 to 452.5 ps (5% to
95%: 353.2 to 428.4 ps, mean 397.9 ps) and the `hclk` registers from 204.5 to
223.0 ps. At FF the same spans were 176.4 to 288.9 ps and 121.8 to 138.1 ps.

Detailed routing
----------------

The router took 10,785 s on eight threads and peaked at 27.6 GB. Its
violations fell from 23,297 after the first pass to 469 after the fourth and 14
after the seventh, and the remaining 57 passes left them at 14. All 14 are M4
metal spacing faults at the boundary between two SRAM macros stacked in one
column, for example::

   violation type: Metal Spacing
        srcs: inst:tables\[1\].u_table.u_bank_1.u_sram net:tables\[1\].u_table.u_bank_0.read_data\[0\]
        bbox = (34.8000, 90.0000) - (34.8240, 90.0480) on Layer M4

The top pin of the lower macro (``read_data[0]``) lies at the macros' shared
edge, so its wire cannot keep its spacing to the upper macro. The floorplan
stacks the macros without a gap, and a gap of a few tracks is the fix. The
passes after the seventh were lost time, so a routing pass limit belongs in the
detailed-route stage as well.

The finish stage's own timing on the RCX extraction of the routed layout read
-71.4 ps setup at SS, against -12.5 ps at global routing.

Sign-off
--------

The sign-off run ended in ``SIGNOFF FAIL itp (not signed off): 23 passed;
failed: routing, slack, clocks, electrical, record; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`` after 2,648 s on 14 jobs. The
release clone held no pending list, so the verdict is FAIL rather than OPEN.
Each failed item now has its row in ``signoff/pending``.

============  =======  =======================================================================
Check         Result   Figure
============  =======  =======================================================================
placement     pass     4 of 4
size          pass     34,983 synthesized cells of the 96,000 planned
structure     pass     7 of 7, one listed latch and 49 listed unread inputs
design        pass     14 of 14
grid          pass     7 of 7
equiv         pass     6 of 6, with scan_en = 0
parasitics    pass     3 of 3
electrical    fail     536 pins over the slew limit at SS, one over its capacitance limit
slack         fail     setup -71.4 ps at SS, hold -7.4 ps at FF, shift hold -183.8 ps at SS
corners       pass     11 of 11
crossings     pass     8 of 8
lvs           pass     7 of 7, metal and vias traced to the cells' pins
clocks        fail     76.4 ps clock-pin slew at TT on 4 pins, one port register 99.1 ps early
constrained   pass     19 of 19
exceptions    pass     3 of 3
sdc           pass     23 of 23
rtl           pass     6 of 6, with scan_en = 0
macros        pass     11 of 11
coverage      pass     586 of 586 lines, 205 of 205 branches
bench         pass     15 of 15, 1.000 lookups per cycle, latency 4 cycles
drc           pass     3 of 3, the kit's deck on 66 of the die's 330 windows
routing       fail     14 M4 metal spacing faults
mutants       pass     30 of 30 and 20 of 20
gatesim       pass     22 of 22
power         pass     90.7 mW on the workload run
ir            pass     2 of 2, static drop on VDD and VSS within 2%
goals         pass     2 of 2
record        error    runs/signoff.csv has no row for itp yet
============  =======  =======================================================================

The project's own checks in ``scripts/signoff.sh`` then passed on the routed
block: the scan shift of ``final.v`` (8 of 8 chains in 323 s), the four-state
run, the floorplan check (utilization 55.87% at the floorplan, outline, macro
orientation, keep-outs, pin sides, chain balance, routing layers) and the SLVT
share (10.3%). The script ended with 4 passed and 1 failed, the sign-off.
