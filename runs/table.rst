Run table
=========

Figures are the flow's own reports at the slow corner for setup and the fast corner for hold, before extraction. No run has been routed yet, so overflow and DRC are not measured.

=====  ==============================  ======  ============  =========  =========  ===========  ==========  ==========  ==========  ============================
Run    Commit                          Tables  Stage         WNS (ps)   TNS (ps)   Hold (ps)    Overflow    DRC         Instances   Record
=====  ==============================  ======  ============  =========  =========  ===========  ==========  ==========  ==========  ============================
1      3930aca, flow 188288a           6       placement     +27.2      0          not timed    not routed  not routed  41,680      runs/sizing.rst
2      3930aca, flow 188288a           7       placement     +32.1      0          not timed    not routed  not routed  44,196      runs/sizing.rst
3      3930aca, flow 188288a           8       placement     -42.1      -42.1      not timed    not routed  not routed  45,838      runs/sizing.rst
4      ef7891a, tree in development    8       clock tree    -32.1      -136.1     -95.6        not routed  not routed  60,970      runs/flow-clock-tree.rst
5      ef7891a, tree in development    8       clock tree    +12.2      0          +3.6         not routed  not routed  51,395      runs/flow-clock-tree.rst
6      ef7891a, tree in development    6       clock tree    -81.5      -1,775.7   +8.0         not routed  not routed  45,872      runs/sizing.rst
7      ef7891a, tree in development    7       clock tree    +5.1       0          -105.0       not routed  not routed  48,331      runs/sizing.rst
8      916adde (clean checkout)        7       placement     +24.2      0          not timed    not routed  not routed  44,123      runs/placement.rst
9      916adde (clean checkout)        7       clock tree    +5.1       0          -105.0       not routed  not routed  48,331      runs/placement.rst
=====  ==============================  ======  ============  =========  =========  ===========  ==========  ==========  ==========  ============================

Mutants from CI's own run on a clean checkout of commit fdd6640 at seven tables (`signoff run signoff/itp.toml --only lock,design,bench,mutants`, 1,482 s for mutants on 4 cores): 29 of 30 caught over all modules and 19 of 20 in control logic. The two survivors are open and need better tests:

==========  ==============================================================================================
Mutant      Change
==========  ==============================================================================================
16          `u_fetch_stage.stage_a_valid` stuck at 1 at the write enable of the checkpoint stack bank, which also writes the bank in the repair's read cycle
107         a forced training write no longer raises `lookup_taken` of table 3, so the lookup reads the written word's row instead of missing
==========  ==============================================================================================
