Table count from the first placements and clock trees
=====================================================

The specification fixes the table count at the first synthesis so that the placed block comes nearest 48,000 instances, counting taps, the clock tree, repair and hold buffers. The same RTL was taken through the flow at 6, 7 and 8 tagged tables with only `NUM_TAGGED_TABLES` changed, twice: once through placement and once through the clock tree with setup and hold repair.

First pass, through placement (RTL of commit 3930aca, flow of commit 188288a, 3 threads for 7 and 8 tables, 8 threads for 6):

=============  ==============  ==================  ==========  ==========  ============  ===============
Tagged tables  Cells at        Placed instances    Taps and    Flops       Utilisation   Worst setup
               synthesis       (before the tree)   endcaps                 after repair  slack, SS
=============  ==============  ==================  ==========  ==========  ============  ===============
6              39,525          41,680              4,285       7,760       60.0%         +27.2 ps
7              41,267          44,196              4,911       8,108       60.4%         +32.1 ps
8              42,903          45,838              5,248       8,465       60.0%         -42.1 ps
=============  ==============  ==================  ==========  ==========  ============  ===============

At a few hundred clock buffers and about a thousand hold buffers, 8 tables seemed nearest 48,000, and the count was set to 8 (commit 25bbddf).

Second pass, through the clock tree with setup and hold repair at both corners (RTL of commit ef7891a, with the flow and clock tree stage as they stood just before commit abee258, 3 threads each for 6 and 7 tables and 8 threads for 8 tables):

=============  ======================  ============  ===============  ===============  ==============
Tagged tables  Instances after the     Buffers       Utilisation      Worst setup      Worst hold
               tree and hold repair                                   slack, SS        slack, FF
=============  ======================  ============  ===============  ===============  ==============
6              45,872                  7,716         62.0%            -81.5 ps         +8.0 ps
7              48,331                  8,218         62.0%            +5.1 ps          -105.0 ps
8              51,395                  9,717         61.9%            +12.2 ps         +3.6 ps
=============  ======================  ============  ===============  ===============  ==============

Hold repair ended differently in the three runs. At 6 tables it met hold with 2,703 buffers, and at 8 tables with 3,531 buffers (runs/flow-clock-tree.rst). At 7 tables it stopped after 102 buffers with the worst hold slack at -105 ps on a scan input (`RSZ-0064 Unable to repair all hold checks within margin`), so its 48,331 instances leave out the hold buffers that the block still needs. The same stop was seen again from a clean checkout of commit 916adde. Between the two runs that met hold, 7 tables are expected near 48,600 instances (the mean of 45,872 and 51,395), the nearest of the three counts to 48,000, so `NUM_TAGGED_TABLES` is 7. The block then has 18 SRAM macros, a provider field of 3 bits and a metadata width of 203 bits. The count rests on that interpolation until a 7-table run meets hold, and it is checked again at the first routed run. The floorplan script placed all three counts in their columns without a change, which covers the review's DR10 for 6 to 8 tables.

The figures are the flow's own reports (`build/itp/reports/place.txt` and `clock_tree.txt`), at the slow corner with 40 ps uncertainty and 5% derates, before extraction. The setup miss of the 6-table tree run (-81.5 ps) was not investigated.
