Clock balance between the gated branches, the fabric tree and the SRAMs
=======================================================================

The release run of commit bd28596 failed sign-off on shift-mode hold (-183.8 ps at SS, 209 endpoints) and on port skew (`pred_target[43]` clocked 99.1 ps before the registers' mean against 62.5 ps). Both came from the tree, not from the data paths.

Cause
-----

An analysis session on that run's `clock_tree.odb`, with its routed clock parasitics and the SS view, grouped every register clock pin by the clock gate above it. The prediction queue's six gates sat well ahead of the rest, and the free registers (on no gate) behind them:

==========================================  =========  ===========  ===========  ===========
Branch                                      Registers  Earliest     Mean         Latest
==========================================  =========  ===========  ===========  ===========
`u_pred_queue.u_output_gate`                257        297.4 ps     354.1 ps     366.6 ps
`u_pred_queue.entry[0..4].u_gate`           257 each   307 to 340   355 to 361   364 to 381
`keys[*].u_key.history_gate`                153 each   381 to 385   383 to 388   387 to 391
`keys[*].u_key.stack_entry[*].u_gate`       46 each    388 to 415   391 to 417   393 to 419
free registers (no gate)                    2,660      377.7 ps     414.5 ps     450.8 ps
==========================================  =========  ===========  ===========  ===========

The tree builder puts the 73 clock gates on a shallow tree of their own and balances it against the register tree only coarsely. The prediction queue's gates each drive 257 registers through a subtree shallower than the free registers' tree, so their leaves arrive about 55 ps early, and the port register of `pred_target[43]` is one of them. The fabric tree (`hclk`, 606 registers) was built for its own domain and reached its registers at 204 to 223 ps. In mode `shift` the tester drives `clk` and `hclk` in phase, so every path between the domains saw about 190 ps of skew.

Fix
---

The clock tree stage now balances on the routed tree, after the clock nets are globally routed and read back. Each clock gate whose registers' mean arrival lies more than 15 ps before the clk registers' mean gets BUFx4 buffers ahead of its clock pin, one at a time until the mean is reached within half a buffer. The `hclk` root gets a chain of the same buffers until its registers' mean reaches the clk mean. In mode `func` the two domains are asynchronous and the AHB budgets are taken against the mean arrival, so the added latency costs nothing there. A stage of its own (`shift_hold`) then repairs hold with the shift constraints loaded, in a session apart from the func constraints.

Seven-table trial
-----------------

The release run's placement (commit bd28596) was taken through the new clock tree, shift hold and global route stages at 8 threads, with the kit's RC values. Figures are the flow's own reports at SS.

==============================================  ==================  ==================
Figure                                          Release run         Trial
==============================================  ==================  ==================
Prediction queue gates, leaves' mean            351.6 to 361.4 ps   387.5 to 406.1 ps
Buffers ahead of those gates                    none                1 or 2 each
`hclk` registers' mean, clock tree stage        213.8 ps            408.6 ps (7 buffers)
clk registers' earliest and mean, global route  298.6 and 397.9 ps  333.3 and 405.7 ps
`hclk` registers' mean, global route            214.7 ps            392.1 ps
Worst shift hold before its repair              not repaired        -49.0 ps
Worst shift hold after repair                   not repaired        +8.0 ps (221 buffers)
Worst setup, global route                       -12.5 ps            -15.2 ps
Worst hold, global route                        -4.1 ps             -8.8 ps
Hold buffers, clock tree and global route       3,404 and 671       3,685 and 589
==============================================  ==================  ==================

The trial first ran the balance on the placement estimate of the clock nets, before they were routed. There the prediction queue's gates read no more than 15 ps early and got no buffers, so the balance was moved behind the routing of the tree. Its first routed run also failed to insert at five of the six gates (`STA-0363 pin not found`), because a list of escaped instance names was quoted a second time; the pins are now looked up one at a time.

Hold buffers
------------

A count on the trial's global-route database traced every hold buffer through any chain of hold buffers to its first other load. Of 4,984, 1,869 feed a scan input (SI) directly and 78 feed SRAM inputs, all on the checkpoint macros' write data. The other 3,037 feed logic gates or data inputs, and the count did not trace them further to their endpoints. Clocking the SRAMs earlier can therefore save few of them. The scan inputs take many because the kit's scan flop keeps its hold check on SI in mode `func`, and a chain step from QN to SI has no logic between.
