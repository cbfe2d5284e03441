Table count from the first placements
=====================================

The specification fixes the table count at the first synthesis so that the placed block comes nearest 48,000 instances, counting taps, the clock tree, repair and hold buffers. The same RTL (commit 3930aca) was taken through synthesis and placement with the flow of commit 188288a at 6, 7 and 8 tagged tables, 3 threads each for 7 and 8 and 8 threads for 6, with only `NUM_TAGGED_TABLES` changed.

=============  ==============  ==================  ==========  ==========  ============  ===============
Tagged tables  Cells at        Placed instances    Taps and    Flops       Utilisation   Worst setup
               synthesis       (before the tree)   endcaps                 after repair  slack, SS
=============  ==============  ==================  ==========  ==========  ============  ===============
6              39,525          41,680              4,285       7,760       60.0%         +27.2 ps
7              41,267          44,196              4,911       8,108       60.4%         +32.1 ps
8              42,903          45,838              5,248       8,465       60.0%         -42.1 ps
=============  ==============  ==================  ==========  ==========  ============  ===============

Each table adds about 2,100 placed instances before the clock tree, more than the 1,600 that the plan assumed, because the taps of the larger outline count too. The clock tree and hold repair are still to come. At a few hundred clock buffers and a thousand or more hold buffers, 8 tables land nearest 48,000 (about 47,500), and 7 tables would land near 46,000. `NUM_TAGGED_TABLES` is therefore set to 8, which gives 20 SRAM macros, a provider field of 4 bits and a metadata width of 231 bits. The floorplan script placed the 8-table block in its five-bank columns without a change (the case of the review's DR10).

The only failing endpoint at 8 tables was one path from the thread-0 key registers to an output register, 42 ps short, within the 62 ps that placement may miss by. The figures above are the flow's own report (`build/itp/reports/place.txt`), read at the slow corner with 40 ps uncertainty and 5% derates, before extraction.
