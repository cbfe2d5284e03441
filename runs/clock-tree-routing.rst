Clock tree: routed arrivals
===========================

The first global-route run (``runs/flow-global-route.rst``) stopped in hold
repair. With the tree of commit 6dcaf41 routed, the registers of ``clk`` were
clocked from 273 to 567 ps at SS, against 274 to 445 ps on the placement
estimate, and the worst paths had 235 ps of skew against them. Hold repair then
met 1,305 failing endpoints and ran for over 40 minutes without finishing its
first pass, in global-routing mode and also in placement mode, because most of
the failing endpoints also failed setup.

Cause
-----

The tree's upper nets were routed round the macro columns. A script that
compares each clock net's worst wire delay on the placement estimate with that
of its global route (on ``clock_tree.odb`` of 6dcaf41) listed these first::

   net                                               sinks  placement  global route  bounding box
   clknet_3_4_0_clk_regs                                 8    88.5 ps      158.2 ps  64 x 60 um
   clknet_1_1__leaf_u_pred_queue.entry[1].entry_clk      6    36.4 ps      127.8 ps  73 x 55 um
   clknet_3_5_0_clk_regs                                 9    82.0 ps       88.3 ps  64 x 40 um

The route guides of ``clknet_3_4_0_clk_regs`` add up to about 360 um (85 um on
M4, 214 on M5, 58 on M6) for a net whose Steiner estimate is under 200 um. Its
leaf buffers then saw a slow input edge, and one leaf
(``clkbuf_leaf_10_clk_regs``) took 240 ps from its parent's output to its own.

Trials
------

Each trial builds the tree on ``placed.odb`` of 6dcaf41 without the SRAM taps or
any repair, routes globally and reads the register arrivals on the routed
estimate. The first row is the committed flow after its own repair, for
reference.

========================================================  ========  ============================  ============  ===========
Tree and routing                                          Buffers   SS arrivals, 5% / mean / 95%  SS max (ps)   Setup, hold
                                                                    (ps)                                        (ps)
========================================================  ========  ============================  ============  ===========
6dcaf41: clusters of 40 um, buffers every 40 um           about     320 / 375 / 476               567           -369, -185
                                                          600
a: as 6dcaf41, then ``repair_clock_nets`` at 40 um        610       348 / 410 / 526               656           -382, -320
b: clusters of 30 um and 16 sinks, buffers every 30 um,   1,090     385 / 421 / 488               538           -178, -161
branch buffers beyond 20 um, M4 wire estimate
c: as b, routed with ``global_route -resistance_aware``   1,090     353 / 392 / 414               434           -108, -86
========================================================  ========  ============================  ============  ===========

In trial c the fast corner read 212 / 238 / 256 ps, with a maximum of 266 ps.
Setup and hold in the trials are before any repair, so only their order counts.
Resistance-aware routing put the long clock and data nets on M6 and M7, and
took about 8 minutes against 3 for the plain route.

Fix
---

The clock-tree stage now builds tree b and routes globally by resistance before
its repair. Repair itself runs in placement mode on the routed parasitics read
back as annotations (``read_routed_parasitics`` in ``flow/common.tcl``), so that
every net that repair leaves alone keeps its routed parasitics. The global-route
stage routes by resistance and repairs the same way. What the full run gave is
in the run table.

The first full run with the fix (commit 2263b32, run 14) met hold at the
clock-tree stage with 3,335 hold buffers, and left setup at -40.2 ps on two
port paths. Its global-route stage repaired setup to -16.8 ps on the
annotations of its first route, but the stage's closing report read -378.5 ps.
The incremental router had rerouted the clock nets whose sinks the repair had
moved, without regard to resistance: one level-4 net
(``clkbuf_4_10_1_clk_regs``) then carried 83 fF and its leaf buffer saw a
738 ps edge 246 ps late. The same report showed the lockup latch clocked
185 ps late through a wire from a leaf 60 um away, because the restitch had
moved its clock to another leaf and left the latch in place.

Commit 9deef74 routes every net again by resistance after the repair, in place
of the incremental route, and moves the lockup latch beside the flop whose leaf
now clocks it. Run 16 (that commit, at three threads) closed global routing at
-16.9 ps setup and -5.1 ps hold, with no overflow and register arrivals at SS
from 298 to 452 ps.
