Global route: the clock tree after routing
==========================================

Global routing of the seven-table design (18 macros, 47,683 instances after the
clock tree) finishes without overflow, with 637,243 um of wire and at most
46.9% use of any layer (M3). The repair that follows it did not finish, and the
stage has not written ``global_route.odb`` yet.

Setup repair on the routed estimate took the worst slack from -195.2 to
-43.3 ps, with 125 endpoints left::

       0* |  ... | -195.178 |   -58050.8 |   -42988.7 |    961 | pred_meta\[116\]$_DFF_P_/D
    final |  ... |  -43.278 |   -53913.2 |    -1479.7 |    125 | keys\[1\].u_key.tag_fold\[111\]$_SDFF_PP0_/D

Hold repair then met 1,305 failing endpoints, worst -185.1 ps on a scan input
(``u_select.stage_b_return_target[17]$_DFF_P_/SI``), and ran for over 40 minutes
without finishing its first pass. It was stopped. The cause is the clock tree,
whose register arrivals spread much further once its nets have routes:

=====================================  ===================  ===================
register clock arrival, clk            placement estimate   global route
=====================================  ===================  ===================
first tree, slow corner (5% to max)    330 to 389 ps        323 to 726 ps
first tree, fast corner (5% to max)    201 to 254 ps        203 to 556 ps
obstruction-aware tree, slow           300 to 396 ps        332 to 489 ps
obstruction-aware tree, fast           183 to 268 ps        207 to 353 ps
=====================================  ===================  ===================

In the first tree the level-4 buffers landed in the S2 spine, because the
H-tree put them over the macro columns, and each drove 12 to 15 leaf buffers
up to 60 um away in S1 (``clkbuf_4_11_0_clk_regs`` carried 91 fF). One leaf
behind it took 320 ps at the fast corner. Restricting clock routing to M5 to M7
made it worse (max 762 ps at SS), so the M4 floor was kept. Building the tree
obstruction-aware with clusters of at most 40 um and buffers every 40 um
(``flow/clock_tree.tcl``) halved the late tail, and is now the flow's setting.
The remaining gap between the placement estimate and the routed tree is what
the clock-tree stage's margins do not cover.

Next: balance the tree against its routed parasitics (repair on
``estimate_parasitics -global_routing`` before hold repair, or a tree built
with the routed layer RC), and bound hold repair at global route so that the
stage finishes; then detailed routing, fill and the GDS, which have scripts
(``flow/detail_route.tcl``, ``flow/finish.tcl``, ``flow/gds.sh``) but no run yet.
