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

Six tables after the release run
--------------------------------

The release run (Release run: clean checkout to sign-off, section Stages, at commit bd28596) routed the seven-table block to 49,668 instances, 3.5% over the planned 48,000. From the clock tree (48,884) to the routed block it added 784 instances. Six tables measured 45,872 instances after the tree in the second pass above. With an increment of about 800 from the tree to routing, and some room for the hold buffers that a full repair adds, six tables are expected near 46,700 to 47,500 routed instances, which is nearer 48,000 than the seven-table count. `NUM_TAGGED_TABLES` is therefore 6.

=========================  ====================  ======================
Quantity                   Seven tables          Six tables
=========================  ====================  ======================
instances after the tree   48,884 (release)      45,872 (second pass)
routed instances           49,668 (release)      46,700 to 47,500, expected
SRAM macros                18                    16
metadata width             203                   176
die                        146.88 x 218.16 um    140.832 x 209.52 um
die area                   32,043 um2            29,507 um2
=========================  ====================  ======================

Six tables give exactly the sixteen macros of the specification and about 8% less die area. The six-table figures are an estimate, because no six-table block has been routed. The next release run is to report the routed six-table instance count.
