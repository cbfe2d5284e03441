Zephyr-ITP integration notes
============================

Zephyr-ITP is delivered as one hard block (`itp`) with its GDS, LEF, Liberty views for each corner, netlist, SPEF and the SDC of both modes. The block is placed once per core, with its long west edge facing the fetch unit.

Clocks and resets
-----------------

=========  ===========  =====================================================================
Signal     Frequency    What the integrator supplies
=========  ===========  =====================================================================
`clk`      800 MHz      the core clock, from the core's clock tree, on the west edge
`hclk`     400 MHz      the fabric clock, asynchronous to `clk`, on the north edge
`rst_n`    -            core reset, active low, may be asserted asynchronously, at least two
                        `clk` cycles long
`hresetn`  -            fabric reset, active low, released synchronously to `hclk`, at least
                        two `hclk` cycles long
=========  ===========  =====================================================================

Both resets may be asserted alone or together. The block handles every crossing between the two clocks itself, so no external synchroniser is needed. In scan shift both clock ports carry the 100 MHz tester clock in phase and both resets are held inactive.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's registers. The block's Liberty views carry the arcs as built.

==========================  ==============  ===============
Interface                   Input delay     Output delay
==========================  ==============  ===============
fetch request               500 ps          560 ps
prediction (`pred_ready`)   680 ps          560 ps
resolve                     680 ps          560 ps
retire update               625 ps          560 ps
AHB-Lite                    1,250 ps        1,250 ps
scan (mode `shift`)         4 ns            4 ns
==========================  ==============  ===============

Each input is budgeted for a `BUFx4_ASAP7_75t_L` driver and each output for a 10 fF load. Every output leaves a register, and the readies pass only through a gate with the reset state.

Protocol notes
--------------

The core must keep three rules that the block relies on. It presents every predicted request on the retire port in program order. It never retires a slot that it has discarded. It judges a prediction that transfers in the cycle of a resolve, or the cycle after it, by `pred_ckpt`, because such a prediction can belong to a slot that the resolve has freed. The interface specification gives the full protocol.

Pins, layers and power
----------------------

Signal pins are on M4 and M6 on the west edge and on M5 and M7 on the north and south edges. Fetch pins occupy the north third of the west edge, prediction pins the middle third and resolve pins the south third. Retire pins are on the south edge, and the AHB-Lite and scan pins on the north edge. Signals are routed on M2 to M7, so the chip may route over the block on M8 and M9 only where it leaves the block's supply straps free. The supply pins `VDD` and `VSS` are the block's M9 straps.
