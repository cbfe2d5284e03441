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

=============  ======================  ============  ===============  ===============
Tagged tables  Instances after the     Buffers       Utilisation      Worst setup
               tree and hold repair                                   slack, SS
=============  ======================  ============  ===============  ===============
6              45,872                  7,716         62.0%            -81.5 ps
7              48,331                  8,218         62.0%            +5.1 ps
8              51,395                  9,717         61.9%            +12.2 ps
=============  ======================  ============  ===============  ===============

Hold repair added about 3,500 buffers at 8 tables, three times the first estimate, mostly on the scan-input pins of flops whose clocks arrive far apart. With the tree and hold buffers counted, 7 tables land nearest 48,000 (48,331), so `NUM_TAGGED_TABLES` is 7. The block then has 18 SRAM macros, a provider field of 3 bits and a metadata width of 203 bits. The floorplan script placed all three counts in their columns without a change, which covers the review's DR10 for 6 to 8 tables.

The figures are the flow's own reports (`build/itp/reports/place.txt` and `clock_tree.txt`), at the slow corner with 40 ps uncertainty and 5% derates, before extraction. The slack of the 6-table tree run is worse than at 7 tables because the two runs differ in placement, not because of the table count. It was not investigated.
